module aare_log (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         checking,
  input  logic         write,
  input  logic [8:0]   write_entry,
  input  logic [127:0] write_data,

  input  logic         acc_req,
  input  logic [10:0]  acc_index,
  output logic         acc_done,
  output logic [31:0]  acc_rdata,

  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic [1:0]   bist_fail
);

  logic              gclk;
  logic              gate_en;
  logic [2:0]        read_pipe;
  logic              read_bank;
  logic [1:0]        read_word;
  logic [7:0]        read_addr;
  logic              done_q;
  logic [31:0]       rdata_q;
  logic [1:0]        macro_ce;
  logic              macro_we;
  logic [7:0]        macro_addr;
  logic [1:0][127:0] rdata;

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
    end else begin
      gate_en <= checking | acc_req | (|read_pipe) | bist_sel | bist_sel_q;
    end
  end

  cell_clock_gate u_gate (
    .clk    (clk),
    .en     (gate_en),
    .test_en(scan_en),
    .gclk   (gclk)
  );

  // register read: entry i in macro i[8] at address i[7:0]
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pipe <= '0;
      done_q <= 1'b0;
    end else begin
      read_pipe <= {read_pipe[1:0], acc_req};
      done_q <= read_pipe[2];
    end
  end

  always_ff @(posedge clk) begin
    if (acc_req) begin
      read_bank <= acc_index[10];
      read_addr <= acc_index[9:2];
      read_word <= acc_index[1:0];
    end
    if (read_pipe[2]) begin
      rdata_q <= rdata[read_bank][32*read_word +: 32];
    end
  end

  assign acc_done = done_q;
  assign acc_rdata = rdata_q;

  // entries arrive whole from the check, so no read is needed for a write
  always_comb begin
    if (write) begin
      macro_ce = write_entry[8] ? 2'b10 : 2'b01;
      macro_we = 1'b1;
      macro_addr = write_entry[7:0];
    end else begin
      macro_ce = read_pipe[0] ? (read_bank ? 2'b10 : 2'b01) : 2'b00;
      macro_we = 1'b0;
      macro_addr = read_addr;
    end
  end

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
    mem_sp_256x128 u_log (
      .clk        (gclk),
      .ce         (macro_ce[bank]),
      .we         (macro_we),
      .addr       (macro_addr),
      .wdata      (write_data),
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
