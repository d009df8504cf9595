module path_fft_rotator (
  input  logic        clk,
  input  logic [1:0]  next_quadrant,
  input  logic [68:0] twiddle,
  input  logic [31:0] x,
  output logic [31:0] y
);

  // The twiddle is (-j)^quadrant times the first-quadrant twiddle (cr, ci)
  // whose Booth codes arrive with x. With b = x (-j)^quadrant:
  //   re = cr (b.re + b.im) - b.im (cr + ci)
  //   im = cr (b.re + b.im) + b.re (ci - cr)
  // b.re and b.im are x.re and x.im, swapped for odd quadrants; their signs
  // go into the codes, so no operand is negated.

  logic [1:0]         quadrant;
  logic               swap;
  logic               subtract;
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic [15:0]        plain_re;
  logic [15:0]        plain_im;
  logic [16:0]        pair;
  logic [22:0]        pair_code;
  logic [22:0]        re_code;
  logic [22:0]        im_code;
  logic [31:0]        pair_sum;
  logic [31:0]        pair_carry;
  logic [31:0]        re_sum;
  logic [31:0]        re_carry;
  logic [31:0]        im_sum;
  logic [31:0]        im_carry;
  logic signed [31:0] product_re;
  logic signed [31:0] product_im;
  logic signed [17:0] scaled_re;
  logic signed [17:0] scaled_im;

  assign x_re = x[15:0];
  assign x_im = x[31:16];

  // the sign bit of every digit, the top one at bit 22
  function automatic logic [22:0] negated(input logic [22:0] code, input logic flip);
    logic [22:0] result;
    result = code;
    for (int k = 0; k < 7; k++) begin
      result[3 * k + 2] = code[3 * k + 2] ^ flip;
    end
    result[22] = code[22] ^ flip;
    return result;
  endfunction

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value[17:15] == {3{value[17]}}) begin
      return value[15:0];
    end
    return {value[17], {15{~value[17]}}};
  endfunction

  // quadrant of x, a copy for each group of loads
  always_ff @(posedge clk) begin
    quadrant <= next_quadrant;
    swap <= next_quadrant[0];
    subtract <= next_quadrant[0];
  end

  // operands and codes, one register per multiplier
  always_ff @(posedge clk) begin
    plain_re <= swap ? x_im : x_re;
    plain_im <= swap ? x_re : x_im;
    pair <= subtract ? 17'(x_im) - 17'(x_re) : 17'(x_re) + 17'(x_im);
    pair_code <= negated(twiddle[22:0], quadrant[1]);
    im_code <= negated(twiddle[45:23], quadrant[1]);
    re_code <= negated(twiddle[68:46], ~(quadrant[1] ^ quadrant[0]));
  end

  // products in carry-save form
  path_fft_product #(
    .WIDTH(17)
  ) u_pair (
    .clk         (clk),
    .multiplicand(pair),
    .code        (pair_code),
    .sum         (pair_sum),
    .carry       (pair_carry)
  );

  path_fft_product #(
    .WIDTH(16)
  ) u_re (
    .clk         (clk),
    .multiplicand(plain_im),
    .code        (re_code),
    .sum         (re_sum),
    .carry       (re_carry)
  );

  path_fft_product #(
    .WIDTH(16)
  ) u_im (
    .clk         (clk),
    .multiplicand(plain_re),
    .code        (im_code),
    .sum         (im_sum),
    .carry       (im_carry)
  );

  // sums, floored by the shift
  assign product_re = pair_sum + pair_carry + re_sum + re_carry;
  assign product_im = pair_sum + pair_carry + im_sum + im_carry;

  always_ff @(posedge clk) begin
    scaled_re <= 18'(product_re >>> 14);
    scaled_im <= 18'(product_im >>> 14);
  end

  always_ff @(posedge clk) begin
    y <= {saturate(scaled_im), saturate(scaled_re)};
  end

endmodule
