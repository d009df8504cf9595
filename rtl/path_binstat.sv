module path_binstat (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic [3:0]        video,
  input  logic              acc_valid,
  input  logic              acc_first,
  input  logic              acc_last,
  input  logic [8:0]        acc_bin,
  input  logic [31:0]       acc_low,
  input  logic [31:0]       acc_high,
  input  logic              check,
  input  logic [15:0][63:0] power,
  output logic              res_valid,
  output logic [63:0]       res_data,
  input  logic              read,
  input  logic [9:0]        read_bin,
  input  logic              read_peak,
  output logic              read_valid,
  output logic [31:0]       read_data,
  output logic              done,
  output logic              busy,
  output logic              streaming,
  input  logic              bist_sel,
  input  logic              bist_ce,
  input  logic              bist_we,
  input  logic [7:0]        bist_addr,
  input  logic              bist_data,
  input  logic              bist_check,
  input  logic              bist_expect,
  input  logic              bist_clear,
  output logic [3:0]        bist_fail
);

  localparam int CHANNELS = aclr_pkg::CHANNELS;
  localparam int STREAM_WORDS = CHANNELS + aclr_pkg::BRANCHES;
  localparam logic [10:0] STREAM_END = 11'(STREAM_WORDS - 1);
  localparam logic [10:0] FIRST_READ = 11'(CHANNELS - 2);
  localparam logic [10:0] LAST_READ = 11'(STREAM_WORDS - 3);

  logic [1:0][1:0]       bank_ce;
  logic [1:0][1:0]       bank_we;
  logic [1:0][1:0][7:0]  bank_addr;
  logic [1:0][1:0][63:0] bank_rdata;

  logic                  update_read;
  logic                  valid_1;
  logic                  valid_2;
  logic                  valid_3;
  logic                  valid_4;
  logic                  valid_5;
  logic                  first_1;
  logic                  first_2;
  logic                  last_1;
  logic                  last_2;
  logic                  last_3;
  logic                  last_4;
  logic                  last_5;
  logic [8:0]            bin_1;
  logic [8:0]            bin_2;
  logic [8:0]            bin_3;
  logic [8:0]            bin_4;
  logic [8:0]            bin_5;
  logic [1:0][31:0]      power_1;
  logic [1:0][31:0]      power_2;
  logic [1:0][63:0]      stored;
  logic [1:0][31:0]      previous;
  logic [1:0][32:0]      difference_3;
  logic [1:0][31:0]      average_3;
  logic [1:0][31:0]      peak_3;
  logic [1:0][32:0]      step_4;
  logic [1:0][31:0]      average_4;
  logic [1:0][31:0]      peak_4;
  logic [1:0][63:0]      word_5;

  logic                  stream_active;
  logic [10:0]           stream_position;
  logic                  stream_read;
  logic [9:0]            stream_bin;
  logic [1:0]            stream_select_1;
  logic [1:0]            stream_select_2;
  logic [63:0]           stream_word;

  logic                  read_1;
  logic                  read_2;
  logic [1:0]            read_select_1;
  logic [1:0]            read_select_2;
  logic                  read_peak_1;
  logic                  read_peak_2;
  logic [63:0]           read_word;

  // statistics banks, lane l bank k holds bins 512 l + 256 k + address
  for (genvar l = 0; l < 2; l++) begin : g_lane
    for (genvar k = 0; k < 2; k++) begin : g_bank
      mem_sp_256x64 u_bank (
        .clk        (clk),
        .ce         (bank_ce[l][k]),
        .we         (bank_we[l][k]),
        .addr       (bank_addr[l][k]),
        .wdata      (word_5[l]),
        .rdata      (bank_rdata[l][k]),
        .bist_sel   (bist_sel),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_check (bist_check),
        .bist_expect(bist_expect),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail[2*l+k])
      );
    end
  end

  // bank ports: the write-back of the update comes five cycles after its read, so it
  // meets the other bank's read while bin bit 8 alternates. should it meet a read of
  // its own bank (a frame mark out of step), the write goes first and the read is lost
  assign update_read = acc_valid & !acc_first;
  assign stream_bin = 10'(stream_position - FIRST_READ);

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int k = 0; k < 2; k++) begin
        logic write;
        logic update;
        logic streamed;
        logic requested;
        write = valid_5 & (bin_5[8] == k[0]);
        update = update_read & (acc_bin[8] == k[0]);
        streamed = stream_read & (stream_bin[9:8] == {l[0], k[0]});
        requested = read & (read_bin[9:8] == {l[0], k[0]});
        bank_ce[l][k] = write | update | streamed | requested;
        bank_we[l][k] = write;
        if (write) begin
          bank_addr[l][k] = bin_5[7:0];
        end else if (update) begin
          bank_addr[l][k] = acc_bin[7:0];
        end else if (streamed) begin
          bank_addr[l][k] = stream_bin[7:0];
        end else begin
          bank_addr[l][k] = read_bin[7:0];
        end
      end
    end
  end

  // update: read, average and peak, write back
  always_ff @(posedge clk) begin
    bin_1 <= acc_bin;
    bin_2 <= bin_1;
    bin_3 <= bin_2;
    bin_4 <= bin_3;
    bin_5 <= bin_4;
    power_1[0] <= acc_low;
    power_1[1] <= acc_high;
    power_2 <= power_1;
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      stored[l] = bin_2[8] ? bank_rdata[l][1] : bank_rdata[l][0];
      previous[l] = first_2 ? power_2[l] : stored[l][31:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      difference_3[l] <= {1'b0, power_2[l]} - {1'b0, previous[l]};
      average_3[l] <= previous[l];
      if (first_2 || (power_2[l] > stored[l][63:32])) begin
        peak_3[l] <= power_2[l];
      end else begin
        peak_3[l] <= stored[l][63:32];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      step_4[l] <= $signed(difference_3[l]) >>> video;
      average_4[l] <= average_3[l];
      peak_4[l] <= peak_3[l];
    end
  end

  // the new average lies between the old one and P, so 32 bits hold it
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      word_5[l] <= {peak_4[l], average_4[l] + step_4[l][31:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      first_1 <= 1'b0;
      first_2 <= 1'b0;
      last_1 <= 1'b0;
      last_2 <= 1'b0;
      last_3 <= 1'b0;
      last_4 <= 1'b0;
      last_5 <= 1'b0;
    end else begin
      valid_1 <= acc_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      first_1 <= acc_valid & acc_first;
      first_2 <= first_1;
      last_1 <= acc_valid & acc_last;
      last_2 <= last_1;
      last_3 <= last_2;
      last_4 <= last_3;
      last_5 <= last_4;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      done <= 1'b0;
    end else if (last_5) begin
      done <= 1'b1;
    end
  end

  assign busy = acc_valid | valid_1 | valid_2 | valid_3 | valid_4 | valid_5;

  // result stream: channel sums, then bins in natural order, read two cycles ahead
  assign stream_read = stream_active & (stream_position >= FIRST_READ) & (stream_position <= LAST_READ);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
      stream_position <= '0;
      res_valid <= 1'b0;
    end else begin
      if (check & !stream_active) begin
        stream_active <= 1'b1;
        stream_position <= '0;
      end else if (stream_active) begin
        stream_position <= stream_position + 11'd1;
        if (stream_position == STREAM_END) begin
          stream_active <= 1'b0;
        end
      end
      res_valid <= stream_active;
    end
  end

  always_ff @(posedge clk) begin
    stream_select_1 <= stream_bin[9:8];
    stream_select_2 <= stream_select_1;
  end

  assign stream_word = bank_rdata[stream_select_2[1]][stream_select_2[0]];

  always_ff @(posedge clk) begin
    if (stream_position < 11'(CHANNELS)) begin
      res_data <= power[stream_position[3:0]];
    end else begin
      res_data <= stream_word;
    end
  end

  assign streaming = stream_active | res_valid;

  // register reads of A and M
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_1 <= 1'b0;
      read_2 <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_1 <= read;
      read_2 <= read_1;
      read_valid <= read_2;
    end
  end

  always_ff @(posedge clk) begin
    read_select_1 <= read_bin[9:8];
    read_select_2 <= read_select_1;
    read_peak_1 <= read_peak;
    read_peak_2 <= read_peak_1;
  end

  assign read_word = bank_rdata[read_select_2[1]][read_select_2[0]];

  always_ff @(posedge clk) begin
    read_data <= read_peak_2 ? read_word[63:32] : read_word[31:0];
  end

endmodule
