module path_chacc (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic              acc_valid,
  input  logic              acc_last,
  input  logic [8:0]        acc_bin,
  input  logic [31:0]       acc_low,
  input  logic [31:0]       acc_high,
  input  logic [15:0][21:0] channel,
  input  logic [63:0][15:0] shape,
  output logic [15:0][63:0] power,
  output logic              done,
  output logic              busy
);

  localparam int CHANNELS = aclr_pkg::CHANNELS;
  localparam logic [15:0] RECT_WEIGHT = 16'h8000;

  logic [CHANNELS-1:0][9:0] start;
  logic [CHANNELS-1:0][9:0] stop;
  logic [CHANNELS-1:0][9:0] span;
  logic [CHANNELS-1:0]      shaped;
  logic [CHANNELS-1:0]      enable;

  logic [1:0][CHANNELS-1:0]      member;
  logic [1:0][CHANNELS-1:0][5:0] index;
  logic [1:0][CHANNELS-1:0]      member_a;
  logic [1:0][CHANNELS-1:0][5:0] index_a;
  logic [1:0][31:0]              power_a;
  logic                          valid_a;
  logic                          last_a;

  logic [1:0][CHANNELS-1:0][15:0] weight;
  logic [1:0][CHANNELS-1:0][7:0]  times_one_b;
  logic [1:0][CHANNELS-1:0][7:0]  times_two_b;
  logic [1:0][CHANNELS-1:0][7:0]  times_three_b;
  logic [1:0][31:0]               power_b;
  logic [1:0][33:0]               triple_b;
  logic                           valid_b;
  logic                           last_b;
  logic                           valid_c;
  logic                           last_c;
  logic                           valid_d;
  logic                           last_d;

  logic [1:0][CHANNELS-1:0][47:0] sum_c;
  logic [1:0][CHANNELS-1:0][47:6] carry_c;
  logic [CHANNELS-1:0][33:0]      pair_sum;
  logic [CHANNELS-1:0][33:0]      pair_carry;
  logic [CHANNELS-1:0][33:0]      pair_sum_d;
  logic [CHANNELS-1:0][33:0]      pair_carry_d;

  // channel fields
  always_comb begin
    for (int j = 0; j < CHANNELS; j++) begin
      start[j] = channel[j][9:0];
      stop[j] = channel[j][19:10];
      shaped[j] = channel[j][20];
      enable[j] = channel[j][21];
      span[j] = stop[j] - start[j];
    end
  end

  // stage a: membership and distance to the nearer edge, lane 1 holds bin k + 512
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int j = 0; j < CHANNELS; j++) begin
        logic [9:0] bin;
        logic [9:0] offset;
        logic [9:0] remaining;
        logic [9:0] distance;
        bin = {l[0], acc_bin};
        offset = bin - start[j];
        remaining = stop[j] - bin;
        distance = (offset < remaining) ? offset : remaining;
        member[l][j] = enable[j] & (offset <= span[j]);
        index[l][j] = (distance > 10'd63) ? 6'd63 : distance[5:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    member_a <= member;
    index_a <= index;
    power_a[0] <= acc_low;
    power_a[1] <= acc_high;
  end

  // stage b: weight from the shape table, as one-hot base-4 digits
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int j = 0; j < CHANNELS; j++) begin
        if (!member_a[l][j]) begin
          weight[l][j] = '0;
        end else if (shaped[j]) begin
          weight[l][j] = shape[index_a[l][j]];
        end else begin
          weight[l][j] = RECT_WEIGHT;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      for (int j = 0; j < CHANNELS; j++) begin
        for (int i = 0; i < 8; i++) begin
          times_one_b[l][j][i] <= weight[l][j][2*i +: 2] == 2'd1;
          times_two_b[l][j][i] <= weight[l][j][2*i +: 2] == 2'd2;
          times_three_b[l][j][i] <= weight[l][j][2*i +: 2] == 2'd3;
        end
      end
      power_b[l] <= power_a[l];
      triple_b[l] <= 34'(power_a[l]) + 34'({power_a[l], 1'b0});
    end
  end

  // stage c: P * weight in carry-save form
  for (genvar l = 0; l < 2; l++) begin : g_lane
    for (genvar j = 0; j < CHANNELS; j++) begin : g_channel
      path_chacc_product u_product (
        .clk         (clk),
        .power       (power_b[l]),
        .power_triple(triple_b[l]),
        .times_one   (times_one_b[l][j]),
        .times_two   (times_two_b[l][j]),
        .times_three (times_three_b[l][j]),
        .sum         (sum_c[l][j]),
        .carry       (carry_c[l][j])
      );
    end
  end

  // stage d: both terms (P * weight) >> 15 of a channel, summed in carry-save form. the
  // carry out of the low 15 bits of each product enters a free low bit of a carry row
  always_comb begin
    for (int j = 0; j < CHANNELS; j++) begin
      logic [1:0]  low_carry;
      logic [33:0] high [4];
      logic [33:0] first_sum;
      logic [33:0] first_carry;
      logic [32:0] first_majority;
      logic [32:0] second_majority;
      for (int l = 0; l < 2; l++) begin
        low_carry[l] = 1'((16'(sum_c[l][j][14:0]) + 16'({carry_c[l][j][14:6], 6'b0})) >> 15);
        high[2*l] = 34'(sum_c[l][j][47:15]);
        high[2*l+1] = 34'(carry_c[l][j][47:15]);
      end
      first_sum = high[0] ^ high[1] ^ high[2];
      first_majority = 33'((high[0] & high[1]) | (high[0] & high[2]) | (high[1] & high[2]));
      first_carry = {first_majority, low_carry[0]};
      pair_sum[j] = first_sum ^ first_carry ^ high[3];
      second_majority = 33'((first_sum & first_carry) | (first_sum & high[3]) | (first_carry & high[3]));
      pair_carry[j] = {second_majority, low_carry[1]};
    end
  end

  always_ff @(posedge clk) begin
    pair_sum_d <= pair_sum;
    pair_carry_d <= pair_carry;
  end

  // valid and last marks beside the data
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid_a <= 1'b0;
      valid_b <= 1'b0;
      valid_c <= 1'b0;
      valid_d <= 1'b0;
      last_a <= 1'b0;
      last_b <= 1'b0;
      last_c <= 1'b0;
      last_d <= 1'b0;
    end else begin
      valid_a <= acc_valid;
      valid_b <= valid_a;
      valid_c <= valid_b;
      valid_d <= valid_c;
      last_a <= acc_valid & acc_last;
      last_b <= last_a;
      last_c <= last_b;
      last_d <= last_c;
    end
  end

  // stage e: channel sums
  always_ff @(posedge clk) begin
    for (int j = 0; j < CHANNELS; j++) begin
      if (clear) begin
        power[j] <= '0;
      end else if (valid_d) begin
        power[j] <= power[j] + 64'(pair_sum_d[j]) + 64'(pair_carry_d[j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      done <= 1'b0;
    end else if (last_d) begin
      done <= 1'b1;
    end
  end

  assign busy = valid_a | valid_b | valid_c | valid_d;

endmodule
