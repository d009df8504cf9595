module aare_hub (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              req,
  input  logic              req_we,
  input  logic [15:0]       req_addr,
  input  logic [31:0]       req_wdata,
  output logic              accept,
  output logic              rvalid,
  output logic [31:0]       rdata,

  output logic [15:0]       frames,
  output logic [7:0]        warmup,
  output logic [31:0]       start_at,
  output logic [6:0]        window,
  output logic [4:0]        shift,
  output logic [14:0][23:0] aclr_limit,

  output logic              start,
  output logic              scheduled,
  output logic              abort,
  input  logic              seq_active,
  input  logic              seq_running,
  input  logic              seq_checking,
  input  logic              seq_quiet,
  input  logic              seq_done,
  input  logic              seq_gap,
  input  logic              seq_checked,
  input  logic [3:0]        seq_alarm,
  input  logic [31:0]       origin,
  input  logic [31:0]       sample_index,
  input  logic [31:0]       meas_count,

  input  logic              result_valid,
  input  logic [1:0]        result_path,
  input  logic [15:1]       result_aclr,

  output logic              coef_req,
  output logic              coef_we,
  output logic [12:0]       coef_index,
  output logic [15:0]       coef_wdata,
  input  logic              coef_done,
  input  logic [15:0]       coef_rdata,
  output logic              coef_fill,
  output logic [19:0]       coef_fill_word,
  input  logic              coef_fill_busy,

  output logic              mask_req,
  output logic              mask_we,
  output logic [8:0]        mask_entry,
  output logic              mask_field,
  output logic [31:0]       mask_wdata,
  input  logic              mask_done,
  input  logic [31:0]       mask_rdata,
  output logic              mask_fill,
  output logic [31:0]       mask_fill_limit,
  output logic [4:0]        mask_fill_word,
  input  logic              mask_fill_busy,

  output logic              log_req,
  output logic [10:0]       log_index,
  input  logic              log_done,
  input  logic [31:0]       log_rdata,

  output logic              bist_start,
  input  logic              bist_busy,
  input  logic [7:0]        bist_result,

  output logic [3:0]        bus_req,
  output logic              bus_we,
  output logic [11:0]       bus_addr,
  output logic [31:0]       bus_wdata,
  input  logic [3:0]        bus_ack,
  input  logic [3:0][31:0]  bus_rdata,
  input  logic [3:0]        stat_busy,
  input  logic [3:0]        stat_error,
  input  logic [3:0]        stat_bist_done,
  input  logic [3:0]        stat_bist_fail,

  output logic              irq_done,
  output logic [3:0]        irq_alarm
);

  typedef enum logic [2:0] {
    HUB_IDLE,
    HUB_DECODE,
    HUB_EXEC,
    HUB_UNIT,
    HUB_BUS,
    HUB_RESP
  } hub_state_t;

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CONTROL = 6'h01;
  localparam logic [5:0] ADDR_STATUS = 6'h02;
  localparam logic [5:0] ADDR_FRAMES = 6'h03;
  localparam logic [5:0] ADDR_WARMUP = 6'h04;
  localparam logic [5:0] ADDR_START_AT = 6'h05;
  localparam logic [5:0] ADDR_ORIGIN = 6'h06;
  localparam logic [5:0] ADDR_SAMPLE_INDEX = 6'h07;
  localparam logic [5:0] ADDR_MASK_CONFIG = 6'h08;
  localparam logic [5:0] ADDR_MEAS_COUNT = 6'h09;
  localparam logic [5:0] ADDR_IRQ_ENABLE = 6'h0A;
  localparam logic [5:0] ADDR_BIST_RESULT = 6'h0B;
  localparam logic [5:0] ADDR_COEF_FILL = 6'h20;
  localparam logic [5:0] ADDR_MASK_FILL_LIMIT = 6'h21;
  localparam logic [5:0] ADDR_MASK_FILL = 6'h22;
  localparam logic [31:0] ID_VALUE = 32'h41434C52;
  localparam logic [31:0] REFUSED_DATA = 32'hFFFFFFFF;

  hub_state_t  state;
  logic        cmd_we;
  logic [15:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic        kind_top;
  logic        kind_coef;
  logic        kind_mask;
  logic        kind_log;
  logic        kind_path;
  logic        kind_all;
  logic [31:0] rdata_q;
  logic [3:0]  bus_wait;
  logic [3:0]  bus_seen;
  logic [1:0]  bus_path;

  logic        fill_busy;
  logic        bist_busy_any;
  logic        top_busy;
  logic        exec;
  logic        exec_top_write;
  logic        stall;
  logic        refuse_memory;
  logic        issue_unit;
  logic        control_start;
  logic        control_bist;
  logic        control_abort;
  logic        start_ok;
  logic        bist_ok;
  logic        refused_event;
  logic        w1c;
  logic [31:0] top_read;
  logic [31:0] status_word;
  logic [3:0]  all_acks;

  logic        status_done;
  logic        status_gap;
  logic        status_misalign;
  logic        status_refused;
  logic        status_bist_done;
  logic        status_bist_fail;
  logic [3:0]  status_alarm;
  logic [4:0]  irq_enable;
  logic [14:1] unused_result;
  logic [3:0][15:1] aclr_result;
  logic [3:0]  error_prev;
  logic [3:0]  bist_done_prev;
  logic [3:0]  bist_fail_prev;
  logic        bist_busy_prev;
  logic        bist_ended;
  logic        bist_failed;
  logic        irq_done_q;
  logic [3:0]  irq_alarm_q;

  assign fill_busy = coef_fill_busy | mask_fill_busy;
  assign bist_busy_any = bist_busy | (|stat_busy & seq_quiet);
  assign top_busy = seq_active | bist_busy;

  // request slot
  always_ff @(posedge clk) begin
    if (state == HUB_IDLE && req) begin
      cmd_we <= req_we;
      cmd_addr <= req_addr;
      cmd_wdata <= req_wdata;
    end
  end

  assign accept = state == HUB_IDLE && req;

  // address decode
  always_ff @(posedge clk) begin
    if (state == HUB_DECODE) begin
      kind_top <= cmd_addr[15:6] == 10'd0;
      kind_coef <= cmd_addr[15:13] == 3'b001 && cmd_addr[12:0] < 13'd5120;
      kind_mask <= cmd_addr[15:10] == 6'b010000;
      kind_log <= cmd_addr[15:11] == 5'b01010;
      kind_path <= cmd_addr[15:14] == 2'b10;
      kind_all <= cmd_addr[15:12] == 4'hC;
    end
  end

  // waits and refusals
  assign exec = state == HUB_EXEC;
  assign control_start = cmd_wdata[0];
  assign control_bist = cmd_wdata[3];
  assign control_abort = cmd_wdata[2];

  always_comb begin
    stall = 1'b0;
    if (kind_top && cmd_we) begin
      if (cmd_addr[5:0] == ADDR_CONTROL) begin
        stall = (control_start | control_bist) & fill_busy;
      end else if (cmd_addr[5:0] == ADDR_COEF_FILL || cmd_addr[5:0] == ADDR_MASK_FILL) begin
        stall = fill_busy & ~top_busy;
      end
    end else if (kind_coef || kind_mask) begin
      stall = fill_busy & ~top_busy;
    end
  end

  assign refuse_memory = (kind_coef | kind_mask | (kind_log & ~cmd_we)) & top_busy;
  assign issue_unit = exec & ~stall & ~refuse_memory;
  assign exec_top_write = exec & kind_top & cmd_we & ~stall;

  assign start_ok = control_start & ~control_abort & ~seq_active & ~bist_busy_any;
  assign bist_ok = control_bist & ~seq_active & ~bist_busy & ~start_ok;

  always_comb begin
    refused_event = 1'b0;
    if (exec && !stall) begin
      if (refuse_memory) begin
        refused_event = 1'b1;
      end
      if (kind_top && cmd_we) begin
        case (cmd_addr[5:0])
          ADDR_CONTROL: begin
            refused_event = (control_start & ~start_ok) | (control_bist & ~bist_ok);
          end
          ADDR_COEF_FILL, ADDR_MASK_FILL: begin
            refused_event = top_busy;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // unit requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_req <= 1'b0;
      mask_req <= 1'b0;
      log_req <= 1'b0;
      coef_fill <= 1'b0;
      mask_fill <= 1'b0;
      start <= 1'b0;
      abort <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      coef_req <= issue_unit & kind_coef;
      mask_req <= issue_unit & kind_mask;
      log_req <= issue_unit & kind_log & ~cmd_we;
      coef_fill <= exec_top_write & cmd_addr[5:0] == ADDR_COEF_FILL & ~top_busy;
      mask_fill <= exec_top_write & cmd_addr[5:0] == ADDR_MASK_FILL & ~top_busy;
      start <= exec_top_write & cmd_addr[5:0] == ADDR_CONTROL & start_ok;
      abort <= exec_top_write & cmd_addr[5:0] == ADDR_CONTROL & control_abort & seq_active;
      bist_start <= exec_top_write & cmd_addr[5:0] == ADDR_CONTROL & bist_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (exec) begin
      scheduled <= cmd_wdata[1];
    end
  end

  assign coef_we = cmd_we;
  assign coef_index = cmd_addr[12:0];
  assign coef_wdata = cmd_wdata[15:0];
  assign coef_fill_word = cmd_wdata[19:0];
  assign mask_we = cmd_we;
  assign mask_entry = cmd_addr[9:1];
  assign mask_field = cmd_addr[0];
  assign mask_wdata = cmd_wdata;
  assign mask_fill_word = cmd_wdata[4:0];
  assign log_index = cmd_addr[10:0];

  // partition bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_req <= '0;
    end else if (exec && (kind_path || kind_all)) begin
      if (kind_path) begin
        bus_req <= 4'b0001 << cmd_addr[13:12];
      end else if (cmd_we) begin
        bus_req <= 4'b1111;
      end else begin
        bus_req <= 4'b0001;
      end
    end else begin
      bus_req <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (exec) begin
      if (kind_path) begin
        bus_wait <= 4'b0001 << cmd_addr[13:12];
        bus_path <= cmd_addr[13:12];
      end else if (cmd_we) begin
        bus_wait <= 4'b1111;
        bus_path <= 2'd0;
      end else begin
        bus_wait <= 4'b0001;
        bus_path <= 2'd0;
      end
      bus_seen <= '0;
    end else if (state == HUB_BUS) begin
      bus_seen <= bus_seen | bus_ack;
    end
  end

  assign bus_we = cmd_we;
  assign bus_addr = cmd_addr[11:0];
  assign bus_wdata = cmd_wdata;
  assign all_acks = bus_seen | bus_ack;

  // request sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HUB_IDLE;
    end else begin
      case (state)
        HUB_IDLE: begin
          if (req) begin
            state <= HUB_DECODE;
          end
        end
        HUB_DECODE: begin
          state <= HUB_EXEC;
        end
        HUB_EXEC: begin
          if (stall) begin
            state <= HUB_EXEC;
          end else if (kind_path || kind_all) begin
            state <= HUB_BUS;
          end else if (refuse_memory) begin
            state <= cmd_we ? HUB_IDLE : HUB_RESP;
          end else if (kind_coef || kind_mask || (kind_log && !cmd_we)) begin
            state <= HUB_UNIT;
          end else begin
            state <= cmd_we ? HUB_IDLE : HUB_RESP;
          end
        end
        HUB_UNIT: begin
          if (coef_done || mask_done || log_done) begin
            state <= cmd_we ? HUB_IDLE : HUB_RESP;
          end
        end
        HUB_BUS: begin
          if ((all_acks & bus_wait) == bus_wait) begin
            state <= cmd_we ? HUB_IDLE : HUB_RESP;
          end
        end
        default: begin
          state <= HUB_IDLE;
        end
      endcase
    end
  end

  // read data
  always_comb begin
    case (cmd_addr[5:0])
      ADDR_ID: top_read = ID_VALUE;
      ADDR_STATUS: top_read = status_word;
      ADDR_FRAMES: top_read = {16'd0, frames};
      ADDR_WARMUP: top_read = {24'd0, warmup};
      ADDR_START_AT: top_read = start_at;
      ADDR_ORIGIN: top_read = origin;
      ADDR_SAMPLE_INDEX: top_read = sample_index;
      ADDR_MASK_CONFIG: top_read = {19'd0, shift, 1'b0, window};
      ADDR_MEAS_COUNT: top_read = meas_count;
      ADDR_IRQ_ENABLE: top_read = {27'd0, irq_enable};
      ADDR_BIST_RESULT: top_read = {24'd0, bist_result};
      6'h0C, 6'h0D, 6'h0E, 6'h0F: top_read = {16'd0, aclr_result[cmd_addr[1:0]], 1'b0};
      ADDR_MASK_FILL_LIMIT: top_read = mask_fill_limit;
      default: begin
        top_read = 32'd0;
        for (int channel = 1; channel < 16; channel++) begin
          if (cmd_addr[5:0] == 6'(16 + channel)) begin
            top_read = {8'd0, aclr_limit[channel-1]};
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (exec && !stall) begin
      if (refuse_memory) begin
        rdata_q <= REFUSED_DATA;
      end else if (kind_top) begin
        rdata_q <= top_read;
      end else begin
        rdata_q <= 32'd0;
      end
    end else if (state == HUB_UNIT) begin
      if (coef_done) begin
        rdata_q <= {16'd0, coef_rdata};
      end else if (mask_done) begin
        rdata_q <= mask_rdata;
      end else if (log_done) begin
        rdata_q <= log_rdata;
      end
    end else if (state == HUB_BUS) begin
      if (bus_ack[bus_path]) begin
        rdata_q <= bus_rdata[bus_path];
      end
    end
  end

  assign rvalid = state == HUB_RESP;
  assign rdata = rdata_q;

  // configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames <= 16'd16;
      warmup <= 8'd4;
      start_at <= 32'd0;
      window <= 7'd1;
      shift <= 5'd0;
      irq_enable <= 5'h1F;
      mask_fill_limit <= 32'd0;
      aclr_limit <= '0;
    end else if (exec_top_write) begin
      case (cmd_addr[5:0])
        ADDR_FRAMES: frames <= cmd_wdata[15:0];
        ADDR_WARMUP: warmup <= cmd_wdata[7:0];
        ADDR_START_AT: start_at <= cmd_wdata;
        ADDR_MASK_CONFIG: begin
          window <= cmd_wdata[6:0];
          shift <= cmd_wdata[12:8];
        end
        ADDR_IRQ_ENABLE: irq_enable <= cmd_wdata[4:0];
        ADDR_MASK_FILL_LIMIT: mask_fill_limit <= cmd_wdata;
        default: begin
          for (int channel = 1; channel < 16; channel++) begin
            if (cmd_addr[5:0] == 6'(16 + channel)) begin
              aclr_limit[channel-1] <= cmd_wdata[23:0];
            end
          end
        end
      endcase
    end
  end

  // status
  assign w1c = exec_top_write && cmd_addr[5:0] == ADDR_STATUS;

  // A test's end shows in STATUS in the cycle in which BIST_BUSY falls, ahead of the sticky
  // bits, so that no read finds the test neither running nor ended.
  assign bist_ended = (bist_busy_prev & ~bist_busy) | |(stat_bist_done & ~bist_done_prev);
  assign bist_failed = (bist_busy_prev & ~bist_busy & |bist_result) | |(stat_bist_fail & ~bist_fail_prev);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_prev <= '0;
      bist_done_prev <= '0;
      bist_fail_prev <= '0;
      bist_busy_prev <= 1'b0;
    end else begin
      error_prev <= stat_error;
      bist_done_prev <= stat_bist_done;
      bist_fail_prev <= stat_bist_fail;
      bist_busy_prev <= bist_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_done <= 1'b0;
      status_gap <= 1'b0;
      status_misalign <= 1'b0;
      status_refused <= 1'b0;
      status_bist_done <= 1'b0;
      status_bist_fail <= 1'b0;
      status_alarm <= '0;
    end else begin
      if (seq_done) begin
        status_done <= 1'b1;
      end else if (start || (w1c && cmd_wdata[2])) begin
        status_done <= 1'b0;
      end

      if (seq_done && seq_gap) begin
        status_gap <= 1'b1;
      end else if (start || (w1c && cmd_wdata[3])) begin
        status_gap <= 1'b0;
      end

      if (|(stat_error & ~error_prev)) begin
        status_misalign <= 1'b1;
      end else if (start || (w1c && cmd_wdata[4])) begin
        status_misalign <= 1'b0;
      end

      if (refused_event) begin
        status_refused <= 1'b1;
      end else if (w1c && cmd_wdata[5]) begin
        status_refused <= 1'b0;
      end

      if (bist_ended) begin
        status_bist_done <= 1'b1;
      end else if (w1c && cmd_wdata[7]) begin
        status_bist_done <= 1'b0;
      end

      if (bist_failed) begin
        status_bist_fail <= 1'b1;
      end else if (w1c && cmd_wdata[8]) begin
        status_bist_fail <= 1'b0;
      end

      for (int path = 0; path < 4; path++) begin
        if (seq_done && seq_checked && seq_alarm[path]) begin
          status_alarm[path] <= 1'b1;
        end else if (start || (w1c && cmd_wdata[16+path])) begin
          status_alarm[path] <= 1'b0;
        end
      end
    end
  end

  assign status_word = {12'd0, status_alarm, 6'd0, fill_busy, status_bist_fail | bist_failed,
                        status_bist_done | bist_ended, bist_busy_any, status_refused, status_misalign,
                        status_gap, status_done, seq_checking, seq_running};

  // check results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aclr_result <= '0;
    end else if (result_valid) begin
      aclr_result[result_path] <= result_aclr;
    end
  end

  // interrupts, registered beside the west edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_done_q <= 1'b0;
      irq_alarm_q <= '0;
    end else begin
      irq_done_q <= status_done & irq_enable[0];
      irq_alarm_q <= status_alarm & irq_enable[4:1];
    end
  end

  assign irq_done = irq_done_q;
  assign irq_alarm = irq_alarm_q;

endmodule
