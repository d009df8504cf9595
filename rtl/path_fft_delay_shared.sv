module path_fft_delay_shared (
  input  logic        clk,
  input  logic [5:0]  next_position,
  input  logic [63:0] feedback,
  output logic [63:0] delayed,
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

  logic [5:0]  position;
  logic [63:0] newer;
  logic [5:0]  write_address;
  logic [5:0]  read_address;

  // a copy of the butterfly's position beside the memory
  always_ff @(posedge clk) begin
    position <= next_position;
  end

  always_ff @(posedge clk) begin
    newer <= feedback;
  end

  // address is the position modulo 64; the read runs three ahead of the write
  assign write_address = position - 6'd1;
  assign read_address = position + 6'd2;

  mem_rf_64x64 u_memory (
    .clk        (clk),
    .re         (1'b1),
    .raddr      (read_address),
    .rdata      (delayed),
    .we         (1'b1),
    .waddr      (write_address),
    .wdata      (newer),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_expect(bist_expect),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail)
  );

endmodule
