module path_chacc_frames (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        run,
  input  logic [7:0]  warmup,
  input  logic [15:0] frames,
  input  logic        pwr_valid,
  input  logic        pwr_first,
  input  logic [8:0]  pwr_bin,
  input  logic [31:0] pwr_low,
  input  logic [31:0] pwr_high,
  output logic        acc_valid,
  output logic        acc_first,
  output logic        acc_last,
  output logic [8:0]  acc_bin,
  output logic [31:0] acc_low,
  output logic [31:0] acc_high,
  output logic [15:0] frames_done
);

  typedef enum logic [1:0] {
    IDLE,
    DISCARD,
    ACCUMULATE
  } state_t;

  state_t      state;
  logic [7:0]  discarded;
  logic [8:0]  position;
  logic        first_frame;
  logic [7:0]  warmup_frames;
  logic [15:0] accumulate_frames;
  logic        step;
  logic        mark;
  logic        begin_frames;
  logic        accumulate;
  logic [8:0]  position_now;
  logic        frame_end;
  logic        last;

  // the register values are taken as the top level takes them
  assign warmup_frames = (warmup < 8'd4) ? 8'd4 : warmup;
  assign accumulate_frames = (frames == '0) ? 16'd1 : frames;

  assign step = pwr_valid & run;
  assign mark = step & pwr_first;
  assign begin_frames = (state == DISCARD) & mark & (discarded == warmup_frames);
  assign accumulate = step & ((state == ACCUMULATE) | begin_frames);
  assign position_now = mark ? '0 : position;
  assign frame_end = accumulate & (position_now == 9'd511);
  assign last = frame_end & (frames_done + 16'd1 == accumulate_frames);

  // frame counts from the marks at the power output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      discarded <= '0;
      position <= '0;
      first_frame <= 1'b0;
      frames_done <= '0;
    end else if (clear) begin
      state <= DISCARD;
      discarded <= '0;
      position <= '0;
      first_frame <= 1'b0;
      frames_done <= '0;
    end else begin
      if ((state == DISCARD) & mark & !begin_frames) begin
        discarded <= discarded + 8'd1;
      end
      if (begin_frames) begin
        state <= ACCUMULATE;
      end
      if (last) begin
        state <= IDLE;
      end
      if (accumulate) begin
        position <= position_now + 9'd1;
      end
      if (begin_frames) begin
        first_frame <= 1'b1;
      end else if (frame_end | (mark & (state == ACCUMULATE))) begin
        first_frame <= 1'b0;
      end
      if (frame_end) begin
        frames_done <= frames_done + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      acc_valid <= 1'b0;
      acc_first <= 1'b0;
      acc_last <= 1'b0;
    end else begin
      acc_valid <= accumulate;
      acc_first <= accumulate & (begin_frames | (first_frame & !mark));
      acc_last <= last;
    end
  end

  always_ff @(posedge clk) begin
    acc_bin <= pwr_bin;
    acc_low <= pwr_low;
    acc_high <= pwr_high;
  end

endmodule
