module aare_regport (
  input  logic        ctrl_clk,
  input  logic        ctrl_rst_n,
  input  logic        port_ready,
  input  logic        port_ack_open,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk,
  input  logic        rst_n,
  output logic        hub_req,
  output logic        hub_we,
  output logic [15:0] hub_addr,
  output logic [31:0] hub_wdata,
  input  logic        hub_accept,
  input  logic        hub_rvalid,
  input  logic [31:0] hub_rdata
);

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_HAND,
    CORE_READ,
    CORE_DONE
  } core_state_t;

  logic        send_q;
  logic        ack_q;
  logic        dropped_q;
  logic        send_we;
  logic [15:0] send_addr;
  logic [31:0] send_wdata;
  logic [31:0] ctrl_rdata;
  logic        done_seen;
  logic        ctrl_start;
  logic        ctrl_finish;

  core_state_t core_state;
  logic        send_seen;
  logic        done_q;
  logic        core_we;
  logic [15:0] core_addr;
  logic [31:0] core_wdata;
  logic [31:0] core_rdata;

  // controller half
  assign ctrl_start = reg_req & port_ready & ~send_q & ~ack_q & ~done_seen;
  assign ctrl_finish = send_q & done_seen;

  // A request dropped before its acknowledge, which only a reset of the controller does, is
  // finished without one, so a new request is never acknowledged by the old transfer.
  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      send_q <= 1'b0;
      ack_q <= 1'b0;
      dropped_q <= 1'b0;
    end else begin
      if (ctrl_start) begin
        send_q <= 1'b1;
      end else if (ctrl_finish) begin
        send_q <= 1'b0;
      end
      if (ctrl_start) begin
        dropped_q <= 1'b0;
      end else if (send_q && !reg_req) begin
        dropped_q <= 1'b1;
      end
      if (ctrl_finish) begin
        ack_q <= reg_req & ~dropped_q;
      end else if (!reg_req) begin
        ack_q <= 1'b0;
      end
    end
  end

  // request held while send_q is high, read data taken straight from the core register
  always_ff @(posedge ctrl_clk) begin
    if (ctrl_start) begin
      send_we <= reg_we;
      send_addr <= reg_addr;
      send_wdata <= reg_wdata;
    end
    if (ctrl_finish) begin
      ctrl_rdata <= core_rdata;
    end
  end

  cell_sync #(.WIDTH(1)) u_done_sync (
    .clk(ctrl_clk),
    .d  (done_q),
    .q  (done_seen)
  );

  assign reg_ack = ack_q & port_ack_open;
  assign reg_rdata = ctrl_rdata;

  // core half
  cell_sync #(.WIDTH(1)) u_send_sync (
    .clk(clk),
    .d  (send_q),
    .q  (send_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      done_q <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (send_seen) begin
            core_state <= CORE_HAND;
          end
        end
        CORE_HAND: begin
          if (hub_accept) begin
            if (core_we) begin
              core_state <= CORE_DONE;
              done_q <= 1'b1;
            end else begin
              core_state <= CORE_READ;
            end
          end
        end
        CORE_READ: begin
          if (hub_rvalid) begin
            core_state <= CORE_DONE;
            done_q <= 1'b1;
          end
        end
        default: begin
          if (!send_seen) begin
            core_state <= CORE_IDLE;
            done_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // capture registers fed straight from the controller half
  always_ff @(posedge clk) begin
    if (core_state == CORE_IDLE && send_seen) begin
      core_we <= send_we;
      core_addr <= send_addr;
      core_wdata <= send_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (core_state == CORE_HAND && hub_accept && core_we) begin
      core_rdata <= '0;
    end else if (core_state == CORE_READ && hub_rvalid) begin
      core_rdata <= hub_rdata;
    end
  end

  // nothing is handed over in the cycle the reset reaches this half
  assign hub_req = core_state == CORE_HAND && rst_n;
  assign hub_we = core_we;
  assign hub_addr = core_addr;
  assign hub_wdata = core_wdata;

endmodule
