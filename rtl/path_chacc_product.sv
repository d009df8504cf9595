module path_chacc_product (
  input  logic        clk,
  input  logic [31:0] power,
  input  logic [33:0] power_triple,
  input  logic [5:0]  negative,
  input  logic [5:0]  times_one,
  input  logic [5:0]  times_two,
  input  logic [5:0]  times_three,
  input  logic [5:0]  times_four,
  output logic [32:0] term
);

  // radix-8 digits of the weight select 0, P, 2P, 3P or 4P; a negative row is inverted and
  // its +1 goes into a free low bit of the next row. the sign extensions of rows 0 to 4
  // are folded into one constant, which stands in the free upper bits of row 0
  localparam logic [13:0] EXTENSION = 14'(16384 - 4681);

  logic [33:0] magnitude [6];
  logic [47:0] row [6];
  logic [47:0] level1 [4];
  logic [47:0] level2 [3];
  logic [47:0] level3 [2];
  logic [47:0] sum;
  logic [47:0] carry;

  // partial products
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      magnitude[i] = ({2'b00, power} & {34{times_one[i]}})
                   | ({1'b0, power, 1'b0} & {34{times_two[i]}})
                   | (power_triple & {34{times_three[i]}})
                   | ({power, 2'b00} & {34{times_four[i]}});
      row[i] = '0;
      row[i][3*i +: 34] = magnitude[i] ^ {34{negative[i]}};
    end
    row[0][47:34] = EXTENSION + 14'(!negative[0]);
    for (int i = 1; i < 5; i++) begin
      row[i][3*i+34] = !negative[i];
    end
    for (int i = 1; i < 6; i++) begin
      row[i][3*i-3] = negative[i-1];
    end
  end

  // carry-save tree, 6 rows to 2
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      level1[2*i] = row[3*i] ^ row[3*i+1] ^ row[3*i+2];
      level1[2*i+1] = ((row[3*i] & row[3*i+1]) | (row[3*i] & row[3*i+2]) | (row[3*i+1] & row[3*i+2])) << 1;
    end
    level2[0] = level1[0] ^ level1[1] ^ level1[2];
    level2[1] = ((level1[0] & level1[1]) | (level1[0] & level1[2]) | (level1[1] & level1[2])) << 1;
    level2[2] = level1[3];
    level3[0] = level2[0] ^ level2[1] ^ level2[2];
    level3[1] = ((level2[0] & level2[1]) | (level2[0] & level2[2]) | (level2[1] & level2[2])) << 1;
  end

  always_ff @(posedge clk) begin
    sum <= level3[0];
    carry <= level3[1];
  end

  // the two halves wrap modulo 2^48, so the product is only known after the full sum
  always_ff @(posedge clk) begin
    term <= 33'((sum + carry) >> 15);
  end

endmodule
