module path_pfb_mac (
  input  logic         clk,
  input  logic [149:0] coef_digits,
  input  logic [69:0]  sample,
  input  logic [79:0]  triple,
  output logic [15:0]  result
);

  // sums are kept in carry-save form, exact modulo 2^33
  localparam int W = 33;

  logic [W-1:0] multiple [5][4];
  logic [4:0]   digit [5][6];
  logic [W-1:0] magnitude [5][6];
  logic [W-1:0] row [5][6];
  logic [W-1:0] level_sum [5][3];
  logic [W-1:0] level_carry [5][3];
  logic [W-1:0] tap_sum [5];
  logic [W-1:0] tap_carry [5];
  logic [4:0]   tap_negative;
  logic [2:0]   negative_count;
  logic [W-1:0] correction;
  logic [W-1:0] node_sum [7];
  logic [W-1:0] node_carry [7];
  logic [W-1:0] total [3];
  logic [19:0]  acc;
  logic         in_range;
  logic [15:0]  result_q;

  function automatic logic [W-1:0] csa_sum(input logic [W-1:0] a, input logic [W-1:0] b, input logic [W-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [W-1:0] csa_carry(input logic [W-1:0] a, input logic [W-1:0] b, input logic [W-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // radix-8 booth rows, digit {four, three, two, one, negative}
  always_comb begin
    for (int t = 0; t < 5; t++) begin
      multiple[t][0] = W'(signed'(sample[14*t +: 14]));
      multiple[t][1] = multiple[t][0] << 1;
      multiple[t][2] = W'(signed'(triple[16*t +: 16]));
      multiple[t][3] = multiple[t][0] << 2;
      for (int j = 0; j < 6; j++) begin
        digit[t][j] = coef_digits[30*t+5*j +: 5];
        magnitude[t][j] = ({W{digit[t][j][1]}} & multiple[t][0])
                        | ({W{digit[t][j][2]}} & multiple[t][1])
                        | ({W{digit[t][j][3]}} & multiple[t][2])
                        | ({W{digit[t][j][4]}} & multiple[t][3]);
        row[t][j] = (digit[t][j][0] ? ~magnitude[t][j] : magnitude[t][j]) << (3 * j);
      end
      // the one of each negation goes into a free low bit of the next row
      for (int j = 0; j < 5; j++) begin
        row[t][j+1][3*j] = digit[t][j][0];
      end
    end
  end

  // six rows to two for each tap
  always_comb begin
    for (int t = 0; t < 5; t++) begin
      level_sum[t][0] = csa_sum(row[t][0], row[t][1], row[t][2]);
      level_carry[t][0] = csa_carry(row[t][0], row[t][1], row[t][2]);
      level_sum[t][1] = csa_sum(row[t][3], row[t][4], row[t][5]);
      level_carry[t][1] = csa_carry(row[t][3], row[t][4], row[t][5]);
      level_sum[t][2] = csa_sum(level_sum[t][0], level_carry[t][0], level_sum[t][1]);
      level_carry[t][2] = csa_carry(level_sum[t][0], level_carry[t][0], level_sum[t][1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 5; t++) begin
      tap_sum[t] <= csa_sum(level_sum[t][2], level_carry[t][2], level_carry[t][1]);
      tap_carry[t] <= csa_carry(level_sum[t][2], level_carry[t][2], level_carry[t][1]);
      tap_negative[t] <= digit[t][5][0];
    end
  end

  // the ones of the top digits' negations, counted at bit 15
  always_comb begin
    negative_count = 3'd0;
    for (int t = 0; t < 5; t++) begin
      negative_count = negative_count + 3'(tap_negative[t]);
    end
    correction = W'(negative_count) << 15;
  end

  // eleven rows to three
  always_comb begin
    node_sum[0] = csa_sum(tap_sum[0], tap_carry[0], tap_sum[1]);
    node_carry[0] = csa_carry(tap_sum[0], tap_carry[0], tap_sum[1]);
    node_sum[1] = csa_sum(tap_carry[1], tap_sum[2], tap_carry[2]);
    node_carry[1] = csa_carry(tap_carry[1], tap_sum[2], tap_carry[2]);
    node_sum[2] = csa_sum(tap_sum[3], tap_carry[3], tap_sum[4]);
    node_carry[2] = csa_carry(tap_sum[3], tap_carry[3], tap_sum[4]);
    node_sum[3] = csa_sum(node_sum[0], node_carry[0], node_sum[1]);
    node_carry[3] = csa_carry(node_sum[0], node_carry[0], node_sum[1]);
    node_sum[4] = csa_sum(node_carry[1], node_sum[2], node_carry[2]);
    node_carry[4] = csa_carry(node_carry[1], node_sum[2], node_carry[2]);
    node_sum[5] = csa_sum(node_sum[3], node_carry[3], node_sum[4]);
    node_carry[5] = csa_carry(node_sum[3], node_carry[3], node_sum[4]);
    node_sum[6] = csa_sum(node_carry[4], tap_carry[4], correction);
    node_carry[6] = csa_carry(node_carry[4], tap_carry[4], correction);
  end

  always_ff @(posedge clk) begin
    total[0] <= csa_sum(node_sum[5], node_carry[5], node_sum[6]);
    total[1] <= csa_carry(node_sum[5], node_carry[5], node_sum[6]);
    total[2] <= node_carry[6];
  end

  // carry-propagate add, shifted right by 13
  always_ff @(posedge clk) begin
    acc <= 20'((csa_sum(total[0], total[1], total[2]) + csa_carry(total[0], total[1], total[2])) >> 13);
  end

  // saturate
  assign in_range = (acc[19:15] == 5'b00000) | (acc[19:15] == 5'b11111);

  always_ff @(posedge clk) begin
    if (in_range) begin
      result_q <= acc[15:0];
    end else begin
      result_q <= {acc[19], {15{~acc[19]}}};
    end
  end

  assign result = result_q;

endmodule
