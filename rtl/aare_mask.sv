module aare_mask (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              start,
  input  logic [6:0]        window,
  input  logic [4:0]        shift,
  input  logic [14:0][23:0] aclr_limit,

  input  logic              checking,
  input  logic              check_start,
  input  logic [1:0]        check_path,
  input  logic [31:0]       meas_count,
  input  logic [3:0]        res_valid,
  input  logic [3:0][63:0]  res_data,
  output logic              check_done,
  output logic              check_alarm,
  output logic [1:0]        result_path,
  output logic [15:1]       result_aclr,

  output logic              log_write,
  output logic [8:0]        log_entry,
  output logic [127:0]      log_data,

  input  logic              acc_req,
  input  logic              acc_we,
  input  logic [8:0]        acc_entry,
  input  logic              acc_field,
  input  logic [31:0]       acc_wdata,
  output logic              acc_done,
  output logic [31:0]       acc_rdata,
  input  logic              fill_req,
  input  logic [31:0]       fill_limit,
  input  logic [4:0]        fill_word,
  output logic              fill_busy,

  input  logic              bist_sel,
  input  logic              bist_ce,
  input  logic              bist_we,
  input  logic [7:0]        bist_addr,
  input  logic              bist_data,
  input  logic              bist_check,
  input  logic              bist_expect,
  input  logic              bist_clear,
  output logic [1:0]        bist_fail
);

  typedef enum logic [2:0] {
    CHECK_IDLE,
    CHECK_STREAM,
    CHECK_DRAIN,
    CHECK_LOG,
    CHECK_DONE
  } check_state_t;

  typedef enum logic [1:0] {
    OP_IDLE,
    OP_READ,
    OP_WAIT,
    OP_WRITE
  } op_state_t;

  localparam int SEGMENTS = 16;

  logic              gclk;
  logic              gate_en;
  logic              start_d;

  // latched at the start of a measurement
  logic [5:0]        window_less;
  logic [4:0]        shift_l;
  logic [14:0][23:0] limit_l;

  // check sequence
  check_state_t      state;
  logic [1:0]        path_l;
  logic [10:0]       word;
  logic [3:0]        step;
  logic              done_q;
  logic              alarm_q;
  logic              stream_valid;
  logic [63:0]       stream_data;

  // input stage: word counts from -16, so the powers are negative and bin k is word k
  logic              in_valid;
  logic [63:0]       in_data;
  logic              in_power;
  logic              in_bin;
  logic              in_last;

  // aclr products: 16 x 6 parts of C_j times the limit
  localparam int PART_BITS = 6;
  localparam int PARTS = 24 / PART_BITS;
  logic [63:0]       carrier;
  logic              m0_valid;
  logic [3:0]        m0_channel;
  logic [PARTS-1:0][63:0] m0_power;
  logic [3:0][23:0]  m0_limit;
  logic [23:0]       limit_select;
  logic              m1_valid;
  logic [3:0]        m1_channel;
  logic              m1_off;
  logic [3:0][PARTS-1:0][15+PART_BITS:0] m1_part;
  logic              m2_valid;
  logic [3:0]        m2_channel;
  logic              m2_off;
  logic [3:0][39:0]  m2_quarter;
  logic              m3_valid;
  logic [3:0]        m3_channel;
  logic              m3_off;
  logic [87:0]       m3_product;
  logic [3:0][39:0]  quarter_sum;
  logic [15:1]       aclr_fail;

  // window sum pipeline
  logic [31:0]       delay_line [64];
  logic              a1_valid;
  logic              a1_first;
  logic [31:0]       a1_average;
  logic [31:0]       a1_leaving;
  logic              a1_position;
  logic [9:0]        a1_index;
  logic              a2_valid;
  logic              a2_first;
  logic [32:0]       a2_step;
  logic              a2_position;
  logic [9:0]        a2_index;
  logic [37:0]       a3_sum;
  logic              a3_position;
  logic [9:0]        a3_index;
  logic [37:0]       a3_shifted;
  logic [31:0]       a4_level;
  logic              a4_position;
  logic [9:0]        a4_index;
  logic [36:0]       a4_entry;
  logic [32:0]       a4_difference;
  logic [31:0]       a4_margin;
  logic [31:0]       a5_margin;
  logic [31:0]       a5_level;
  logic [9:0]        a5_index;
  logic [3:0]        a5_segment;
  logic              a5_update;

  // segment records
  logic [SEGMENTS-1:0][31:0] best_margin;
  logic [SEGMENTS-1:0][31:0] best_level;
  logic [SEGMENTS-1:0][9:0]  best_index;
  logic [SEGMENTS-1:0]       best_valid;
  logic [SEGMENTS-1:0]       mask_fail;

  // register access and fill
  op_state_t         op_state;
  logic              op_fill;
  logic              op_write;
  logic              op_field;
  logic              op_bank;
  logic [7:0]        op_addr;
  logic [31:0]       op_value;
  logic [4:0]        op_segment;
  logic              op_done;
  logic [31:0]       op_rdata;
  logic [63:0]       op_merged;

  logic [1:0]        macro_ce;
  logic              macro_we;
  logic [7:0]        macro_addr;
  logic [63:0]       macro_wdata;
  logic [1:0][63:0]  rdata;

  logic              bist_sel_q;
  logic              bist_ce_q;
  logic              bist_we_q;
  logic [7:0]        bist_addr_q;
  logic              bist_data_q;
  logic              bist_check_q;
  logic              bist_expect_q;
  logic              bist_clear_q;

  // unit clock gate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_en <= 1'b1;
      start_d <= 1'b0;
    end else begin
      gate_en <= start | checking | acc_req | fill_req | (op_state != OP_IDLE) | bist_sel | bist_sel_q;
      start_d <= start;
    end
  end

  cell_clock_gate u_gate (
    .clk    (clk),
    .en     (gate_en),
    .test_en(scan_en),
    .gclk   (gclk)
  );

  // configuration of the running measurement
  always_ff @(posedge gclk) begin
    if (start_d) begin
      if (window == 7'd0) begin
        window_less <= 6'd0;
      end else if (window > 7'd64) begin
        window_less <= 6'd63;
      end else begin
        window_less <= 6'(window - 7'd1);
      end
      shift_l <= shift;
      limit_l <= aclr_limit;
    end
  end

  // check sequence
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      state <= CHECK_IDLE;
      done_q <= 1'b0;
      log_write <= 1'b0;
    end else begin
      done_q <= 1'b0;
      log_write <= 1'b0;
      case (state)
        CHECK_IDLE: begin
          if (check_start) begin
            state <= CHECK_STREAM;
            path_l <= check_path;
          end
        end
        CHECK_STREAM: begin
          if (in_last) begin
            state <= CHECK_DRAIN;
            step <= 4'd0;
          end
        end
        CHECK_DRAIN: begin
          step <= step + 4'd1;
          if (step == 4'd7) begin
            state <= CHECK_LOG;
            step <= 4'd0;
          end
        end
        CHECK_LOG: begin
          log_write <= 1'b1;
          log_entry <= {meas_count[2:0], path_l, step};
          log_data <= {meas_count, best_valid[step], 21'd0, best_index[step], best_level[step],
                       best_margin[step]};
          step <= step + 4'd1;
          if (step == 4'd15) begin
            state <= CHECK_DONE;
          end
        end
        default: begin
          state <= CHECK_IDLE;
          done_q <= 1'b1;
          alarm_q <= |mask_fail | |aclr_fail;
        end
      endcase
    end
  end

  assign check_done = done_q;
  assign check_alarm = alarm_q;
  assign result_path = path_l;
  assign result_aclr = aclr_fail;

  // input stage
  assign stream_valid = res_valid[path_l] & (state == CHECK_STREAM);
  assign stream_data = res_data[path_l];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= stream_valid;
    end
  end

  always_ff @(posedge gclk) begin
    in_data <= stream_data;
    if (check_start) begin
      word <= 11'h7F0;
    end else if (in_valid) begin
      word <= word + 11'd1;
    end
  end

  assign in_power = in_valid & word[10];
  assign in_bin = in_valid & ~word[10];
  assign in_last = in_bin & (word[9:0] == 10'h3FF);

  // aclr: C_j * limit_j > C_0, the operands registered once per part so no bit drives two multipliers
  always_comb begin
    limit_select = '0;
    for (int channel = 1; channel < 16; channel++) begin
      if (word[3:0] == channel[3:0]) begin
        limit_select = limit_l[channel-1];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (in_power && word[3:0] == 4'd0) begin
      carrier <= in_data;
    end
    m0_valid <= in_power & (word[3:0] != 4'd0);
    m0_channel <= word[3:0];
    m0_power <= {PARTS{in_data}};
    m0_limit <= {4{limit_select}};
  end

  always_ff @(posedge gclk) begin
    m1_valid <= m0_valid;
    m1_channel <= m0_channel;
    m1_off <= m0_limit[0] == 24'd0;
    for (int quarter = 0; quarter < 4; quarter++) begin
      for (int part = 0; part < PARTS; part++) begin
        m1_part[quarter][part] <= m0_power[part][16*quarter +: 16] * m0_limit[quarter][PART_BITS*part +: PART_BITS];
      end
    end
  end

  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      quarter_sum[quarter] = '0;
      for (int part = 0; part < PARTS; part++) begin
        quarter_sum[quarter] = quarter_sum[quarter] + (40'(m1_part[quarter][part]) << (PART_BITS * part));
      end
    end
  end

  always_ff @(posedge gclk) begin
    m2_valid <= m1_valid;
    m2_channel <= m1_channel;
    m2_off <= m1_off;
    m2_quarter <= quarter_sum;
  end

  always_ff @(posedge gclk) begin
    m3_valid <= m2_valid;
    m3_channel <= m2_channel;
    m3_off <= m2_off;
    m3_product <= {48'd0, m2_quarter[0]} + {32'd0, m2_quarter[1], 16'd0} + {16'd0, m2_quarter[2], 32'd0}
                  + {m2_quarter[3], 48'd0};
  end

  always_ff @(posedge gclk) begin
    if (check_start) begin
      aclr_fail <= '0;
    end else if (m3_valid && !m3_off && m3_product > {24'd0, carrier}) begin
      aclr_fail[m3_channel] <= 1'b1;
    end
  end

  // window sum: the word leaving the window is read from the delay line, zero for the first bins
  always_ff @(posedge gclk) begin
    delay_line[0] <= in_data[31:0];
    for (int tap = 1; tap < 64; tap++) begin
      delay_line[tap] <= delay_line[tap-1];
    end
  end

  always_ff @(posedge gclk) begin
    a1_valid <= in_bin;
    a1_first <= word[9:0] == 10'd0;
    a1_average <= in_data[31:0];
    a1_leaving <= word[9:0] > {4'd0, window_less} ? delay_line[window_less] : 32'd0;
    a1_position <= in_bin & (word[9:0] >= {4'd0, window_less});
    a1_index <= word[9:0] - {4'd0, window_less};
  end

  always_ff @(posedge gclk) begin
    a2_valid <= a1_valid;
    a2_first <= a1_first;
    a2_step <= {1'b0, a1_average} - {1'b0, a1_leaving};
    a2_position <= a1_position;
    a2_index <= a1_index;
  end

  always_ff @(posedge gclk) begin
    if (a2_valid) begin
      a3_sum <= (a2_first ? 38'd0 : a3_sum) + {{5{a2_step[32]}}, a2_step};
    end
    a3_position <= a2_position;
    a3_index <= a2_index;
  end

  // mask entry b >> 1 is read beside the sum, so it arrives with the shifted level
  assign a3_shifted = a3_sum >> shift_l;

  always_ff @(posedge gclk) begin
    a4_level <= |a3_shifted[37:32] ? 32'hFFFFFFFF : a3_shifted[31:0];
    a4_position <= a3_position;
    a4_index <= a3_index;
  end

  assign a4_entry = rdata[a4_index[9]][36:0];
  assign a4_difference = {1'b0, a4_entry[31:0]} - {1'b0, a4_level};
  assign a4_margin = a4_difference[32] == a4_difference[31] ? a4_difference[31:0] :
                     a4_difference[32] ? 32'h80000000 : 32'h7FFFFFFF;

  always_ff @(posedge gclk) begin
    a5_margin <= a4_margin;
    a5_level <= a4_level;
    a5_index <= a4_index;
    a5_segment <= a4_entry[35:32];
    a5_update <= a4_position & a4_entry[36];
  end

  // segment minimum, the first position wins a tie
  always_ff @(posedge gclk) begin
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      if (check_start) begin
        best_margin[segment] <= 32'h7FFFFFFF;
        best_level[segment] <= 32'd0;
        best_index[segment] <= 10'd0;
        best_valid[segment] <= 1'b0;
      end else if (a5_update && a5_segment == segment[3:0]
                   && (!best_valid[segment] || $signed(a5_margin) < $signed(best_margin[segment]))) begin
        best_margin[segment] <= a5_margin;
        best_level[segment] <= a5_level;
        best_index[segment] <= a5_index;
        best_valid[segment] <= 1'b1;
      end
    end
  end

  always_comb begin
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      mask_fail[segment] = best_valid[segment] & best_margin[segment][31];
    end
  end

  // register access and fill: entry e in macro e[8] at address e[7:0]
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_state <= OP_IDLE;
      op_fill <= 1'b0;
      op_done <= 1'b0;
    end else begin
      op_done <= 1'b0;
      case (op_state)
        OP_IDLE: begin
          if (acc_req) begin
            op_state <= OP_READ;
          end else if (fill_req) begin
            op_state <= OP_WRITE;
            op_fill <= 1'b1;
          end
        end
        OP_READ: begin
          op_state <= OP_WAIT;
        end
        OP_WAIT: begin
          op_state <= OP_WRITE;
        end
        default: begin
          if (!op_fill || op_addr == 8'd255) begin
            op_state <= OP_IDLE;
            op_fill <= 1'b0;
            op_done <= ~op_fill;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (op_state == OP_IDLE) begin
      if (acc_req) begin
        op_write <= acc_we;
        op_field <= acc_field;
        op_bank <= acc_entry[8];
        op_addr <= acc_entry[7:0];
        op_value <= acc_wdata;
      end else begin
        op_write <= 1'b1;
        op_addr <= 8'd0;
        op_value <= fill_limit;
        op_segment <= fill_word;
      end
    end else if (op_state == OP_WRITE) begin
      op_addr <= op_addr + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (op_state == OP_WRITE && !op_write) begin
      op_rdata <= op_field ? {27'd0, rdata[op_bank][36:32]} : rdata[op_bank][31:0];
    end
  end

  always_comb begin
    if (op_fill) begin
      op_merged = {27'd0, op_segment, op_value};
    end else if (op_field) begin
      op_merged = {27'd0, op_value[4:0], rdata[op_bank][31:0]};
    end else begin
      op_merged = {27'd0, rdata[op_bank][36:32], op_value};
    end
  end

  assign acc_done = op_done;
  assign acc_rdata = op_rdata;
  assign fill_busy = op_fill;

  // macro pins: the check reads each entry once for its two positions
  always_comb begin
    if (state == CHECK_STREAM || state == CHECK_DRAIN) begin
      macro_ce[0] = a2_position & ~a2_index[0] & ~a2_index[9];
      macro_ce[1] = a2_position & ~a2_index[0] & a2_index[9];
      macro_we = 1'b0;
      macro_addr = a2_index[8:1];
    end else begin
      macro_ce[0] = (op_state == OP_READ || (op_state == OP_WRITE && op_write)) & (op_fill | ~op_bank);
      macro_ce[1] = (op_state == OP_READ || (op_state == OP_WRITE && op_write)) & (op_fill | op_bank);
      macro_we = op_state == OP_WRITE;
      macro_addr = op_addr;
    end
  end

  assign macro_wdata = op_merged;

  // memory test fan-out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_sel_q <= 1'b0;
    end else begin
      bist_sel_q <= bist_sel;
    end
  end

  always_ff @(posedge clk) begin
    bist_ce_q <= bist_ce;
    bist_we_q <= bist_we;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
    bist_check_q <= bist_check;
    bist_expect_q <= bist_expect;
    bist_clear_q <= bist_clear;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    mem_sp_256x64 u_limit (
      .clk        (gclk),
      .ce         (macro_ce[bank]),
      .we         (macro_we),
      .addr       (macro_addr),
      .wdata      (macro_wdata),
      .rdata      (rdata[bank]),
      .bist_sel   (bist_sel_q),
      .bist_ce    (bist_ce_q),
      .bist_we    (bist_we_q),
      .bist_addr  (bist_addr_q),
      .bist_data  (bist_data_q),
      .bist_check (bist_check_q),
      .bist_expect(bist_expect_q),
      .bist_clear (bist_clear_q),
      .bist_fail  (bist_fail[bank])
    );
  end

endmodule
