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
  logic [1:0][CHANNELS-1:0][5:0][4:0] digit;
  logic [1:0][CHANNELS-1:0][5:0]  negative_b;
  logic [1:0][CHANNELS-1:0][5:0]  times_one_b;
  logic [1:0][CHANNELS-1:0][5:0]  times_two_b;
  logic [1:0][CHANNELS-1:0][5:0]  times_three_b;
  logic [1:0][CHANNELS-1:0][5:0]  times_four_b;
  logic [1:0][31:0]               power_b;
  logic [1:0][33:0]               triple_b;
  logic                           valid_b;
  logic                           last_b;
  logic                           valid_c;
  logic                           last_c;
  logic                           valid_d;
  logic                           last_d;

  logic [1:0][CHANNELS-1:0][32:0] term;

  // {negative, 4P, 3P, 2P, P} of one radix-8 digit {b3, b2, b1, b0} = -4 b3 + 2 b2 + b1 + b0
  function automatic logic [4:0] booth_digit(input logic [3:0] bits);
    case (bits)
      4'b0001, 4'b0010: booth_digit = 5'b00001;
      4'b0011, 4'b0100: booth_digit = 5'b00010;
      4'b0101, 4'b0110: booth_digit = 5'b00100;
      4'b0111:          booth_digit = 5'b01000;
      4'b1000:          booth_digit = 5'b11000;
      4'b1001, 4'b1010: booth_digit = 5'b10100;
      4'b1011, 4'b1100: booth_digit = 5'b10010;
      4'b1101, 4'b1110: booth_digit = 5'b10001;
      default:          booth_digit = 5'b00000;
    endcase
  endfunction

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

  // stage b: weight from the shape table, coded as radix-8 digits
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

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int j = 0; j < CHANNELS; j++) begin
        logic [18:0] bits;
        bits = {2'b00, weight[l][j], 1'b0};
        for (int i = 0; i < 6; i++) begin
          digit[l][j][i] = booth_digit(bits[3*i +: 4]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      for (int j = 0; j < CHANNELS; j++) begin
        for (int i = 0; i < 6; i++) begin
          negative_b[l][j][i] <= digit[l][j][i][4];
          times_four_b[l][j][i] <= digit[l][j][i][3];
          times_three_b[l][j][i] <= digit[l][j][i][2];
          times_two_b[l][j][i] <= digit[l][j][i][1];
          times_one_b[l][j][i] <= digit[l][j][i][0];
        end
      end
      power_b[l] <= power_a[l];
      triple_b[l] <= 34'(power_a[l]) + 34'({power_a[l], 1'b0});
    end
  end

  // stages c and d: (P * weight) >> 15
  for (genvar l = 0; l < 2; l++) begin : g_lane
    for (genvar j = 0; j < CHANNELS; j++) begin : g_channel
      path_chacc_product u_product (
        .clk         (clk),
        .power       (power_b[l]),
        .power_triple(triple_b[l]),
        .negative    (negative_b[l][j]),
        .times_one   (times_one_b[l][j]),
        .times_two   (times_two_b[l][j]),
        .times_three (times_three_b[l][j]),
        .times_four  (times_four_b[l][j]),
        .term        (term[l][j])
      );
    end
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
        power[j] <= power[j] + 64'(term[0][j]) + 64'(term[1][j]);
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
