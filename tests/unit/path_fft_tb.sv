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
    .bist_sel   (1'b0),
    .bist_ce    (1'b0),
    .bist_we    (1'b0),
    .bist_addr  (8'd0),
    .bist_data  (1'b0),
    .bist_check (1'b0),
    .bist_expect(1'b0),
    .bist_clear (1'b1),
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
    $display("path_fft_tb: %0d marks, %0d bins compared, %0d errors", marks, data_checks, errors);
    if (errors != 0 || data_checks == 0) begin
      $fatal(1, "path_fft_tb FAILED");
    end
    $display("path_fft_tb PASSED");
    $finish;
  end

endmodule
