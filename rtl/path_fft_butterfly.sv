module path_fft_butterfly #(
  parameter int DELAY = 256,
  parameter bit MINUS_J = 1'b0
) (
  input  logic        clk,
  input  logic        clear,
  input  logic        mark_in,
  input  logic [63:0] x,
  input  logic [63:0] delayed,
  output logic [8:0]  position,
  output logic [63:0] feedback,
  output logic        mark_out,
  output logic [63:0] y
);

  localparam int SPAN_BIT = $clog2(DELAY);

  logic [8:0]  count;
  logic        armed;
  logic        at_output;
  logic        second;
  logic        swap;
  logic [63:0] sum;
  logic [63:0] difference;

  // frame position of x, restarted by the mark
  assign position = mark_in ? 9'd0 : count;
  assign second = position[SPAN_BIT];

  // the count runs from its own register, away from the load on position
  always_ff @(posedge clk) begin
    if (clear) begin
      count <= 9'd0;
    end else if (mark_in) begin
      count <= 9'd1;
    end else begin
      count <= count + 9'd1;
    end
  end

  // the mark leaves with position 0 at y, DELAY + 1 cycles after it came
  assign at_output = ~mark_in & (count == 9'(DELAY));

  always_ff @(posedge clk) begin
    if (clear) begin
      armed <= 1'b0;
      mark_out <= 1'b0;
    end else begin
      armed <= mark_in | (armed & ~at_output);
      mark_out <= armed & at_output;
    end
  end

  // last quarter of the block enters as mj(x)
  if (MINUS_J) begin : g_minus_j
    assign swap = position[SPAN_BIT + 1] & position[SPAN_BIT];
  end else begin : g_plain
    assign swap = 1'b0;
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic signed [15:0] a_re;
    logic signed [15:0] a_im;
    logic signed [15:0] x_re;
    logic signed [15:0] x_im;
    logic signed [16:0] b_re;
    logic signed [16:0] b_im;
    logic signed [17:0] sum_re;
    logic signed [17:0] sum_im;
    logic signed [17:0] difference_re;
    logic signed [17:0] difference_im;

    assign a_re = delayed[32 * lane +: 16];
    assign a_im = delayed[32 * lane + 16 +: 16];
    assign x_re = x[32 * lane +: 16];
    assign x_im = x[32 * lane + 16 +: 16];

    assign b_re = swap ? 17'(x_im) : 17'(x_re);
    assign b_im = swap ? -17'(x_re) : 17'(x_im);

    assign sum_re = 18'(a_re) + 18'(b_re);
    assign sum_im = 18'(a_im) + 18'(b_im);
    assign difference_re = 18'(a_re) - 18'(b_re);
    assign difference_im = 18'(a_im) - 18'(b_im);

    // half, back to 16 bits
    assign sum[32 * lane +: 32] = {16'(sum_im >>> 1), 16'(sum_re >>> 1)};
    assign difference[32 * lane +: 32] = {16'(difference_im >>> 1), 16'(difference_re >>> 1)};
  end

  assign feedback = second ? difference : x;

  always_ff @(posedge clk) begin
    y <= second ? sum : delayed;
  end

endmodule
