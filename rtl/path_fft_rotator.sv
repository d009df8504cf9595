module path_fft_rotator (
  input  logic        clk,
  input  logic [31:0] next_twiddle,
  input  logic [31:0] x,
  output logic [31:0] y
);

  logic [31:0]        twiddle;
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic signed [15:0] cr;
  logic signed [15:0] ci;
  logic signed [23:0] re_cr_high;
  logic signed [24:0] re_cr_low;
  logic signed [23:0] im_ci_high;
  logic signed [24:0] im_ci_low;
  logic signed [23:0] re_ci_high;
  logic signed [24:0] re_ci_low;
  logic signed [23:0] im_cr_high;
  logic signed [24:0] im_cr_low;
  logic signed [31:0] product_re;
  logic signed [31:0] product_im;
  logic signed [17:0] scaled_re;
  logic signed [17:0] scaled_im;

  assign x_re = x[15:0];
  assign x_im = x[31:16];
  assign cr = twiddle[15:0];
  assign ci = twiddle[31:16];

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value[17:15] == {3{value[17]}}) begin
      return value[15:0];
    end
    return {value[17], {15{~value[17]}}};
  endfunction

  // twiddle of x, one register per lane to keep its fan-out low
  always_ff @(posedge clk) begin
    twiddle <= next_twiddle;
  end

  // partial products, twiddle split at bit 8
  always_ff @(posedge clk) begin
    re_cr_high <= x_re * $signed(cr[15:8]);
    re_cr_low <= x_re * $signed({1'b0, cr[7:0]});
    im_ci_high <= x_im * $signed(ci[15:8]);
    im_ci_low <= x_im * $signed({1'b0, ci[7:0]});
    re_ci_high <= x_re * $signed(ci[15:8]);
    re_ci_low <= x_re * $signed({1'b0, ci[7:0]});
    im_cr_high <= x_im * $signed(cr[15:8]);
    im_cr_low <= x_im * $signed({1'b0, cr[7:0]});
  end

  // sums, floored by the shift
  assign product_re = (32'(re_cr_high) <<< 8) + 32'(re_cr_low) - (32'(im_ci_high) <<< 8) - 32'(im_ci_low);
  assign product_im = (32'(re_ci_high) <<< 8) + 32'(re_ci_low) + (32'(im_cr_high) <<< 8) + 32'(im_cr_low);

  always_ff @(posedge clk) begin
    scaled_re <= 18'(product_re >>> 14);
    scaled_im <= 18'(product_im >>> 14);
  end

  always_ff @(posedge clk) begin
    y <= {saturate(scaled_im), saturate(scaled_re)};
  end

endmodule
