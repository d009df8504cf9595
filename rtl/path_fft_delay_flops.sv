module path_fft_delay_flops #(
  parameter int DELAY = 32
) (
  input  logic        clk,
  input  logic [63:0] feedback,
  output logic [63:0] delayed
);

  logic [63:0] line [DELAY];

  // each flop takes the complement of the one before, so the chain of
  // inverting-output flops needs no inverters between them
  always_ff @(posedge clk) begin
    line[0] <= ~feedback;
    for (int i = 1; i < DELAY; i++) begin
      line[i] <= ~line[i - 1];
    end
  end

  if (DELAY % 2 == 0) begin : g_even
    assign delayed = line[DELAY - 1];
  end else begin : g_odd
    assign delayed = ~line[DELAY - 1];
  end

endmodule
