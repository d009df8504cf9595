module mem_wrapper_tb;

  logic         clk = 1'b0;
  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [127:0] wdata;
  logic [127:0] rdata;
  logic         bist_sel;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic         bist_data;
  logic         bist_check;
  logic         bist_expect;
  logic         bist_clear;
  logic         bist_fail;

  logic         rf_re;
  logic [5:0]   rf_raddr;
  logic [63:0]  rf_rdata;
  logic         rf_we;
  logic [5:0]   rf_waddr;
  logic [63:0]  rf_wdata;
  logic         rf_bist_fail;

  int           errors = 0;
  int           latency = 2;

  always #5 clk = ~clk;

  mem_sp_256x128 u_sp (
    .clk        (clk),
    .ce         (ce),
    .we         (we),
    .addr       (addr),
    .wdata      (wdata),
    .rdata      (rdata),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_expect(bist_expect),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail)
  );

  mem_rf_64x64 u_rf (
    .clk        (clk),
    .re         (rf_re),
    .raddr      (rf_raddr),
    .rdata      (rf_rdata),
    .we         (rf_we),
    .waddr      (rf_waddr),
    .wdata      (rf_wdata),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_expect(bist_expect),
    .bist_clear (bist_clear),
    .bist_fail  (rf_bist_fail)
  );

  function automatic logic [127:0] pattern(input logic [7:0] a);
    return {4{a, ~a, 8'h5a ^ a, a + 8'd1}};
  endfunction

  task automatic expect_bit(input logic actual, input logic wanted, input string what);
    if (actual !== wanted) begin
      $display("FAIL %s: %b, expected %b", what, actual, wanted);
      errors++;
    end
  endtask

  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  initial begin
    if ($test$plusargs("bad")) begin
      latency = 1;
    end
    ce = 0;
    we = 0;
    addr = 0;
    wdata = 0;
    rf_re = 0;
    rf_we = 0;
    rf_raddr = 0;
    rf_waddr = 0;
    rf_wdata = 0;
    bist_sel = 0;
    bist_ce = 0;
    bist_we = 0;
    bist_addr = 0;
    bist_data = 0;
    bist_check = 0;
    bist_expect = 0;
    bist_clear = 1;
    tick();
    bist_clear = 0;

    // mission writes
    for (int a = 0; a < 8; a++) begin
      ce = 1;
      we = 1;
      addr = 8'(a);
      wdata = pattern(8'(a));
      rf_we = 1;
      rf_waddr = 6'(a);
      rf_wdata = pattern(8'(a))[63:0];
      tick();
    end
    ce = 0;
    we = 0;
    rf_we = 0;
    tick();

    // reads back to back: word a shows two cycles after its request
    for (int cycle = 0; cycle < 12; cycle++) begin
      ce = cycle < 8;
      addr = 8'(cycle);
      rf_re = cycle < 8;
      rf_raddr = 6'(cycle);
      if (cycle >= latency && cycle - latency < 8) begin
        if (rdata !== pattern(8'(cycle - latency))) begin
          $display("FAIL sp read of %0d in cycle %0d: %h", cycle - latency, cycle, rdata);
          errors++;
        end
        if (rf_rdata !== pattern(8'(cycle - latency))[63:0]) begin
          $display("FAIL rf read of %0d in cycle %0d: %h", cycle - latency, cycle, rf_rdata);
          errors++;
        end
      end
      if (cycle >= 10 && rdata !== pattern(8'd7)) begin
        $display("FAIL rdata does not hold after the last read");
        errors++;
      end
      tick();
    end

    // bist: fill 0 at addresses 60 to 67, read with checks
    bist_sel = 1;
    for (int a = 60; a < 68; a++) begin
      bist_ce = 1;
      bist_we = 1;
      bist_addr = 8'(a);
      bist_data = 0;
      tick();
    end
    bist_we = 0;
    for (int cycle = 0; cycle < 10; cycle++) begin
      bist_ce = cycle < 8;
      bist_addr = 8'(60 + cycle);
      bist_check = cycle >= latency;
      bist_expect = 0;
      tick();
    end
    bist_check = 0;
    expect_bit(bist_fail, 1'b0, "sp fail after clean reads");
    expect_bit(rf_bist_fail, 1'b0, "rf fail after clean reads");

    // a wrong expectation sets both sticky flags only where the address is held
    bist_ce = 1;
    bist_addr = 8'd62;
    tick();
    bist_ce = 0;
    tick();
    bist_check = 1;
    bist_expect = 1;
    tick();
    bist_check = 0;
    expect_bit(bist_fail, 1'b1, "sp fail on mismatch");
    expect_bit(rf_bist_fail, 1'b1, "rf fail on mismatch");
    tick();
    expect_bit(bist_fail, 1'b1, "sp fail is sticky");
    bist_clear = 1;
    tick();
    bist_clear = 0;
    expect_bit(bist_fail, 1'b0, "sp fail cleared");
    expect_bit(rf_bist_fail, 1'b0, "rf fail cleared");

    bist_ce = 1;
    bist_addr = 8'd66;
    tick();
    bist_ce = 0;
    tick();
    bist_check = 1;
    bist_expect = 1;
    tick();
    bist_check = 0;
    expect_bit(bist_fail, 1'b1, "sp fail at address 66");
    expect_bit(rf_bist_fail, 1'b0, "rf ignores address 66");

    if (errors == 0) begin
      $display("PASS mem_wrapper_tb");
    end else begin
      $display("FAIL mem_wrapper_tb: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
