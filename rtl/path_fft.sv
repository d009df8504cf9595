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
  localparam int ROTATION_CYCLES = 3;

  logic                       mark_in;
  logic [63:0]                x_in;

  logic [63:0]                stage_x [STAGES];
  logic                       stage_mark_in [STAGES];
  logic [8:0]                 stage_position [STAGES];
  logic [63:0]                stage_feedback [STAGES];
  logic [63:0]                stage_delayed [STAGES];
  logic                       stage_mark_out [STAGES];
  logic [63:0]                stage_y [STAGES];

  logic [31:0]                next_twiddle_512;
  logic [31:0]                next_twiddle_128;
  logic [31:0]                next_twiddle_32;
  logic [31:0]                next_twiddle_1024;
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

  always_ff @(posedge clk) begin
    if (clear) begin
      mark_in <= 1'b0;
    end else begin
      mark_in <= in_valid & in_first;
    end
  end

  // butterflies with delays of 256 down to 1; the second of each pair takes mj
  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    path_fft_butterfly #(
      .DELAY  (256 >> i),
      .MINUS_J(i % 2 == 1)
    ) u_butterfly (
      .clk     (clk),
      .clear   (clear),
      .mark_in (stage_mark_in[i]),
      .x       (stage_x[i]),
      .delayed (stage_delayed[i]),
      .position(stage_position[i]),
      .feedback(stage_feedback[i]),
      .mark_out(stage_mark_out[i]),
      .y       (stage_y[i])
    );

    if (i == 0) begin : g_from_input
      assign stage_x[i] = x_in;
      assign stage_mark_in[i] = mark_in;
    end else if (i % 2 == 1) begin : g_from_butterfly
      assign stage_x[i] = stage_y[i - 1];
      assign stage_mark_in[i] = stage_mark_out[i - 1];
    end else begin : g_from_rotation
      assign stage_x[i] = rotated[i / 2 - 1];
      assign stage_mark_in[i] = rotation_marks[i / 2 - 1][ROTATION_CYCLES - 1];
    end

    if (i < 2) begin : g_paired
      for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        path_fft_delay_paired #(
          .DELAY(256 >> i)
        ) u_delay (
          .clk        (clk),
          .position   (stage_position[i]),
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
        .position   (stage_position[i][5:0]),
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

  // twiddles of the data that enters y of the second butterfly next cycle
  path_fft_twiddle_512 u_twiddle_512 (
    .address(stage_position[1] - 9'd128),
    .value  (next_twiddle_512)
  );

  path_fft_twiddle_128 u_twiddle_128 (
    .address(7'(stage_position[3] - 9'd32)),
    .value  (next_twiddle_128)
  );

  path_fft_twiddle_32 u_twiddle_32 (
    .address(5'(stage_position[5] - 9'd8)),
    .value  (next_twiddle_32)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_rotation
    path_fft_rotator u_rotator_512 (
      .clk         (clk),
      .next_twiddle(next_twiddle_512),
      .x           (stage_y[1][32 * lane +: 32]),
      .y           (rotated[0][32 * lane +: 32])
    );

    path_fft_rotator u_rotator_128 (
      .clk         (clk),
      .next_twiddle(next_twiddle_128),
      .x           (stage_y[3][32 * lane +: 32]),
      .y           (rotated[1][32 * lane +: 32])
    );

    path_fft_rotator u_rotator_32 (
      .clk         (clk),
      .next_twiddle(next_twiddle_32),
      .x           (stage_y[5][32 * lane +: 32]),
      .y           (rotated[2][32 * lane +: 32])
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
  path_fft_twiddle_1024 u_twiddle_1024 (
    .address(stage_position[8] - 9'd1),
    .value  (next_twiddle_1024)
  );

  path_fft_rotator u_rotator_1024 (
    .clk         (clk),
    .next_twiddle(next_twiddle_1024),
    .x           (stage_y[8][63:32]),
    .y           (upper)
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
