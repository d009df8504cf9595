module path_fft (
  input  logic        clk,
  input  logic        clear,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [63:0] in_data,
  output logic        out_valid,
  output logic        out_first,
  output logic [8:0]  out_bin,
  output logic [63:0] out_data,
  input  logic        bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [4:0]  bist_fail
);

  localparam int STAGES = 9;
  localparam int ROTATION_CYCLES = 4;

  logic                       next_mark_in;
  logic                       mark_in;
  logic [63:0]                x_in;

  logic [63:0]                stage_x [STAGES];
  logic                       stage_next_mark [STAGES];
  logic                       stage_mark_in [STAGES];
  logic [8:0]                 stage_next_position [STAGES];
  logic [8:0]                 stage_position [STAGES];
  logic [63:0]                stage_feedback [STAGES];
  logic [63:0]                stage_delayed [STAGES];
  logic                       stage_next_mark_out [STAGES];
  logic                       stage_mark_out [STAGES];
  logic [63:0]                stage_y [STAGES];

  logic [1:0]                 next_quadrant [4];
  logic [7:0]                 index [4];
  logic [68:0]                twiddle [4];
  logic [8:0]                 final_position;
  logic [7:0]                 final_index;
  logic [63:0]                rotated [4];
  logic [ROTATION_CYCLES-1:0] rotation_marks [4];

  logic [31:0]                lower [ROTATION_CYCLES];
  logic [31:0]                upper;
  logic [ROTATION_CYCLES-1:0] final_marks;
  logic [8:0]                 out_position;

  // input register
  always_ff @(posedge clk) begin
    x_in <= in_data;
  end

  assign next_mark_in = in_valid & in_first;

  always_ff @(posedge clk) begin
    if (clear) begin
      mark_in <= 1'b0;
    end else begin
      mark_in <= next_mark_in;
    end
  end

  // butterflies with delays of 256 down to 1; the second of each pair takes mj
  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    path_fft_butterfly #(
      .DELAY  (256 >> i),
      .MINUS_J(i % 2 == 1)
    ) u_butterfly (
      .clk          (clk),
      .clear        (clear),
      .next_mark    (stage_next_mark[i]),
      .mark_in      (stage_mark_in[i]),
      .x            (stage_x[i]),
      .delayed      (stage_delayed[i]),
      .next_position(stage_next_position[i]),
      .position     (stage_position[i]),
      .feedback     (stage_feedback[i]),
      .next_mark_out(stage_next_mark_out[i]),
      .mark_out     (stage_mark_out[i]),
      .y            (stage_y[i])
    );

    if (i == 0) begin : g_from_input
      assign stage_x[i] = x_in;
      assign stage_next_mark[i] = next_mark_in;
      assign stage_mark_in[i] = mark_in;
    end else if (i % 2 == 1) begin : g_from_butterfly
      assign stage_x[i] = stage_y[i - 1];
      assign stage_next_mark[i] = stage_next_mark_out[i - 1];
      assign stage_mark_in[i] = stage_mark_out[i - 1];
    end else begin : g_from_rotation
      assign stage_x[i] = rotated[i / 2 - 1];
      assign stage_next_mark[i] = rotation_marks[i / 2 - 1][ROTATION_CYCLES - 2];
      assign stage_mark_in[i] = rotation_marks[i / 2 - 1][ROTATION_CYCLES - 1];
    end

    if (i < 2) begin : g_paired
      for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        path_fft_delay_paired #(
          .DELAY(256 >> i)
        ) u_delay (
          .clk        (clk),
          .next_position(stage_next_position[i]),
          .feedback   (stage_feedback[i][32 * lane +: 32]),
          .delayed    (stage_delayed[i][32 * lane +: 32]),
          .bist_sel   (bist_sel),
          .bist_ce    (bist_ce),
          .bist_we    (bist_we),
          .bist_addr  (bist_addr),
          .bist_data  (bist_data),
          .bist_check (bist_check),
          .bist_expect(bist_expect),
          .bist_clear (bist_clear),
          .bist_fail  (bist_fail[2 * i + lane])
        );
      end
    end else if (i == 2) begin : g_shared
      path_fft_delay_shared u_delay (
        .clk        (clk),
        .next_position(stage_next_position[i][5:0]),
        .feedback   (stage_feedback[i]),
        .delayed    (stage_delayed[i]),
        .bist_sel   (bist_sel),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_check (bist_check),
        .bist_expect(bist_expect),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail[4])
      );
    end else begin : g_flops
      path_fft_delay_flops #(
        .DELAY(256 >> i)
      ) u_delay (
        .clk     (clk),
        .feedback(stage_feedback[i]),
        .delayed (stage_delayed[i])
      );
    end
  end

  // Twiddles of the data that leaves y of the second butterfly of a pair in
  // the next cycle, at position a of its block of L (a runs L/4 behind the
  // butterfly's own position). W(L, e) is (-j)^quadrant W(1024, index): the
  // quadrant goes to each rotator a cycle ahead, and the index register
  // addresses one table for both lanes, whose codes come with the data.
  for (genvar pair = 0; pair < 3; pair++) begin : g_exponent
    localparam int QUARTER_BITS = 7 - 2 * pair;

    logic [QUARTER_BITS-1:0] n;
    logic [1:0]              part;
    logic [QUARTER_BITS+1:0] exponent;
    logic [QUARTER_BITS-1:0] rest;

    assign n = stage_position[2 * pair + 1][QUARTER_BITS-1:0];
    assign part = stage_position[2 * pair + 1][QUARTER_BITS +: 2] - 2'd1;

    // e is 0, 2n, n or 3n by quarter
    always_comb begin
      case (part)
        2'd1: exponent = {1'b0, n, 1'b0};
        2'd2: exponent = (QUARTER_BITS + 2)'(n);
        2'd3: exponent = (QUARTER_BITS + 2)'(n) + {1'b0, n, 1'b0};
        default: exponent = '0;
      endcase
    end

    assign next_quadrant[pair] = exponent[QUARTER_BITS +: 2];

    // W(L, r) is W(1024, r 256 / L)
    always_ff @(posedge clk) begin
      rest <= exponent[QUARTER_BITS-1:0];
    end

    assign index[pair] = {rest, (8 - QUARTER_BITS)'(0)};
  end

  // output position q carries bin bitrev9(q): e = bitrev9(q), q a cycle behind
  assign final_position = stage_position[8] - 9'd1;
  assign next_quadrant[3] = {1'b0, final_position[0]};

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      final_index[b] <= final_position[8 - b];
    end
  end

  assign index[3] = final_index;

  for (genvar number = 0; number < 4; number++) begin : g_table
    path_fft_twiddle u_twiddle (
      .index(index[number]),
      .code (twiddle[number])
    );
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_rotation
    path_fft_rotator u_rotator_512 (
      .clk          (clk),
      .next_quadrant(next_quadrant[0]),
      .twiddle      (twiddle[0]),
      .x            (stage_y[1][32 * lane +: 32]),
      .y            (rotated[0][32 * lane +: 32])
    );

    path_fft_rotator u_rotator_128 (
      .clk          (clk),
      .next_quadrant(next_quadrant[1]),
      .twiddle      (twiddle[1]),
      .x            (stage_y[3][32 * lane +: 32]),
      .y            (rotated[1][32 * lane +: 32])
    );

    path_fft_rotator u_rotator_32 (
      .clk          (clk),
      .next_quadrant(next_quadrant[2]),
      .twiddle      (twiddle[2]),
      .x            (stage_y[5][32 * lane +: 32]),
      .y            (rotated[2][32 * lane +: 32])
    );

    path_fft_rotator_eighth u_rotator_8 (
      .clk          (clk),
      .next_position(3'(stage_position[7] - 9'd2)),
      .x            (stage_y[7][32 * lane +: 32]),
      .y            (rotated[3][32 * lane +: 32])
    );
  end

  // marks through the rotators
  for (genvar pair = 0; pair < 4; pair++) begin : g_rotation_mark
    always_ff @(posedge clk) begin
      if (clear) begin
        rotation_marks[pair] <= '0;
      end else begin
        rotation_marks[pair] <= {rotation_marks[pair][ROTATION_CYCLES-2:0], stage_mark_out[2 * pair + 1]};
      end
    end
  end

  // lane 1 by W(1024, k), lane 0 waits alongside
  path_fft_rotator u_rotator_1024 (
    .clk          (clk),
    .next_quadrant(next_quadrant[3]),
    .twiddle      (twiddle[3]),
    .x            (stage_y[8][63:32]),
    .y            (upper)
  );

  always_ff @(posedge clk) begin
    lower[0] <= stage_y[8][31:0];
    for (int i = 1; i < ROTATION_CYCLES; i++) begin
      lower[i] <= lower[i - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      final_marks <= '0;
    end else begin
      final_marks <= {final_marks[ROTATION_CYCLES-2:0], stage_mark_out[8]};
    end
  end

  // bins k and k + 512
  for (genvar part = 0; part < 2; part++) begin : g_output
    logic signed [15:0] low;
    logic signed [15:0] turned;
    logic signed [16:0] sum;
    logic signed [16:0] difference;

    assign low = lower[ROTATION_CYCLES - 1][16 * part +: 16];
    assign turned = upper[16 * part +: 16];
    assign sum = 17'(low) + 17'(turned);
    assign difference = 17'(low) - 17'(turned);

    always_ff @(posedge clk) begin
      out_data[16 * part +: 16] <= 16'(sum >>> 1);
      out_data[32 + 16 * part +: 16] <= 16'(difference >>> 1);
    end
  end

  // frame mark, output position and valid
  always_ff @(posedge clk) begin
    if (clear) begin
      out_first <= 1'b0;
      out_valid <= 1'b0;
      out_position <= 9'd0;
    end else begin
      out_first <= final_marks[ROTATION_CYCLES - 1];
      out_valid <= out_valid | final_marks[ROTATION_CYCLES - 1];
      out_position <= final_marks[ROTATION_CYCLES - 1] ? 9'd0 : out_position + 9'd1;
    end
  end

  for (genvar b = 0; b < 9; b++) begin : g_bin
    assign out_bin[b] = out_position[8 - b];
  end

endmodule
