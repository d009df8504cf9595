module mem_rf_128x64 (
  input  logic        clk,
  input  logic        re,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        bist_in_range;
  logic        macro_re;
  logic [6:0]  macro_raddr;
  logic        macro_we;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;
  logic        read_done;
  logic [63:0] rdata_q;
  logic [1:0]  covered;
  logic        mismatch;
  logic        fail_q;

  // bist multiplexer, addresses past the depth do nothing
  assign bist_in_range = ~bist_addr[7];
  assign macro_re = bist_sel ? bist_ce & ~bist_we & bist_in_range : re;
  assign macro_we = bist_sel ? bist_ce & bist_we & bist_in_range : we;
  assign macro_raddr = bist_sel ? bist_addr[6:0] : raddr;
  assign macro_waddr = bist_sel ? bist_addr[6:0] : waddr;
  assign macro_wdata = bist_sel ? {64{bist_data}} : wdata;

  fakeregfile_128x64 u_macro (
    .rdata_out(macro_rdata),
    .raddr_in (macro_raddr),
    .ren_in   (macro_re),
    .rclk     (clk),
    .waddr_in (macro_waddr),
    .wen_in   (macro_we),
    .wdata_in (macro_wdata),
    .wmask_in ({64{1'b1}}),
    .wclk     (clk)
  );

  // output register beside the macro
  always_ff @(posedge clk) begin
    read_done <= macro_re;
    if (read_done) begin
      rdata_q <= macro_rdata;
    end
  end

  assign rdata = rdata_q;

  // bist comparator, only for addresses this macro holds
  always_ff @(posedge clk) begin
    covered <= {covered[0], bist_in_range};
  end

  assign mismatch = |(rdata_q ^ {64{bist_expect}});

  always_ff @(posedge clk) begin
    if (bist_clear) begin
      fail_q <= 1'b0;
    end else if (bist_check & covered[1] & mismatch) begin
      fail_q <= 1'b1;
    end
  end

  assign bist_fail = fail_q;

endmodule
