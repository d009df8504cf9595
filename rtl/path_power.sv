module path_power (
  input  logic        clk,
  input  logic        clear,
  input  logic        fft_valid,
  input  logic        fft_first,
  input  logic [8:0]  fft_bin,
  input  logic [63:0] fft_data,
  output logic        pwr_valid,
  output logic        pwr_first,
  output logic [8:0]  pwr_bin,
  output logic [31:0] pwr_low,
  output logic [31:0] pwr_high
);

  // the power is below 2^32, so sums modulo 2^32 are exact
  localparam int W = 32;
  localparam int STAGES = 4;

  logic [18:0]       component_wide [4];
  logic [3:0]        component_bits [4][6];
  logic [15:0]       value [4];
  logic [17:0]       triple [4];
  logic [4:0]        digit [4][6];
  logic [W-1:0]      multiple [4][4];
  logic [W-1:0]      magnitude [4][6];
  logic [W-1:0]      row [4][6];
  logic [W-1:0]      level_sum [4][3];
  logic [W-1:0]      level_carry [4][3];
  logic [W-1:0]      square_sum [4];
  logic [W-1:0]      square_carry [4];
  logic [3:0]        square_negative;
  logic [W-1:0]      correction [2];
  logic [W-1:0]      node_sum [2][2];
  logic [W-1:0]      node_carry [2][2];
  logic [W-1:0]      power_sum [2];
  logic [W-1:0]      power_carry [2];
  logic [31:0]       power [2];
  logic [STAGES-1:0] valid_pipe;
  logic [STAGES-1:0] first_pipe;
  logic [8:0]        bin_pipe [STAGES];

  function automatic logic [W-1:0] csa_sum(input logic [W-1:0] a, input logic [W-1:0] b, input logic [W-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [W-1:0] csa_carry(input logic [W-1:0] a, input logic [W-1:0] b, input logic [W-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // radix-8 booth digits {four, three, two, one, negative} and three times each component
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      component_wide[i] = {{2{fft_data[16*i+15]}}, fft_data[16*i +: 16], 1'b0};
      for (int j = 0; j < 6; j++) begin
        component_bits[i][j] = component_wide[i][3*j +: 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      value[i] <= fft_data[16*i +: 16];
      triple[i] <= 18'(signed'(fft_data[16*i +: 16])) * 18'sd3;
      for (int j = 0; j < 6; j++) begin
        case (component_bits[i][j])
          4'b0001, 4'b0010, 4'b1101, 4'b1110: digit[i][j] <= {4'b0001, component_bits[i][j][3]};
          4'b0011, 4'b0100, 4'b1011, 4'b1100: digit[i][j] <= {4'b0010, component_bits[i][j][3]};
          4'b0101, 4'b0110, 4'b1001, 4'b1010: digit[i][j] <= {4'b0100, component_bits[i][j][3]};
          4'b0111, 4'b1000: digit[i][j] <= {4'b1000, component_bits[i][j][3]};
          default: digit[i][j] <= {4'b0000, component_bits[i][j][3]};
        endcase
      end
    end
  end

  // booth rows, the one of each negation in a free low bit of the next row
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      multiple[i][0] = W'(signed'(value[i]));
      multiple[i][1] = multiple[i][0] << 1;
      multiple[i][2] = W'(signed'(triple[i]));
      multiple[i][3] = multiple[i][0] << 2;
      for (int j = 0; j < 6; j++) begin
        magnitude[i][j] = ({W{digit[i][j][1]}} & multiple[i][0])
                        | ({W{digit[i][j][2]}} & multiple[i][1])
                        | ({W{digit[i][j][3]}} & multiple[i][2])
                        | ({W{digit[i][j][4]}} & multiple[i][3]);
        row[i][j] = (digit[i][j][0] ? ~magnitude[i][j] : magnitude[i][j]) << (3 * j);
      end
      for (int j = 0; j < 5; j++) begin
        row[i][j+1][3*j] = digit[i][j][0];
      end
    end
  end

  // six rows to two for each square
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      level_sum[i][0] = csa_sum(row[i][0], row[i][1], row[i][2]);
      level_carry[i][0] = csa_carry(row[i][0], row[i][1], row[i][2]);
      level_sum[i][1] = csa_sum(row[i][3], row[i][4], row[i][5]);
      level_carry[i][1] = csa_carry(row[i][3], row[i][4], row[i][5]);
      level_sum[i][2] = csa_sum(level_sum[i][0], level_carry[i][0], level_sum[i][1]);
      level_carry[i][2] = csa_carry(level_sum[i][0], level_carry[i][0], level_sum[i][1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      square_sum[i] <= csa_sum(level_sum[i][2], level_carry[i][2], level_carry[i][1]);
      square_carry[i] <= csa_carry(level_sum[i][2], level_carry[i][2], level_carry[i][1]);
      square_negative[i] <= digit[i][5][0];
    end
  end

  // I and Q squares with the ones of the top digits' negations, five rows to two
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      correction[b] = W'({square_negative[2*b] & square_negative[2*b+1],
                          square_negative[2*b] ^ square_negative[2*b+1]}) << 15;
      node_sum[b][0] = csa_sum(square_sum[2*b], square_carry[2*b], square_sum[2*b+1]);
      node_carry[b][0] = csa_carry(square_sum[2*b], square_carry[2*b], square_sum[2*b+1]);
      node_sum[b][1] = csa_sum(node_sum[b][0], node_carry[b][0], square_carry[2*b+1]);
      node_carry[b][1] = csa_carry(node_sum[b][0], node_carry[b][0], square_carry[2*b+1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      power_sum[b] <= csa_sum(node_sum[b][1], node_carry[b][1], correction[b]);
      power_carry[b] <= csa_carry(node_sum[b][1], node_carry[b][1], correction[b]);
    end
  end

  // carry-propagate add
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      power[b] <= power_sum[b] + power_carry[b];
    end
  end

  // marks and bins beside the datapath
  always_ff @(posedge clk) begin
    if (clear) begin
      valid_pipe <= '0;
      first_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-2:0], fft_valid};
      first_pipe <= {first_pipe[STAGES-2:0], fft_first};
    end
  end

  always_ff @(posedge clk) begin
    bin_pipe[0] <= fft_bin;
    for (int s = 1; s < STAGES; s++) begin
      bin_pipe[s] <= bin_pipe[s-1];
    end
  end

  assign pwr_valid = valid_pipe[STAGES-1];
  assign pwr_first = first_pipe[STAGES-1];
  assign pwr_bin = bin_pipe[STAGES-1];
  assign pwr_low = power[0];
  assign pwr_high = power[1];

endmodule
