module path_fft_rotator_eighth (
  input  logic        clk,
  input  logic [2:0]  next_position,
  input  logic [31:0] x,
  output logic [31:0] y
);

  // W(8, e) is 1, -j, (11585, -11585) or (-11585, -11585) in Q2.14, and
  // 11585 is 11 x 1024 + 321
  localparam logic signed [17:0] DIAGONAL_HIGH = 18'sd11;
  localparam logic signed [17:0] DIAGONAL_LOW = 18'sd321;

  logic               minus_j;
  logic               first_diagonal;
  logic               third_diagonal;
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic signed [17:0] plus;
  logic signed [17:0] minus;
  logic signed [17:0] operand_re;
  logic signed [17:0] operand_im;
  logic               scale;
  logic signed [21:0] high_re;
  logic signed [21:0] high_im;
  logic signed [31:0] product_re;
  logic signed [31:0] product_im;
  logic signed [17:0] straight_re;
  logic signed [17:0] straight_im;
  logic               scaled_select;
  logic signed [17:0] scaled_re;
  logic signed [17:0] scaled_im;

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value[17:15] == {3{value[17]}}) begin
      return value[15:0];
    end
    return {value[17], {15{~value[17]}}};
  endfunction

  // twiddle of x: position 3 takes W(8, 2), 5 takes W(8, 1), 7 takes W(8, 3)
  always_ff @(posedge clk) begin
    minus_j <= next_position == 3'd3;
    first_diagonal <= next_position == 3'd5;
    third_diagonal <= next_position == 3'd7;
  end

  assign x_re = x[15:0];
  assign x_im = x[31:16];
  assign plus = 18'(x_re) + 18'(x_im);
  assign minus = 18'(x_im) - 18'(x_re);

  // operands of one constant factor
  always_ff @(posedge clk) begin
    if (minus_j) begin
      operand_re <= 18'(x_im);
      operand_im <= -18'(x_re);
    end else if (first_diagonal) begin
      operand_re <= plus;
      operand_im <= minus;
    end else if (third_diagonal) begin
      operand_re <= minus;
      operand_im <= -plus;
    end else begin
      operand_re <= 18'(x_re);
      operand_im <= 18'(x_im);
    end
    scale <= first_diagonal | third_diagonal;
  end

  // products on the diagonal, the high part a cycle ahead of the rest
  always_ff @(posedge clk) begin
    high_re <= 22'(operand_re) * 22'(DIAGONAL_HIGH);
    high_im <= 22'(operand_im) * 22'(DIAGONAL_HIGH);
    straight_re <= operand_re;
    straight_im <= operand_im;
    scaled_select <= scale;
  end

  assign product_re = (32'(high_re) <<< 10) + 32'(straight_re) * 32'(DIAGONAL_LOW);
  assign product_im = (32'(high_im) <<< 10) + 32'(straight_im) * 32'(DIAGONAL_LOW);

  always_ff @(posedge clk) begin
    scaled_re <= scaled_select ? 18'(product_re >>> 14) : straight_re;
    scaled_im <= scaled_select ? 18'(product_im >>> 14) : straight_im;
  end

  always_ff @(posedge clk) begin
    y <= {saturate(scaled_im), saturate(scaled_re)};
  end

endmodule
