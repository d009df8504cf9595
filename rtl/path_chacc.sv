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
  localparam int TERM_BITS = 33;
  localparam int PORT_BITS = TERM_BITS + 1;
  localparam int LOW_BITS = 12;
  localparam int MIDDLE_BITS = 11;
  localparam int UPPER_BITS = PORT_BITS - LOW_BITS - MIDDLE_BITS;
  localparam int HIGH_BITS = 64 - PORT_BITS;
  localparam logic [15:0] RECT_WEIGHT = 16'h8000;

  logic [CHANNELS-1:0][9:0] start;
  logic [CHANNELS-1:0][9:0] stop;
  logic [CHANNELS-1:0]      shaped;
  logic [CHANNELS-1:0]      enable;
  logic [CHANNELS-1:0]      wrap;

  logic [1:0][CHANNELS-1:0] member;
  logic [1:0][CHANNELS-1:0] member_a;
  logic [8:0]               bin_a;
  logic [1:0][31:0]         power_a;

  logic [1:0][CHANNELS-1:0] first;
  logic [1:0][9:0]          owner_start;
  logic [1:0][9:0]          owner_stop;
  logic [1:0]               owner_shaped;
  logic [1:0][3:0]          owner;
  logic [1:0]               held;
  logic [1:0][9:0]          start_b;
  logic [1:0][9:0]          stop_b;
  logic [1:0]               shaped_b;
  logic [1:0][3:0]          owner_b;
  logic [1:0]               held_b;
  logic [8:0]               bin_b;
  logic [1:0][31:0]         power_b;

  logic [1:0][5:0]          near_start;
  logic [1:0][5:0]          near_stop;
  logic [1:0][5:0]          near_start_c;
  logic [1:0][5:0]          near_stop_c;
  logic [1:0]               shaped_c;
  logic [1:0][3:0]          owner_c;
  logic [1:0]               held_c;
  logic [1:0][31:0]         power_c;

  logic [1:0][5:0]          index_d;
  logic [1:0]               shaped_d;
  logic [1:0][3:0]          owner_d;
  logic [1:0]               held_d;
  logic [1:0][31:0]         power_d;

  logic [1:0][15:0]         weight;
  logic [1:0][7:0]          times_one_e;
  logic [1:0][7:0]          times_two_e;
  logic [1:0][7:0]          times_three_e;
  logic [1:0][31:0]         power_e;
  logic [1:0][33:0]         triple_e;
  logic [1:0][3:0]          owner_e;
  logic [1:0]               held_e;

  logic [1:0][47:0]         product_sum;
  logic [1:0][47:6]         product_carry;
  logic [1:0][3:0]          owner_f;
  logic [1:0]               held_f;

  logic [1:0][TERM_BITS-1:0] term_g;
  logic [1:0][3:0]           owner_g;
  logic [1:0]                held_g;

  logic                      same;
  logic [PORT_BITS-1:0]      port_a;
  logic [TERM_BITS-1:0]      port_b;
  logic [CHANNELS-1:0]       select_a;
  logic [CHANNELS-1:0]       select_b;

  logic [CHANNELS-1:0][LOW_BITS-1:0]    low;
  logic [CHANNELS-1:0][MIDDLE_BITS-1:0] middle;
  logic [CHANNELS-1:0][UPPER_BITS-1:0]  upper;
  logic [CHANNELS-1:0][HIGH_BITS-1:0]   high;
  logic [CHANNELS-1:0]                  carry_low;
  logic [CHANNELS-1:0]                  carry_middle;
  logic [CHANNELS-1:0]                  carry_upper;

  logic [10:0] valid;
  logic [10:0] last;

  // channel fields
  always_comb begin
    for (int j = 0; j < CHANNELS; j++) begin
      start[j] = channel[j][9:0];
      stop[j] = channel[j][19:10];
      shaped[j] = channel[j][20];
      enable[j] = channel[j][21];
      wrap[j] = start[j] > stop[j];
    end
  end

  // stage a: membership. lane 0 holds bin k and lane 1 bin k + 512, so both lanes share
  // the comparisons of k with the low nine bits of each edge
  always_comb begin
    for (int j = 0; j < CHANNELS; j++) begin
      logic       above_start;
      logic       below_stop;
      logic [1:0] after_start;
      logic [1:0] before_stop;
      above_start = acc_bin >= start[j][8:0];
      below_stop = acc_bin <= stop[j][8:0];
      after_start[0] = !start[j][9] & above_start;
      after_start[1] = !start[j][9] | above_start;
      before_stop[0] = stop[j][9] | below_stop;
      before_stop[1] = stop[j][9] & below_stop;
      for (int l = 0; l < 2; l++) begin
        if (wrap[j]) begin
          member[l][j] = enable[j] & (after_start[l] | before_stop[l]);
        end else begin
          member[l][j] = enable[j] & after_start[l] & before_stop[l];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    member_a <= member;
    bin_a <= acc_bin;
    power_a[0] <= acc_low;
    power_a[1] <= acc_high;
  end

  // stage b: the lowest-numbered channel holding the bin, and its edges
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      logic lower;
      lower = 1'b0;
      owner_start[l] = '0;
      owner_stop[l] = '0;
      owner_shaped[l] = 1'b0;
      owner[l] = '0;
      for (int j = 0; j < CHANNELS; j++) begin
        first[l][j] = member_a[l][j] & !lower;
        lower = lower | member_a[l][j];
        owner_start[l] = owner_start[l] | ({10{first[l][j]}} & start[j]);
        owner_stop[l] = owner_stop[l] | ({10{first[l][j]}} & stop[j]);
        owner_shaped[l] = owner_shaped[l] | (first[l][j] & shaped[j]);
        owner[l] = owner[l] | ({4{first[l][j]}} & 4'(j));
      end
      held[l] = lower;
    end
  end

  always_ff @(posedge clk) begin
    start_b <= owner_start;
    stop_b <= owner_stop;
    shaped_b <= owner_shaped;
    owner_b <= owner;
    held_b <= held;
    bin_b <= bin_a;
    power_b <= power_a;
  end

  // stage c: distance to each edge, limited to 63
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      logic [9:0] bin;
      logic [9:0] offset;
      logic [9:0] remaining;
      bin = {l[0], bin_b};
      offset = bin - start_b[l];
      remaining = stop_b[l] - bin;
      near_start[l] = (offset[9:6] != '0) ? 6'd63 : offset[5:0];
      near_stop[l] = (remaining[9:6] != '0) ? 6'd63 : remaining[5:0];
    end
  end

  always_ff @(posedge clk) begin
    near_start_c <= near_start;
    near_stop_c <= near_stop;
    shaped_c <= shaped_b;
    owner_c <= owner_b;
    held_c <= held_b;
    power_c <= power_b;
  end

  // stage d: the nearer edge
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      index_d[l] <= (near_start_c[l] < near_stop_c[l]) ? near_start_c[l] : near_stop_c[l];
    end
    shaped_d <= shaped_c;
    owner_d <= owner_c;
    held_d <= held_c;
    power_d <= power_c;
  end

  // stage e: weight as base-4 digits, and three times the power
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      weight[l] = shaped_d[l] ? shape[index_d[l]] : RECT_WEIGHT;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      for (int i = 0; i < 8; i++) begin
        times_one_e[l][i] <= weight[l][2*i +: 2] == 2'd1;
        times_two_e[l][i] <= weight[l][2*i +: 2] == 2'd2;
        times_three_e[l][i] <= weight[l][2*i +: 2] == 2'd3;
      end
      triple_e[l] <= 34'(power_d[l]) + 34'({power_d[l], 1'b0});
    end
    power_e <= power_d;
    owner_e <= owner_d;
    held_e <= held_d;
  end

  // stage f: P * weight in carry-save form
  for (genvar l = 0; l < 2; l++) begin : g_lane
    path_chacc_product u_product (
      .clk         (clk),
      .power       (power_e[l]),
      .power_triple(triple_e[l]),
      .times_one   (times_one_e[l]),
      .times_two   (times_two_e[l]),
      .times_three (times_three_e[l]),
      .sum         (product_sum[l]),
      .carry       (product_carry[l])
    );
  end

  always_ff @(posedge clk) begin
    owner_f <= owner_e;
    held_f <= held_e;
  end

  // stage g: (P * weight) >> 15 of each lane
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      logic low_carry;
      low_carry = 1'((16'(product_sum[l][14:0]) + 16'({product_carry[l][14:6], 6'b0})) >> 15);
      term_g[l] <= TERM_BITS'(product_sum[l][47:15]) + TERM_BITS'(product_carry[l][47:15]) + TERM_BITS'(low_carry);
    end
    owner_g <= owner_f;
    held_g <= held_f;
  end

  // stage h: two ports to the channel sums. port a carries lane 0, or both lanes when
  // they hit one channel; port b carries lane 1 otherwise
  assign same = held_g[0] & held_g[1] & (owner_g[0] == owner_g[1]);

  always_ff @(posedge clk) begin
    if (same) begin
      port_a <= PORT_BITS'(term_g[0]) + PORT_BITS'(term_g[1]);
    end else begin
      port_a <= PORT_BITS'(term_g[0]);
    end
    port_b <= term_g[1];
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < CHANNELS; j++) begin
      if (!rst_n || clear) begin
        select_a[j] <= 1'b0;
        select_b[j] <= 1'b0;
      end else begin
        select_a[j] <= valid[6] & held_g[0] & (owner_g[0] == 4'(j));
        select_b[j] <= valid[6] & held_g[1] & (owner_g[1] == 4'(j)) & !same;
      end
    end
  end

  // stages i to l: the channel sums in four parts, each taking the carry of the part
  // below one cycle later, so a sum is complete only once the pipeline is empty
  always_ff @(posedge clk) begin
    for (int j = 0; j < CHANNELS; j++) begin
      logic [PORT_BITS-1:0] addend;
      addend = ({PORT_BITS{select_a[j]}} & port_a) | ({PORT_BITS{select_b[j]}} & PORT_BITS'(port_b));
      if (clear) begin
        low[j] <= '0;
        middle[j] <= '0;
        upper[j] <= '0;
        high[j] <= '0;
        carry_low[j] <= 1'b0;
        carry_middle[j] <= 1'b0;
        carry_upper[j] <= 1'b0;
      end else begin
        {carry_low[j], low[j]} <= (LOW_BITS+1)'(low[j]) + (LOW_BITS+1)'(addend[LOW_BITS-1:0]);
        {carry_middle[j], middle[j]} <= (MIDDLE_BITS+1)'(middle[j])
                                      + (MIDDLE_BITS+1)'(addend[LOW_BITS +: MIDDLE_BITS])
                                      + (MIDDLE_BITS+1)'(carry_low[j]);
        {carry_upper[j], upper[j]} <= (UPPER_BITS+1)'(upper[j])
                                    + (UPPER_BITS+1)'(addend[PORT_BITS-1 -: UPPER_BITS])
                                    + (UPPER_BITS+1)'(carry_middle[j]);
        high[j] <= high[j] + HIGH_BITS'(carry_upper[j]);
      end
    end
  end

  always_comb begin
    for (int j = 0; j < CHANNELS; j++) begin
      power[j] = {high[j], upper[j], middle[j], low[j]};
    end
  end

  // valid and last marks beside the data, stages a to k
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid <= '0;
      last <= '0;
    end else begin
      valid <= {valid[9:0], acc_valid};
      last <= {last[9:0], acc_valid & acc_last};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      done <= 1'b0;
    end else if (last[10]) begin
      done <= 1'b1;
    end
  end

  assign busy = |valid;

endmodule
