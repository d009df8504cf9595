module path_chacc_product (
  input  logic        clk,
  input  logic [31:0] power,
  input  logic [33:0] power_triple,
  input  logic [7:0]  times_one,
  input  logic [7:0]  times_two,
  input  logic [7:0]  times_three,
  output logic [47:0] sum,
  output logic [47:6] carry
);

  logic [47:0] row [8];
  logic [47:0] level1 [6];
  logic [47:0] level2 [4];
  logic [47:0] level3 [3];
  logic [47:0] level4 [2];

  function automatic logic [95:0] compress(input logic [47:0] a, input logic [47:0] b, input logic [47:0] c);
    compress = {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // one row for each base-4 digit of the weight: 0, P, 2P or 3P
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      row[i] = '0;
      row[i][2*i +: 34] = ({2'b00, power} & {34{times_one[i]}})
                        | ({1'b0, power, 1'b0} & {34{times_two[i]}})
                        | (power_triple & {34{times_three[i]}});
    end
  end

  // carry-save tree, 8 rows to 2; every row is positive, so sum + carry is the product.
  // no carry reaches the six lowest bits, which are left out
  always_comb begin
    {level1[1], level1[0]} = compress(row[0], row[1], row[2]);
    {level1[3], level1[2]} = compress(row[3], row[4], row[5]);
    level1[4] = row[6];
    level1[5] = row[7];
    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
  end

  always_ff @(posedge clk) begin
    sum <= level4[0];
    carry <= level4[1][47:6];
  end

endmodule
