module power_tb;

  localparam int LATENCY = 4;
  localparam int CYCLES = 3000;
  localparam int CLEAR_AT = 2561;

  logic        clk = 1'b0;
  logic        clear;
  logic        fft_valid;
  logic        fft_first;
  logic [8:0]  fft_bin;
  logic [63:0] fft_data;
  logic        pwr_valid;
  logic        pwr_first;
  logic [8:0]  pwr_bin;
  logic [31:0] pwr_low;
  logic [31:0] pwr_high;

  logic [63:0] sent_data [CYCLES];
  logic [8:0]  sent_bin [CYCLES];
  logic        sent_first [CYCLES];
  int          errors = 0;
  int          checked = 0;
  int          marks = 0;
  int          cycle = 0;

  always #5 clk = ~clk;

  path_power u_power (
    .clk      (clk),
    .clear    (clear),
    .fft_valid(fft_valid),
    .fft_first(fft_first),
    .fft_bin  (fft_bin),
    .fft_data (fft_data),
    .pwr_valid(pwr_valid),
    .pwr_first(pwr_first),
    .pwr_bin  (pwr_bin),
    .pwr_low  (pwr_low),
    .pwr_high (pwr_high)
  );

  function automatic logic [31:0] power_of(input logic [31:0] bin);
    longint re;
    longint im;
    re = longint'(signed'(bin[15:0]));
    im = longint'(signed'(bin[31:16]));
    return 32'(re * re + im * im);
  endfunction

  function automatic logic [15:0] component();
    int pick;
    pick = $urandom_range(0, 9);
    if (pick == 0) begin
      return 16'h8000;
    end else if (pick == 1) begin
      return 16'h7fff;
    end
    return 16'($urandom);
  endfunction

  initial begin
    clear = 1'b1;
    fft_valid = 1'b0;
    fft_first = 1'b0;
    fft_bin = '0;
    fft_data = '0;
    @(posedge clk);
    #1;
    clear = 1'b0;
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      fft_valid = 1'b1;
      fft_first = (cycle % 512) == 0;
      fft_bin = 9'(cycle * 37);
      fft_data = {component(), component(), component(), component()};
      if (cycle == 5) begin
        fft_data = 64'h8000_8000_8000_8000;
      end
      sent_data[cycle] = fft_data;
      sent_bin[cycle] = fft_bin;
      sent_first[cycle] = fft_first;
      // the mark that entered one cycle before the clear must never come out
      if (cycle == CLEAR_AT) begin
        clear = 1'b1;
      end else begin
        clear = 1'b0;
      end
      @(posedge clk);
      #1;
    end
    fft_valid = 1'b0;
    clear = 1'b0;
    repeat (LATENCY + 2) begin
      @(posedge clk);
      #1;
      cycle++;
    end
    if (checked != CYCLES - LATENCY || marks != 5) begin
      $display("FAIL %0d outputs checked, %0d marks", checked, marks);
      errors++;
    end
    $display("latency fft to pwr: %0d cycles, %0d outputs checked", LATENCY, checked);
    if (errors == 0) begin
      $display("PASS power_tb");
    end else begin
      $display("FAIL power_tb: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  always @(posedge clk) begin
    int source;
    logic [31:0] low;
    logic [31:0] high;
    logic valid;
    source = cycle - LATENCY;
    valid = source >= 0 && source < CYCLES && (source < CLEAR_AT - 3 || source > CLEAR_AT);
    if (pwr_first) begin
      marks++;
    end
    if (pwr_valid !== valid) begin
      $display("FAIL valid %b for source %0d", pwr_valid, source);
      errors++;
    end
    if (valid) begin
      low = power_of(sent_data[source][31:0]);
      high = power_of(sent_data[source][63:32]);
      if ($test$plusargs("bad") && source == 100) begin
        high = high + 32'd1;
      end
      if (pwr_low !== low || pwr_high !== high || pwr_bin !== sent_bin[source]
          || pwr_first !== sent_first[source]) begin
        if (errors < 10) begin
          $display("FAIL source %0d: %h %h bin %0d first %b, expected %h %h bin %0d first %b", source,
                   pwr_low, pwr_high, pwr_bin, pwr_first, low, high, sent_bin[source], sent_first[source]);
        end
        errors++;
      end
      checked++;
    end
  end

endmodule
