module path_pfb (
  input  logic         clk,
  input  logic         clear,
  input  logic         run,
  input  logic         in_valid,
  input  logic [55:0]  in_data,
  input  logic [159:0] in_coef,
  input  logic         in_first,
  output logic         pfb_valid,
  output logic         pfb_first,
  output logic [63:0]  pfb_data,
  output logic         misalign,
  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic [3:0]   bist_fail
);

  localparam int MAC_STAGES = 4;

  logic                  loaded;
  logic                  load;
  logic                  active;
  logic [8:0]            count;
  logic [8:0]            pair;
  logic [8:0]            read_pair;
  logic [1:0]            read_bank;
  logic                  misalign_q;

  logic                  operand_valid;
  logic                  operand_first;
  logic [18:0]           coef_wide [10];
  logic [3:0]            coef_bits [10][6];
  logic [299:0]          coef_digits;
  logic [299:0]          operand_coef;
  logic [63:0]           sample_triple;
  logic [63:0]           operand_triple;
  logic [55:0]           operand_sample;
  logic [111:0]          history [2];
  logic [127:0]          history_triple [2];
  logic [111:0]          history_raw [2];
  logic [111:0]          write_word [2];

  logic [MAC_STAGES-1:0] valid_pipe;
  logic [MAC_STAGES-1:0] first_pipe;

  logic                  read_en [2];
  logic                  macro_ce [2][2];
  logic                  macro_we [2][2];
  logic [7:0]            macro_addr [2][2];
  logic [127:0]          macro_rdata [2][2];

  // branch count, loaded by the first mark and checked by later ones
  assign load = in_first & ~loaded;
  assign pair = load ? 9'd0 : count;
  assign active = in_valid & (loaded | load);
  assign read_pair = pair + 9'd3;

  always_ff @(posedge clk) begin
    if (clear | ~run) begin
      loaded <= 1'b0;
    end else if (load) begin
      loaded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      count <= pair + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      misalign_q <= 1'b0;
    end else begin
      misalign_q <= in_first & loaded & (count != 9'd0);
    end
  end

  assign misalign = misalign_q;

  // radix-8 booth digits {four, three, two, one, negative} of every coefficient
  always_comb begin
    for (int k = 0; k < 10; k++) begin
      coef_wide[k] = {{2{in_coef[16*k+15]}}, in_coef[16*k +: 16], 1'b0};
      for (int j = 0; j < 6; j++) begin
        coef_bits[k][j] = coef_wide[k][3*j +: 4];
        case (coef_bits[k][j])
          4'b0001, 4'b0010, 4'b1101, 4'b1110: coef_digits[30*k+5*j +: 5] = {4'b0001, coef_bits[k][j][3]};
          4'b0011, 4'b0100, 4'b1011, 4'b1100: coef_digits[30*k+5*j +: 5] = {4'b0010, coef_bits[k][j][3]};
          4'b0101, 4'b0110, 4'b1001, 4'b1010: coef_digits[30*k+5*j +: 5] = {4'b0100, coef_bits[k][j][3]};
          4'b0111, 4'b1000: coef_digits[30*k+5*j +: 5] = {4'b1000, coef_bits[k][j][3]};
          default: coef_digits[30*k+5*j +: 5] = {4'b0000, coef_bits[k][j][3]};
        endcase
      end
    end
  end

  // three times each new sample
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      sample_triple[16*k +: 16] = 16'(signed'(in_data[14*k +: 14])) * 16'sd3;
    end
  end

  // operand registers
  always_ff @(posedge clk) begin
    if (clear) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
    end else begin
      operand_valid <= active;
      operand_first <= active & (pair == 9'd0);
    end
  end

  always_ff @(posedge clk) begin
    operand_coef <= coef_digits;
    operand_sample <= in_data;
    operand_triple <= sample_triple;
  end

  // history of the pair now at the input, read three cycles ago
  always_ff @(posedge clk) begin
    read_bank <= {read_bank[0], read_pair[0]};
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      history_raw[lane] <= macro_rdata[lane][read_bank[1]][111:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      history[lane] <= history_raw[lane];
      for (int k = 0; k < 8; k++) begin
        history_triple[lane][16*k +: 16] <= 16'(signed'(history_raw[lane][14*k +: 14])) * 16'sd3;
      end
    end
  end

  // history macros: the pair at the input is written back while the pair three ahead is read
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      read_en[bank] = active & (read_pair[0] == bank[0]);
    end
    for (int lane = 0; lane < 2; lane++) begin
      write_word[lane] = {history_raw[lane][83:0], in_data[28*lane +: 28]};
      for (int bank = 0; bank < 2; bank++) begin
        macro_we[lane][bank] = active & (pair[0] == bank[0]);
        macro_ce[lane][bank] = macro_we[lane][bank] | read_en[bank];
        macro_addr[lane][bank] = macro_we[lane][bank] ? pair[8:1] : read_pair[8:1];
      end
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      mem_sp_256x128 u_history (
        .clk        (clk),
        .ce         (macro_ce[lane][bank]),
        .we         (macro_we[lane][bank]),
        .addr       (macro_addr[lane][bank]),
        .wdata      ({16'b0, write_word[lane]}),
        .rdata      (macro_rdata[lane][bank]),
        .bist_sel   (bist_sel),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_check (bist_check),
        .bist_expect(bist_expect),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail[2*lane+bank])
      );
    end

    // tap products, I in the low half of each sample
    for (genvar part = 0; part < 2; part++) begin : g_part
      path_pfb_mac u_mac (
        .clk        (clk),
        .coef_digits(operand_coef[150*lane +: 150]),
        .sample     ({history[lane][84+14*part +: 14],
                      history[lane][56+14*part +: 14],
                      history[lane][28+14*part +: 14],
                      history[lane][14*part +: 14],
                      operand_sample[28*lane+14*part +: 14]}),
        .triple     ({history_triple[lane][96+16*part +: 16],
                      history_triple[lane][64+16*part +: 16],
                      history_triple[lane][32+16*part +: 16],
                      history_triple[lane][16*part +: 16],
                      operand_triple[32*lane+16*part +: 16]}),
        .result     (pfb_data[32*lane+16*part +: 16])
      );
    end
  end

  // marks and valid beside the multipliers
  always_ff @(posedge clk) begin
    if (clear) begin
      valid_pipe <= '0;
      first_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[MAC_STAGES-2:0], operand_valid};
      first_pipe <= {first_pipe[MAC_STAGES-2:0], operand_first};
    end
  end

  assign pfb_valid = valid_pipe[MAC_STAGES-1];
  assign pfb_first = first_pipe[MAC_STAGES-1];

  // a single-port macro must never see a read and a write in one cycle. the check waits
  // for the first clear, because the branch count holds no value before it
  logic cleared;

  always_ff @(posedge clk) begin
    if (clear) begin
      cleared <= 1'b1;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_check
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      assert property (@(posedge clk) disable iff (cleared !== 1'b1) !(macro_we[lane][bank] & read_en[bank]));
    end
  end

endmodule
