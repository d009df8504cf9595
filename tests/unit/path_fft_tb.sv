module path_fft_tb;

  localparam int DEPTH = 16384;

  logic        clk = 1'b0;
  logic        clear;
  logic        in_valid;
  logic        in_first;
  logic [63:0] in_data;
  logic        out_valid;
  logic        out_first;
  logic [8:0]  out_bin;
  logic [63:0] out_data;
  logic        bist_sel = 1'b0;
  logic        bist_ce = 1'b0;
  logic        bist_we = 1'b0;
  logic [7:0]  bist_addr = 8'd0;
  logic        bist_data = 1'b0;
  logic        bist_check = 1'b0;
  logic        bist_expect = 1'b0;
  logic        bist_clear = 1'b1;
  logic [4:0]  bist_fail;

  logic [67:0] stimulus [DEPTH];
  logic [79:0] expected [DEPTH];

  int          errors = 0;
  int          data_checks = 0;
  int          marks = 0;
  string       folder;

  path_fft dut (
    .clk        (clk),
    .clear      (clear),
    .in_valid   (in_valid),
    .in_first   (in_first),
    .in_data    (in_data),
    .out_valid  (out_valid),
    .out_first  (out_first),
    .out_bin    (out_bin),
    .out_data   (out_data),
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

  always #5 clk = ~clk;

  task automatic check(input int cycle);
    logic [79:0] row;
    row = expected[cycle];
    if (row[75]) begin
      if (out_valid !== row[74] || out_first !== row[73]) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d: valid %b first %b, expected %b %b", cycle, out_valid, out_first, row[74], row[73]);
        end
      end
      marks += int'(out_first === 1'b1);
    end
    if (row[76]) begin
      data_checks++;
      if (out_bin !== row[72:64] || out_data !== row[63:0]) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d: bin %0d data %h, expected bin %0d data %h", cycle, out_bin, out_data, row[72:64], row[63:0]);
        end
      end
    end
  endtask

  // one pass over addresses 0 to 127; a read is checked two cycles later
  task automatic bist_pass(input logic write, input logic value, input int from);
    for (int address = 0; address < 130; address++) begin
      @(negedge clk);
      bist_ce = address >= from && address < 128;
      bist_we = write;
      bist_addr = 8'(address);
      bist_data = value;
      bist_check = !write && address >= from + 2;
      bist_expect = 1'b0;
    end
    @(negedge clk);
    bist_ce = 1'b0;
    bist_check = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
    for (int cycle = 0; cycle < DEPTH; cycle++) begin
      @(negedge clk);
      check(cycle);
      {clear, in_valid, in_first, in_data} = stimulus[cycle][66:0];
      if (stimulus[cycle][67]) begin
        @(negedge clk);
        check(cycle + 1);
        break;
      end
    end
    if (bist_fail !== 5'b00000) begin
      errors++;
      $display("bist_fail %b in mission mode", bist_fail);
    end

    // memory test access: ones above address 63 reach only the 128-word macros
    bist_sel = 1'b1;
    bist_clear = 1'b0;
    bist_pass(1'b1, 1'b0, 0);
    bist_pass(1'b0, 1'b0, 0);
    if (bist_fail !== 5'b00000) begin
      errors++;
      $display("bist_fail %b after zeros", bist_fail);
    end
    bist_pass(1'b1, 1'b1, 64);
    bist_pass(1'b0, 1'b0, 0);
    if (bist_fail !== 5'b00011) begin
      errors++;
      $display("bist_fail %b after ones above 63, expected 00011", bist_fail);
    end
    $display("path_fft_tb: %0d marks, %0d bins compared, %0d errors", marks, data_checks, errors);
    if (errors != 0 || data_checks == 0) begin
      $fatal(1, "path_fft_tb FAILED");
    end
    $display("path_fft_tb PASSED");
    $finish;
  end

endmodule
