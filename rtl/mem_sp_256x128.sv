module mem_sp_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic         bist_fail
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic [127:0] macro_rdata;
  logic         read_done;
  logic [127:0] rdata_q;
  logic         mismatch;
  logic         fail_q;

  // bist multiplexer
  assign macro_ce = bist_sel ? bist_ce : ce;
  assign macro_we = bist_sel ? bist_we : we;
  assign macro_addr = bist_sel ? bist_addr : addr;
  assign macro_wdata = bist_sel ? {128{bist_data}} : wdata;

  fakeram_256x128 u_macro (
    .rd_out (macro_rdata),
    .addr_in(macro_addr),
    .we_in  (macro_we),
    .wd_in  (macro_wdata),
    .clk    (clk),
    .ce_in  (macro_ce)
  );

  // output register beside the macro
  always_ff @(posedge clk) begin
    read_done <= macro_ce & ~macro_we;
    if (read_done) begin
      rdata_q <= macro_rdata;
    end
  end

  assign rdata = rdata_q;

  // bist comparator
  assign mismatch = |(rdata_q ^ {128{bist_expect}});

  always_ff @(posedge clk) begin
    if (bist_clear) begin
      fail_q <= 1'b0;
    end else if (bist_check & mismatch) begin
      fail_q <= 1'b1;
    end
  end

  assign bist_fail = fail_q;

endmodule
