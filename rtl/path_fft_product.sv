module path_fft_product #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] multiplicand,
  input  logic [22:0]      code,
  output logic [31:0]      sum,
  output logic [31:0]      carry
);

  // a row holds a digit times the multiplicand, up to 2 x -2^(WIDTH-1) negated
  localparam int ROW = WIDTH + 2;
  localparam logic [31:0] DIGIT_WEIGHTS = 32'd21845;
  localparam logic [31:0] SIGN_OFFSET = -(DIGIT_WEIGHTS << (ROW - 1));

  logic [31:0] rows [9];
  logic [31:0] level_sum [7];
  logic [31:0] level_carry [7];
  logic        unused;
  logic [7:0]  negative;

  // Booth rows; the sign bit is inverted so that one constant stands for
  // every sign extension, and each negation's +1 fills a gap in the next row.
  // The top digit is never 2 or -2, so its code has no bit for them.
  for (genvar k = 0; k < 8; k++) begin : g_row
    logic [2:0]     digit;
    logic [ROW-1:0] single;
    logic [ROW-1:0] double;
    logic [ROW-1:0] chosen;
    logic [ROW-1:0] row;

    if (k < 7) begin : g_full
      assign digit = code[3 * k +: 3];
    end else begin : g_top
      assign digit = {code[22], 1'b0, code[21]};
    end

    assign negative[k] = digit[2];
    assign single = ROW'($signed(multiplicand));
    assign double = {single[ROW-2:0], 1'b0};
    assign chosen = ({ROW{digit[0]}} & single) | ({ROW{digit[1]}} & double);
    assign row = chosen ^ {ROW{digit[2]}};

    if (k == 0) begin : g_first
      assign rows[k] = 32'({~row[ROW-1], row[ROW-2:0]});
    end else begin : g_next
      assign rows[k] = 32'({~row[ROW-1], row[ROW-2:0], 1'b0, negative[k - 1]}) << (2 * k - 2);
    end
  end

  assign rows[8] = SIGN_OFFSET | (32'(negative[7]) << 14);

  // nine rows to two in four levels
  path_fft_compress u_level_1a (
    .a    (rows[0]),
    .b    (rows[1]),
    .c    (rows[2]),
    .sum  (level_sum[0]),
    .carry(level_carry[0])
  );

  path_fft_compress u_level_1b (
    .a    (rows[3]),
    .b    (rows[4]),
    .c    (rows[5]),
    .sum  (level_sum[1]),
    .carry(level_carry[1])
  );

  path_fft_compress u_level_1c (
    .a    (rows[6]),
    .b    (rows[7]),
    .c    (rows[8]),
    .sum  (level_sum[2]),
    .carry(level_carry[2])
  );

  path_fft_compress u_level_2a (
    .a    (level_sum[0]),
    .b    (level_carry[0]),
    .c    (level_sum[1]),
    .sum  (level_sum[3]),
    .carry(level_carry[3])
  );

  path_fft_compress u_level_2b (
    .a    (level_carry[1]),
    .b    (level_sum[2]),
    .c    (level_carry[2]),
    .sum  (level_sum[4]),
    .carry(level_carry[4])
  );

  path_fft_compress u_level_3 (
    .a    (level_sum[3]),
    .b    (level_carry[3]),
    .c    (level_sum[4]),
    .sum  (level_sum[5]),
    .carry(level_carry[5])
  );

  path_fft_compress u_level_4 (
    .a    (level_sum[5]),
    .b    (level_carry[5]),
    .c    (level_carry[4]),
    .sum  (level_sum[6]),
    .carry(level_carry[6])
  );

  // carry bits 0 to 3 and 5 are zero by the shape of the tree
  always_ff @(posedge clk) begin
    sum <= level_sum[6];
    carry[31:6] <= level_carry[6][31:6];
    carry[4] <= level_carry[6][4];
  end

  assign carry[5] = 1'b0;
  assign carry[3:0] = 4'd0;
  assign unused = level_carry[6][5] | (|level_carry[6][3:0]);

endmodule
