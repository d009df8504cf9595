module pfb_tb;

  localparam int LATENCY = 5;
  localparam int PAIRS = 512;
  localparam int CHECKED_FRAMES = 3;

  logic         clk = 1'b0;
  logic         gclk;
  logic [223:0] stimulus [0:8191];
  logic [63:0]  expected [0:PAIRS*CHECKED_FRAMES-1];
  int           cycles;
  logic         gate;
  logic         clear;
  logic         run;
  logic         ddc_valid;
  logic         coef_first;
  logic [55:0]  ddc_data;
  logic [159:0] coef_data;

  logic         in_valid;
  logic [55:0]  in_data;
  logic [159:0] in_coef;
  logic         in_first;
  logic         pfb_valid;
  logic         pfb_first;
  logic [63:0]  pfb_data;
  logic         misalign;
  logic [3:0]   bist_fail;

  int           errors = 0;
  int           phase = 0;
  int           frame = -1;
  int           pair = 0;
  int           checked = 0;
  int           marks [2];
  int           misaligns [2];
  int           first_in [2];
  int           first_out [2];
  int           last_mark;

  always #5 clk = ~clk;

  cell_clock_gate u_gate (
    .clk    (clk),
    .en     (gate),
    .test_en(1'b0),
    .gclk   (gclk)
  );

  path_input u_input (
    .clk       (clk),
    .run       (run),
    .ddc_valid (ddc_valid),
    .ddc_data  (ddc_data),
    .coef_data (coef_data),
    .coef_first(coef_first),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_coef   (in_coef),
    .in_first  (in_first)
  );

  path_pfb u_pfb (
    .clk        (gclk),
    .clear      (clear),
    .run        (run),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_coef    (in_coef),
    .in_first   (in_first),
    .pfb_valid  (pfb_valid),
    .pfb_first  (pfb_first),
    .pfb_data   (pfb_data),
    .misalign   (misalign),
    .bist_sel   (1'b0),
    .bist_ce    (1'b0),
    .bist_we    (1'b0),
    .bist_addr  (8'd0),
    .bist_data  (1'b0),
    .bist_check (1'b0),
    .bist_expect(1'b0),
    .bist_clear (1'b0),
    .bist_fail  (bist_fail)
  );

  initial begin
    string dir;
    int    row;
    if (!$value$plusargs("vectors=%s", dir)) begin
      dir = ".";
    end
    for (int i = 0; i < 8192; i++) begin
      stimulus[i] = '0;
    end
    $readmemh({dir, "/stimulus.hex"}, stimulus);
    $readmemh({dir, "/expected.hex"}, expected);
    cycles = 0;
    while (cycles < 8192 && stimulus[cycles][223]) begin
      cycles++;
    end
    for (int i = 0; i < 2; i++) begin
      marks[i] = 0;
      misaligns[i] = 0;
      first_in[i] = -1;
      first_out[i] = -1;
    end
    // drive every row just after a rising edge
    for (row = 0; row < cycles; row++) begin
      {gate, clear, run, ddc_valid, coef_first, ddc_data, coef_data} = stimulus[row][220:0];
      if ($test$plusargs("bad") && row == 3000) begin
        ddc_data[12] = ~ddc_data[12];
      end
      if (clear && row > 2) begin
        phase = 1;
      end
      @(posedge clk);
      #1;
    end
    if (marks[0] != 8 || first_out[0] - first_in[0] != LATENCY) begin
      $display("FAIL run 0: %0d output marks, latency %0d", marks[0], first_out[0] - first_in[0]);
      errors++;
    end
    if (checked != PAIRS * CHECKED_FRAMES) begin
      $display("FAIL only %0d outputs checked", checked);
      errors++;
    end
    if (misaligns[0] != 0 || misaligns[1] != 1) begin
      $display("FAIL misalign pulses %0d and %0d, expected 0 and 1", misaligns[0], misaligns[1]);
      errors++;
    end
    if (marks[1] != 5 || first_out[1] - first_in[1] != LATENCY) begin
      $display("FAIL run 1: %0d output marks, latency %0d", marks[1], first_out[1] - first_in[1]);
      errors++;
    end
    $display("latency in_first to pfb_first: %0d cycles, %0d outputs checked", first_out[0] - first_in[0], checked);
    if (errors == 0) begin
      $display("PASS pfb_tb");
    end else begin
      $display("FAIL pfb_tb: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  // output checks on the filter clock
  always @(posedge gclk) begin
    if (in_first && first_in[phase] < 0) begin
      first_in[phase] = $time / 10;
    end
    if (misalign) begin
      misaligns[phase]++;
    end
    if (pfb_first && !clear) begin
      if (first_in[phase] < 0) begin
        $display("FAIL stale mark at %0t in run %0d", $time, phase);
        errors++;
      end
      if (first_out[phase] < 0) begin
        first_out[phase] = $time / 10;
      end else if (($time / 10 - last_mark) != PAIRS) begin
        $display("FAIL mark spacing %0d at %0t", $time / 10 - last_mark, $time);
        errors++;
      end
      last_mark = $time / 10;
      marks[phase]++;
      frame = (phase == 0) ? frame + 1 : -1;
      pair = 0;
    end
    if (pfb_valid && !clear && phase == 0 && frame >= 4 && frame < 4 + CHECKED_FRAMES) begin
      if (pfb_data !== expected[(frame - 4) * PAIRS + pair]) begin
        if (errors < 10) begin
          $display("FAIL frame %0d pair %0d: %h, expected %h", frame, pair, pfb_data,
                   expected[(frame - 4) * PAIRS + pair]);
        end
        errors++;
      end
      checked++;
    end
    if (pfb_valid) begin
      pair++;
    end
  end

endmodule
