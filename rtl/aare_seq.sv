module aare_seq (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sample_valid,
  input  logic        start,
  input  logic        scheduled,
  input  logic        abort,
  input  logic [31:0] start_at,
  input  logic [15:0] frames,
  input  logic [7:0]  warmup,
  input  logic [3:0]  stat_done,

  output logic [31:0] sample_index,
  output logic [31:0] origin,
  output logic [31:0] meas_count,
  output logic        active,
  output logic        running,
  output logic        checking,
  output logic        quiet,
  output logic        done,
  output logic        done_gap,
  output logic        done_checked,
  output logic [3:0]  alarm,

  output logic        seq_run,
  output logic        seq_clear,
  output logic [7:0]  seq_warmup,
  output logic [15:0] seq_frames,
  output logic [3:0]  seq_check,

  output logic        coef_run,
  output logic        coef_read,
  output logic [8:0]  coef_addr,
  output logic        coef_first,

  output logic        check_start,
  output logic [1:0]  check_path,
  input  logic        check_done,
  input  logic        check_alarm
);

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_ARM,
    SEQ_ALIGN,
    SEQ_WAIT,
    SEQ_RUN,
    SEQ_CHECK,
    SEQ_FINISH
  } seq_state_t;

  // an immediate start takes the pair four samples ahead, the earliest the wait can still see
  localparam logic [31:0] START_LEAD = 32'd4;

  seq_state_t  state;
  logic [31:0] index_q;
  logic [31:0] origin_q;
  logic [31:0] origin_before;
  logic        origin_zero;
  logic        origin_next;
  logic        origin_seen;
  logic [31:0] count_q;
  logic        clear_q;
  logic        run_q;
  logic [8:0]  branch;
  logic [7:0]  warmup_q;
  logic [15:0] frames_q;
  logic [3:0]  low_seen;
  logic        all_done;
  logic [1:0]  path;
  logic [1:0]  settle;
  logic        waiting;
  logic [3:0]  check_q;
  logic        check_start_q;
  logic [3:0]  alarm_q;
  logic [4:0]  idle_count;
  logic        gap;
  logic        stop;

  // sample index of the pair in the pin register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_q <= '0;
    end else if (sample_valid) begin
      index_q <= index_q + 32'd1;
    end else begin
      index_q <= '0;
    end
  end

  assign sample_index = index_q;

  // origin: the pair whose index matches is flagged one cycle ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      origin_q <= '0;
    end else if (start && state == SEQ_IDLE) begin
      if (scheduled) begin
        origin_q <= start_at;
      end else if (sample_valid) begin
        origin_q <= index_q + START_LEAD;
      end else begin
        origin_q <= START_LEAD;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == SEQ_ARM) begin
      origin_before <= origin_q - 32'd1;
      origin_zero <= origin_q == 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      origin_next <= index_q == origin_before;
    end else begin
      origin_next <= origin_zero;
    end
  end

  assign origin_seen = state == SEQ_WAIT && origin_next && sample_valid;
  assign origin = origin_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else if (start && state == SEQ_IDLE) begin
      count_q <= count_q + 32'd1;
    end
  end

  assign meas_count = count_q;

  // latched frame counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warmup_q <= 8'd4;
      frames_q <= 16'd16;
    end else if (start && state == SEQ_IDLE) begin
      warmup_q <= warmup < 8'd4 ? 8'd4 : warmup;
      frames_q <= frames == 16'd0 ? 16'd1 : frames;
    end
  end

  assign seq_warmup = warmup_q;
  assign seq_frames = frames_q;

  // phases
  assign gap = state == SEQ_RUN && !sample_valid;
  assign stop = abort && (state == SEQ_ARM || state == SEQ_ALIGN || state == SEQ_WAIT || state == SEQ_RUN);
  assign all_done = &(low_seen & stat_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEQ_IDLE;
      clear_q <= 1'b0;
      run_q <= 1'b0;
      path <= 2'd0;
      settle <= 2'd0;
      waiting <= 1'b0;
      check_q <= '0;
      check_start_q <= 1'b0;
      alarm_q <= '0;
    end else begin
      clear_q <= 1'b0;
      check_q <= '0;
      check_start_q <= 1'b0;
      case (state)
        SEQ_IDLE: begin
          if (start) begin
            state <= SEQ_ARM;
            clear_q <= 1'b1;
          end
        end
        SEQ_ARM: begin
          state <= SEQ_ALIGN;
          run_q <= 1'b1;
        end
        SEQ_ALIGN: begin
          state <= SEQ_WAIT;
        end
        SEQ_WAIT: begin
          if (origin_seen) begin
            state <= SEQ_RUN;
          end
        end
        SEQ_RUN: begin
          if (all_done) begin
            state <= SEQ_CHECK;
            path <= 2'd0;
            settle <= 2'd0;
            waiting <= 1'b0;
            alarm_q <= '0;
          end
        end
        SEQ_CHECK: begin
          if (waiting) begin
            if (check_done) begin
              waiting <= 1'b0;
              alarm_q[path] <= check_alarm;
              settle <= 2'd0;
              if (path == 2'd3) begin
                state <= SEQ_FINISH;
              end else begin
                path <= path + 2'd1;
              end
            end
          end else if (settle == 2'd3) begin
            waiting <= 1'b1;
            check_q <= 4'b0001 << path;
            check_start_q <= 1'b1;
          end else begin
            settle <= settle + 2'd1;
          end
        end
        default: begin
          state <= SEQ_IDLE;
          run_q <= 1'b0;
        end
      endcase
      if (gap || stop) begin
        state <= SEQ_IDLE;
        run_q <= 1'b0;
      end
    end
  end

  // partitions report done only after the clear has reached them
  always_ff @(posedge clk) begin
    if (state == SEQ_IDLE) begin
      low_seen <= '0;
    end else begin
      low_seen <= low_seen | ~stat_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= '0;
    end else if (state != SEQ_IDLE) begin
      idle_count <= '0;
    end else if (idle_count != 5'd31) begin
      idle_count <= idle_count + 5'd1;
    end
  end

  // The end is flagged in the measurement's last cycle, which still shows its phase, so the
  // hub sets DONE at the edge at which the sequencer goes idle and no cycle shows neither.
  assign active = state != SEQ_IDLE;
  assign running = state == SEQ_ARM || state == SEQ_ALIGN || state == SEQ_WAIT || state == SEQ_RUN;
  assign checking = state == SEQ_CHECK || state == SEQ_FINISH;
  assign quiet = idle_count == 5'd31;
  assign done = state == SEQ_FINISH || gap || stop;
  assign done_gap = gap;
  assign done_checked = state == SEQ_FINISH;
  assign alarm = alarm_q;

  assign seq_run = run_q;
  assign seq_clear = clear_q;
  assign seq_check = check_q;
  assign check_start = check_start_q;
  assign check_path = path;

  // branch count on the ungated clock: the address of pair n goes out one cycle after pair n
  // sits in the pin register, so the word reaches the partition port with the pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      branch <= '0;
    end else if (origin_seen) begin
      branch <= 9'd0;
    end else if (state == SEQ_RUN) begin
      branch <= branch + 9'd1;
    end
  end

  assign coef_run = running;
  assign coef_read = state == SEQ_RUN;
  assign coef_addr = branch;
  assign coef_first = state == SEQ_RUN && branch == 9'd0;

endmodule
