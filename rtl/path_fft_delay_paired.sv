module path_fft_delay_paired #(
  parameter int DELAY = 256
) (
  input  logic        clk,
  input  logic [8:0]  next_position,
  input  logic [31:0] feedback,
  output logic [31:0] delayed,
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

  localparam int ADDRESS_BITS = $clog2(DELAY) - 1;

  logic [8:0]              position;
  logic [31:0]             newer;
  logic [31:0]             older;
  logic                    access;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [63:0]             read_word;

  // a copy of the butterfly's position beside the memory
  always_ff @(posedge clk) begin
    position <= next_position;
  end

  always_ff @(posedge clk) begin
    newer <= feedback;
    older <= newer;
  end

  // word m holds positions 2m and 2m + 1. Both ports run at even positions:
  // the write takes the pair just completed, and the read fetches the pair
  // due two cycles later, which the read latency of two cycles delivers.
  assign access = ~position[0];
  assign write_address = ADDRESS_BITS'(position[8:1] - 8'd1);
  assign read_address = ADDRESS_BITS'(position[8:1] + 8'd1);

  if (DELAY == 256) begin : g_words_128
    mem_rf_128x64 u_memory (
      .clk        (clk),
      .re         (access),
      .raddr      (read_address),
      .rdata      (read_word),
      .we         (access),
      .waddr      (write_address),
      .wdata      ({newer, older}),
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
  end else begin : g_words_64
    mem_rf_64x64 u_memory (
      .clk        (clk),
      .re         (access),
      .raddr      (read_address),
      .rdata      (read_word),
      .we         (access),
      .waddr      (write_address),
      .wdata      ({newer, older}),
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
  end

  assign delayed = position[0] ? read_word[63:32] : read_word[31:0];

endmodule
