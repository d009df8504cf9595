module path_fft_butterfly #(
  parameter int DELAY = 256,
  parameter bit MINUS_J = 1'b0
) (
  input  logic        clk,
  input  logic        clear,
  input  logic        next_mark,
  input  logic        mark_in,
  input  logic [63:0] x,
  input  logic [63:0] delayed,
  output logic [8:0]  next_position,
  output logic [8:0]  position,
  output logic [63:0] feedback,
  output logic        next_mark_out,
  output logic        mark_out,
  output logic [63:0] y
);

  localparam int SPAN_BIT = $clog2(DELAY);

  logic        armed;
  logic [1:0]  second_y;
  logic [1:0]  second_feedback;
  logic [1:0]  swap_re;
  logic [1:0]  swap_im;
  logic [63:0] sum;
  logic [63:0] difference;

  // frame position of x, restarted by the mark; next_mark is mark_in a cycle
  // ahead, so the position and the selects below come straight from registers
  assign next_position = (clear | next_mark) ? 9'd0 : position + 9'd1;

  always_ff @(posedge clk) begin
    position <= next_position;
  end

  // the mark leaves with position 0 at y, DELAY + 1 cycles after it came
  assign next_mark_out = armed & (position == 9'(DELAY));

  always_ff @(posedge clk) begin
    if (clear) begin
      armed <= 1'b0;
      mark_out <= 1'b0;
    end else begin
      armed <= mark_in | (armed & (position != 9'(DELAY)));
      mark_out <= next_mark_out;
    end
  end

  // selects, a copy for each group of loads; the last quarter of the block
  // enters as mj(x)
  for (genvar lane = 0; lane < 2; lane++) begin : g_select
    always_ff @(posedge clk) begin
      second_y[lane] <= next_position[SPAN_BIT];
      second_feedback[lane] <= next_position[SPAN_BIT];
    end

    if (MINUS_J) begin : g_minus_j
      always_ff @(posedge clk) begin
        swap_re[lane] <= next_position[SPAN_BIT + 1] & next_position[SPAN_BIT];
        swap_im[lane] <= next_position[SPAN_BIT + 1] & next_position[SPAN_BIT];
      end
    end else begin : g_plain
      assign swap_re[lane] = 1'b0;
      assign swap_im[lane] = 1'b0;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic signed [15:0] a_re;
    logic signed [15:0] a_im;
    logic signed [15:0] x_re;
    logic signed [15:0] x_im;
    logic signed [15:0] b_re;
    logic signed [15:0] b_im_part;
    logic               difference_carry;
    logic signed [17:0] sum_re;
    logic signed [17:0] sum_im;
    logic signed [17:0] difference_re;
    logic signed [17:0] difference_im;

    assign a_re = delayed[32 * lane +: 16];
    assign a_im = delayed[32 * lane + 16 +: 16];
    assign x_re = x[32 * lane +: 16];
    assign x_im = x[32 * lane + 16 +: 16];

    // mj(x).im is -x.re, taken as ~x.re with the 1 as the adders' carry in
    assign b_re = swap_re[lane] ? x_im : x_re;
    assign b_im_part = swap_im[lane] ? ~x_re : x_im;
    assign difference_carry = ~swap_im[lane];

    assign sum_re = 18'(a_re) + 18'(b_re);
    assign sum_im = 18'(a_im) + 18'(b_im_part) + 18'(swap_im[lane]);
    assign difference_re = 18'(a_re) - 18'(b_re);
    assign difference_im = 18'(a_im) + ~18'(b_im_part) + 18'(difference_carry);

    // half, back to 16 bits
    assign sum[32 * lane +: 32] = {16'(sum_im >>> 1), 16'(sum_re >>> 1)};
    assign difference[32 * lane +: 32] = {16'(difference_im >>> 1), 16'(difference_re >>> 1)};

    assign feedback[32 * lane +: 32] = second_feedback[lane] ? difference[32 * lane +: 32] : x[32 * lane +: 32];

    always_ff @(posedge clk) begin
      y[32 * lane +: 32] <= second_y[lane] ? sum[32 * lane +: 32] : delayed[32 * lane +: 32];
    end
  end

endmodule
