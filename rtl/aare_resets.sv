module aare_resets (
  input  logic       clk,
  input  logic       ctrl_clk,
  input  logic       rst_n,
  input  logic       ctrl_rst_n,
  output logic       core_rst_n,
  output logic       cross_ctrl_rst_n,
  output logic       port_ready,
  output logic       port_ack_open,
  output logic [3:0] path_rst_n
);

  logic core_sync_core;
  logic core_sync_ctrl;
  logic ctrl_sync_ctrl;
  logic [1:0] core_pipe_core;
  logic [1:0] core_pipe_ctrl;
  logic [1:0] ctrl_pipe_ctrl;
  logic [3:0] path_rst_q;

  // the core reset into both domains, the port's reset into its own
  cell_reset_sync u_core_in_core (
    .clk        (clk),
    .rst_n_async(rst_n),
    .rst_n_sync (core_sync_core)
  );

  cell_reset_sync u_core_in_ctrl (
    .clk        (ctrl_clk),
    .rst_n_async(rst_n),
    .rst_n_sync (core_sync_ctrl)
  );

  cell_reset_sync u_ctrl_in_ctrl (
    .clk        (ctrl_clk),
    .rst_n_async(ctrl_rst_n),
    .rst_n_sync (ctrl_sync_ctrl)
  );

  // two plain flops after every synchronizer, so no logic sees an unaligned edge
  always_ff @(posedge clk) begin
    core_pipe_core <= {core_pipe_core[0], core_sync_core};
  end

  always_ff @(posedge ctrl_clk) begin
    core_pipe_ctrl <= {core_pipe_ctrl[0], core_sync_ctrl};
    ctrl_pipe_ctrl <= {ctrl_pipe_ctrl[0], ctrl_sync_ctrl};
  end

  assign core_rst_n = core_pipe_core[1];

  // Only the core reset clears the crossing, since it also clears the hub. ctrl_rst_n alone
  // leaves both halves running, so a request that the hub has taken is not handed over again.
  assign cross_ctrl_rst_n = core_pipe_ctrl[1];

  // The port takes a request once both resets have ended. reg_ack is held low from the moment
  // the port's own reset asserts, through its synchronizer's asynchronous clear. The core reset
  // reaches the port only through the two flops behind its synchronizer, so under rst_n alone
  // reg_ack changes at ctrl_clk edges only, while the controller runs on.
  assign port_ready = core_pipe_ctrl[1] & ctrl_pipe_ctrl[1];
  assign port_ack_open = port_ready & ctrl_sync_ctrl;

  // partition reset registers
  always_ff @(posedge clk) begin
    path_rst_q <= {4{core_pipe_core[1]}};
  end

  assign path_rst_n = path_rst_q;

endmodule
