module path_bist_tb;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic        rst_n;
  logic        start;
  logic [12:0] fail;
  logic        bist_sel;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_check;
  logic        bist_expect;
  logic        bist_clear;
  logic        done;
  logic [12:0] result;

  logic [12:0] expected;
  int          errors = 0;
  int          cycles;
  int          reads;
  int          writes;
  int          checks;

  path_bist dut (.*);

  // the partition's macros in result order, mission ports idle
  for (genvar i = 0; i < 4; i++) begin : g_history
    logic [127:0] rdata;
    mem_sp_256x128 u_mem (
      .clk(clk), .ce(1'b0), .we(1'b0), .addr(8'd0), .wdata(128'd0), .rdata(rdata),
      .bist_sel(bist_sel), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
      .bist_data(bist_data), .bist_check(bist_check), .bist_expect(bist_expect),
      .bist_clear(bist_clear), .bist_fail(fail[i]));
  end

  for (genvar i = 0; i < 2; i++) begin : g_delay256
    logic [63:0] rdata;
    mem_rf_128x64 u_mem (
      .clk(clk), .re(1'b0), .raddr(7'd0), .rdata(rdata), .we(1'b0), .waddr(7'd0), .wdata(64'd0),
      .bist_sel(bist_sel), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
      .bist_data(bist_data), .bist_check(bist_check), .bist_expect(bist_expect),
      .bist_clear(bist_clear), .bist_fail(fail[4+i]));
  end

  for (genvar i = 0; i < 3; i++) begin : g_delay64
    logic [63:0] rdata;
    mem_rf_64x64 u_mem (
      .clk(clk), .re(1'b0), .raddr(6'd0), .rdata(rdata), .we(1'b0), .waddr(6'd0), .wdata(64'd0),
      .bist_sel(bist_sel), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
      .bist_data(bist_data), .bist_check(bist_check), .bist_expect(bist_expect),
      .bist_clear(bist_clear), .bist_fail(fail[6+i]));
  end

  for (genvar i = 0; i < 4; i++) begin : g_stat
    logic [63:0] rdata;
    mem_sp_256x64 u_mem (
      .clk(clk), .ce(1'b0), .we(1'b0), .addr(8'd0), .wdata(64'd0), .rdata(rdata),
      .bist_sel(bist_sel), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
      .bist_data(bist_data), .bist_check(bist_check), .bist_expect(bist_expect),
      .bist_clear(bist_clear), .bist_fail(fail[9+i]));
  end

  task automatic cycle();
    @(posedge clk);
    #0.1;
  endtask

  task automatic test(input int round);
    start = 1'b1;
    cycle();
    start = 1'b0;
    cycles = 1;
    reads = 0;
    writes = 0;
    checks = 0;
    while (!done && cycles < 4000) begin
      if (bist_ce && bist_we) writes++;
      if (bist_ce && !bist_we) reads++;
      if (bist_check) checks++;
      cycle();
      cycles++;
    end
    $display("round %0d: %0d cycles, %0d writes, %0d reads, %0d compares, result %h",
             round, cycles, writes, reads, checks, result);
    if (result !== expected) begin
      errors++;
      $display("mismatch: result %h, expected %h", result, expected);
    end
    if (writes != 5 * 256 || reads != 5 * 256 || checks != 5 * 256) begin
      errors++;
      $display("mismatch: march length");
    end
    if (bist_sel) begin
      errors++;
      $display("mismatch: select still high at the end");
    end
  endtask

  initial begin
    if (!$value$plusargs("expect=%h", expected)) begin
      expected = '0;
    end
    rst_n = 1'b0;
    start = 1'b0;
    repeat (3) cycle();
    rst_n = 1'b1;
    repeat (3) cycle();
    test(0);
    repeat (5) cycle();
    test(1);
    if (errors == 0) begin
      $display("path_bist_tb: PASS");
    end else begin
      $display("path_bist_tb: FAIL, %0d mismatches", errors);
      $fatal(1, "mismatches");
    end
    $finish;
  end

endmodule
