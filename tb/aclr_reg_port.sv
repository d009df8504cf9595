`timescale 1ns/1ps

// four-phase register port controller on ctrl_clk with its protocol checks
interface aclr_reg_port (
  input logic ctrl_clk,
  input logic rst_n,
  input logic ctrl_rst_n
);

  logic        req = 1'b0;
  logic        we = 1'b0;
  logic [15:0] addr = 16'h0;
  logic [31:0] wdata = 32'h0;
  logic        ack;
  logic [31:0] rdata;

  int          errors = 0;
  int          transfers = 0;
  int          ack_rises = 0;
  int          timeout_cycles = 1000;
  bit          checking = 1'b1;
  logic [31:0] scramble = 32'h1234_5678;

  task automatic error(input string text);
    errors++;
    $display("error %0t: register port: %s", $realtime, text);
  endtask

  function automatic logic [31:0] next_scramble();
    scramble ^= scramble << 13;
    scramble ^= scramble >> 17;
    scramble ^= scramble << 5;
    return scramble;
  endfunction

  // the controller drives on the falling edge of ctrl_clk and samples there,
  // so the block sees stable inputs on its rising edge and no edge races.

  task automatic scramble_idle();
    logic [31:0] bits;
    bits = next_scramble();
    we = bits[0];
    addr = bits[31:16];
    wdata = next_scramble();
  endtask

  task automatic wait_ack(input logic level, output bit timed_out);
    int waited;
    waited = 0;
    timed_out = 1'b0;
    while (ack !== level) begin
      @(negedge ctrl_clk);
      waited++;
      if (waited >= timeout_cycles) begin
        timed_out = 1'b1;
        return;
      end
    end
  endtask

  task automatic raise(input logic write, input logic [15:0] address, input logic [31:0] data);
    we = write;
    addr = address;
    wdata = data;
    req = 1'b1;
  endtask

  task automatic drop();
    req = 1'b0;
    scramble_idle();
  endtask

  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] result);
    bit timed_out;
    @(negedge ctrl_clk);
    wait_ack(1'b0, timed_out);
    if (timed_out) begin
      error($sformatf("reg_ack stuck high before access to 0x%04h", address));
      result = 32'hDEAD_DEAD;
      return;
    end
    raise(write, address, data);
    @(negedge ctrl_clk);
    wait_ack(1'b1, timed_out);
    if (timed_out) begin
      error($sformatf("no reg_ack for %s 0x%04h", write ? "write" : "read", address));
      drop();
      result = 32'hDEAD_DEAD;
      return;
    end
    result = rdata;
    if (checking && write && rdata !== 32'h0)
      error($sformatf("reg_rdata %h on the acknowledge of a write to 0x%04h", rdata, address));
    drop();
    @(negedge ctrl_clk);
    wait_ack(1'b0, timed_out);
    if (timed_out)
      error($sformatf("reg_ack did not fall after access to 0x%04h", address));
    transfers++;
  endtask

  // completes a request raised with raise()
  task automatic finish(output logic [31:0] result);
    bit timed_out;
    @(negedge ctrl_clk);
    wait_ack(1'b1, timed_out);
    if (timed_out) begin
      error($sformatf("no reg_ack for %s 0x%04h", we ? "write" : "read", addr));
      drop();
      result = 32'hDEAD_DEAD;
      return;
    end
    result = rdata;
    drop();
    @(negedge ctrl_clk);
    wait_ack(1'b0, timed_out);
    if (timed_out)
      error("reg_ack did not fall");
    transfers++;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    transfer(1'b1, address, data, unused);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    transfer(1'b0, address, 32'h0, data);
  endtask

  // protocol checks
  logic        seen_req = 1'b0;
  logic        seen_we = 1'b0;
  logic [15:0] seen_addr = 16'h0;
  logic [31:0] seen_wdata = 32'h0;
  logic        last_ack = 1'b0;
  logic [31:0] last_rdata = 32'h0;
  int          reset_edges = 0;
  int          since_reset = 0;
  bit          reset_hit = 1'b0;

  always @(negedge rst_n or negedge ctrl_rst_n)
    reset_hit = 1'b1;

  // inputs are sampled where the block samples them
  always @(posedge ctrl_clk) begin
    if (checking && seen_req && req && ack !== 1'b1) begin
      if (we !== seen_we || addr !== seen_addr || (we && wdata !== seen_wdata))
        error("controller changed a request before reg_ack");
    end
    seen_req = req;
    seen_we = we;
    seen_addr = addr;
    seen_wdata = wdata;
  end

  // rising edges of ctrl_clk at which reg_ack was high while ctrl_rst_n was low, from the third
  // edge of rst_n alone on, or at the first edge after both rose. It is sampled as a controller
  // clocked on that edge takes it. core_edges counts the rising edges since rst_n fell, this one
  // included: under rst_n alone reg_ack may stay high up to the second, for a transfer that the
  // hub took before its reset.
  int          ack_in_reset = 0;
  int          core_edges = 0;
  bit          reset_at_edge = 1'b0;

  always @(posedge ctrl_clk) begin
    core_edges = rst_n ? 0 : core_edges + 1;
    if ((!ctrl_rst_n || core_edges >= 3 || (rst_n && reset_at_edge)) && ack !== 1'b0)
      ack_in_reset++;
    reset_at_edge = !rst_n || !ctrl_rst_n;
  end

  // The port's outputs change only at ctrl_clk rising edges while the controller runs, so while
  // ctrl_rst_n is high, under rst_n alone too: only the port's own reset clears reg_ack between
  // edges. A change is taken as at the edge up to edge_window after it.
  realtime     last_rise = 0.0;
  realtime     edge_window = 0.5;

  always @(posedge ctrl_clk)
    last_rise = $realtime;

  always @(ack or rdata) begin
    if (checking && ctrl_rst_n === 1'b1 && $realtime > 0.0 && $realtime - last_rise > edge_window)
      error($sformatf("reg_ack %b or reg_rdata changed %0.3f ns after a ctrl_clk rising edge, with ctrl_rst_n high",
                      ack, $realtime - last_rise));
  end

  // reg_ack is held low from the moment ctrl_rst_n asserts, and from the second rising edge of
  // rst_n alone
  always @(negedge ctrl_clk) begin
    if (!rst_n || !ctrl_rst_n || reset_hit) begin
      since_reset = 0;
      reset_edges = (!rst_n || !ctrl_rst_n) ? reset_edges + 1 : 0;
    end else begin
      reset_edges = 0;
      if (since_reset < 1000)
        since_reset++;
    end
    reset_hit = 1'b0;

    if (checking) begin
      if (((!ctrl_rst_n && reset_edges >= 1) || core_edges >= 2) && ack !== 1'b0)
        error("reg_ack not low during reset");
      if (reset_edges == 0 && since_reset > 0 && ack !== 1'b0 && ack !== 1'b1)
        error("reg_ack unknown");
      if (reset_edges == 0 && ack === 1'b1 && last_ack !== 1'b1) begin
        ack_rises++;
        if (!seen_req)
          error("reg_ack rose without reg_req");
      end
      if (reset_edges == 0 && since_reset > 0 && ack === 1'b0 && last_ack === 1'b1 && seen_req)
        error("reg_ack fell while reg_req was high");
      if (reset_edges == 0 && since_reset > 1 && ack === 1'b1 && last_ack === 1'b1 && !seen_we &&
          rdata !== last_rdata)
        error("reg_rdata changed while reg_ack was high");
    end
    last_ack = ack;
    last_rdata = rdata;
  end

endinterface
