module path_regs (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              bus_req,
  input  logic              bus_we,
  input  logic [11:0]       bus_addr,
  input  logic [31:0]       bus_wdata,
  output logic              bus_ack,
  output logic [31:0]       bus_rdata,
  input  logic              clear,
  input  logic              run,
  input  logic              streaming,
  input  logic              updating,
  input  logic              done,
  input  logic              misalign,
  input  logic [15:0]       frames_done,
  input  logic [15:0][63:0] power,
  output logic [3:0]        video,
  output logic [15:0][21:0] channel,
  output logic [63:0][15:0] shape,
  output logic              bin_access,
  output logic              bin_read,
  output logic [9:0]        bin_index,
  output logic              bin_peak,
  input  logic              bin_valid,
  input  logic [31:0]       bin_data,
  output logic              bist_start,
  output logic              bist_busy,
  input  logic              bist_done,
  input  logic [12:0]       bist_result,
  output logic              busy,
  output logic              run_error,
  output logic              bist_ended,
  output logic              bist_failed
);

  localparam logic [31:0] ID = 32'h50415448;
  localparam logic [31:0] REFUSED_DATA = 32'hFFFFFFFF;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_CONTROL = 12'h002;
  localparam logic [11:0] ADDR_VIDEO = 12'h003;
  localparam logic [11:0] ADDR_BIST_RESULT = 12'h004;
  localparam logic [11:0] ADDR_FRAMES_DONE = 12'h005;

  logic        measuring;
  logic        hit_video;
  logic        hit_channel;
  logic        hit_shape;
  logic        hit_power;
  logic        hit_bin;
  logic        write;
  logic        read;
  logic        config_write;
  logic        config_refused;
  logic        bin_request;
  logic        bin_refused;
  logic        bist_request;
  logic        bist_accept;
  logic        bist_refused;
  logic        status_clear;
  logic        refused;
  logic        misalign_seen;
  logic        misalign_rise;
  logic        status_misalign;
  logic        status_refused;
  logic        status_bist_done;
  logic        status_bist_fail;
  logic        bin_wait;
  logic        bist_accepted;
  logic [31:0] status_word;
  logic [31:0] fixed_word;
  logic [63:0] power_word;
  logic        answer;
  logic        answer_read;
  logic        answer_refused;
  logic [2:0]  group;
  logic [21:0] channel_pick;
  logic [15:0] shape_pick;
  logic [31:0] power_pick;
  logic [31:0] fixed_pick;
  logic [31:0] read_word;

  // who holds the memories
  assign measuring = run | streaming | updating;
  assign busy = measuring | bist_busy;

  // decode
  assign hit_video = bus_addr == ADDR_VIDEO;
  assign hit_channel = bus_addr[11:4] == 8'h01;
  assign hit_shape = bus_addr[11:6] == 6'b000001;
  assign hit_power = bus_addr[11:5] == 7'b0001000;
  assign hit_bin = bus_addr[11];
  assign write = bus_req & bus_we;
  assign read = bus_req & !bus_we;

  assign config_write = write & (hit_video | hit_channel | hit_shape);
  assign config_refused = config_write & measuring;
  assign bin_request = read & hit_bin;
  assign bin_refused = bin_request & busy;
  assign bist_request = write & (bus_addr == ADDR_CONTROL) & bus_wdata[0];
  assign bist_accept = bist_request & !busy;
  assign bist_refused = bist_request & busy;
  assign status_clear = write & (bus_addr == ADDR_STATUS);
  assign refused = config_refused | bin_refused | bist_refused;

  assign bin_access = (bin_request & !bin_refused) | bin_wait;

  // configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      video <= '0;
      channel <= '0;
      shape <= '0;
    end else if (config_write & !measuring) begin
      if (hit_video) begin
        video <= bus_wdata[3:0];
      end
      if (hit_channel) begin
        channel[bus_addr[3:0]] <= {bus_wdata[31], bus_wdata[20:0]};
      end
      if (hit_shape) begin
        shape[bus_addr[5:0]] <= bus_wdata[15:0];
      end
    end
  end

  // status bits
  assign misalign_rise = misalign & !misalign_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      misalign_seen <= 1'b0;
      status_misalign <= 1'b0;
      status_refused <= 1'b0;
      status_bist_done <= 1'b0;
      status_bist_fail <= 1'b0;
      run_error <= 1'b0;
    end else begin
      misalign_seen <= misalign;
      if (misalign_rise) begin
        status_misalign <= 1'b1;
      end else if (status_clear & bus_wdata[2]) begin
        status_misalign <= 1'b0;
      end
      if (refused) begin
        status_refused <= 1'b1;
      end else if (status_clear & bus_wdata[3]) begin
        status_refused <= 1'b0;
      end
      if (bist_done) begin
        status_bist_done <= 1'b1;
      end else if (status_clear & bus_wdata[4]) begin
        status_bist_done <= 1'b0;
      end
      if (bist_done & |bist_result) begin
        status_bist_fail <= 1'b1;
      end else if (status_clear & bus_wdata[5]) begin
        status_bist_fail <= 1'b0;
      end
      if (clear) begin
        run_error <= 1'b0;
      end else if (misalign_rise) begin
        run_error <= 1'b1;
      end
    end
  end

  // memory test: the start pulse follows the gate enable by a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_accepted <= 1'b0;
      bist_start <= 1'b0;
      bist_busy <= 1'b0;
      bist_ended <= 1'b0;
      bist_failed <= 1'b0;
    end else begin
      bist_accepted <= bist_accept;
      bist_start <= bist_accepted;
      if (bist_accept) begin
        bist_busy <= 1'b1;
        bist_ended <= 1'b0;
        bist_failed <= 1'b0;
      end else if (bist_done) begin
        bist_busy <= 1'b0;
        bist_ended <= 1'b1;
        bist_failed <= |bist_result;
      end
    end
  end

  // read data in two steps: each group picks its word, then the group is chosen
  assign status_word = {26'b0, status_bist_fail, status_bist_done, status_refused, status_misalign, done, busy};
  assign power_word = power[bus_addr[4:1]];

  always_comb begin
    case (bus_addr)
      ADDR_ID:          fixed_word = ID;
      ADDR_STATUS:      fixed_word = status_word;
      ADDR_VIDEO:       fixed_word = {28'b0, video};
      ADDR_BIST_RESULT: fixed_word = {19'b0, bist_result};
      ADDR_FRAMES_DONE: fixed_word = {16'b0, frames_done};
      default:          fixed_word = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    group <= {hit_power, hit_shape, hit_channel};
    channel_pick <= channel[bus_addr[3:0]];
    shape_pick <= shape[bus_addr[5:0]];
    power_pick <= bus_addr[0] ? power_word[63:32] : power_word[31:0];
    fixed_pick <= fixed_word;
  end

  always_comb begin
    if (group[0]) begin
      read_word = {channel_pick[21], 10'b0, channel_pick[20:0]};
    end else if (group[1]) begin
      read_word = {16'b0, shape_pick};
    end else if (group[2]) begin
      read_word = power_pick;
    end else begin
      read_word = fixed_pick;
    end
  end

  // bin reads wait for the statistics banks, everything else answers two cycles on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_wait <= 1'b0;
      bin_read <= 1'b0;
      answer <= 1'b0;
      bus_ack <= 1'b0;
    end else begin
      bin_read <= bin_request & !bin_refused;
      if (bin_request & !bin_refused) begin
        bin_wait <= 1'b1;
      end else if (bin_valid) begin
        bin_wait <= 1'b0;
      end
      answer <= bus_req & !(bin_request & !bin_refused);
      bus_ack <= answer | (bin_wait & bin_valid);
    end
  end

  always_ff @(posedge clk) begin
    answer_read <= read & !hit_bin;
    answer_refused <= bin_refused;
  end

  always_ff @(posedge clk) begin
    if (bin_request) begin
      bin_index <= bus_addr[10:1];
      bin_peak <= bus_addr[0];
    end
  end

  always_ff @(posedge clk) begin
    if (bin_wait) begin
      bus_rdata <= bin_data;
    end else if (answer_refused) begin
      bus_rdata <= REFUSED_DATA;
    end else if (answer_read) begin
      bus_rdata <= read_word;
    end else begin
      bus_rdata <= '0;
    end
  end

endmodule
