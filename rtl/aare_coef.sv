module aare_coef (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         gclk,

  input  logic         run,
  input  logic         read,
  input  logic [8:0]   addr,
  input  logic         first,
  output logic [159:0] word,
  output logic         word_first,

  input  logic         acc_req,
  input  logic         acc_we,
  input  logic [12:0]  acc_index,
  input  logic [15:0]  acc_wdata,
  output logic         acc_done,
  output logic [15:0]  acc_rdata,
  input  logic         fill_req,
  input  logic [19:0]  fill_word,
  output logic         fill_busy,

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

  typedef enum logic [1:0] {
    OP_IDLE,
    OP_READ,
    OP_WAIT,
    OP_WRITE
  } op_state_t;

  op_state_t     op_state;
  logic          op_fill;
  logic          op_write;
  logic [1:0]    op_banks;
  logic [7:0]    op_addr;
  logic [9:0]    op_fields;
  logic [15:0]   op_value;
  logic [3:0]    op_field;
  logic          op_bank;
  logic          done_q;
  logic [15:0]   rdata_q;
  logic          gate_en;

  logic [3:0]    access_field;
  logic [8:0]    access_pair;
  logic [9:0]    fill_fields;

  logic [1:0]    bank_pipe;
  logic [1:0]    first_pipe;
  logic [1:0]    macro_ce;
  logic          macro_we;
  logic [7:0]    macro_addr;
  logic [1:0][159:0] rdata;
  logic [1:0][159:0] merged;
  logic [1:0][127:0] rdata_high;

  logic          bist_sel_q;
  logic          bist_ce_q;
  logic          bist_we_q;
  logic [7:0]    bist_addr_q;
  logic          bist_data_q;
  logic          bist_check_q;
  logic          bist_expect_q;
  logic          bist_clear_q;

  // unit clock gate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_en <= 1'b1;
    end else begin
      gate_en <= run | acc_req | fill_req | (op_state != OP_IDLE) | bist_sel | bist_sel_q;
    end
  end

  cell_clock_gate u_gate (
    .clk    (clk),
    .en     (gate_en),
    .test_en(scan_en),
    .gclk   (gclk)
  );

  // register access: h[n] is tap n >> 10 of branch n mod 1024
  assign access_pair = acc_index[9:1];
  assign access_field = acc_index[0] ? 4'd5 + {1'b0, acc_index[12:10]} : {1'b0, acc_index[12:10]};

  always_comb begin
    if (fill_word[19]) begin
      fill_fields = 10'h3FF;
    end else begin
      fill_fields = '0;
      for (int tap = 0; tap < 5; tap++) begin
        if (fill_word[18:16] == tap[2:0]) begin
          fill_fields[tap] = 1'b1;
          fill_fields[5+tap] = 1'b1;
        end
      end
    end
  end

  // read, wait two cycles for the wrapper, then write the merged word or take the field
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_state <= OP_IDLE;
      op_fill <= 1'b0;
      done_q <= 1'b0;
    end else begin
      done_q <= 1'b0;
      case (op_state)
        OP_IDLE: begin
          if (acc_req) begin
            op_state <= OP_READ;
            op_fill <= 1'b0;
          end else if (fill_req) begin
            op_state <= OP_READ;
            op_fill <= 1'b1;
          end
        end
        OP_READ: begin
          op_state <= OP_WAIT;
        end
        OP_WAIT: begin
          op_state <= OP_WRITE;
        end
        default: begin
          if (op_fill && op_addr != 8'd255) begin
            op_state <= OP_READ;
          end else begin
            op_state <= OP_IDLE;
            op_fill <= 1'b0;
            done_q <= ~op_fill;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (op_state == OP_IDLE) begin
      if (acc_req) begin
        op_write <= acc_we;
        op_banks <= access_pair[8] ? 2'b10 : 2'b01;
        op_bank <= access_pair[8];
        op_addr <= access_pair[7:0];
        op_field <= access_field;
        op_fields <= 10'b1 << access_field;
        op_value <= acc_wdata;
      end else begin
        op_write <= 1'b1;
        op_banks <= 2'b11;
        op_bank <= 1'b0;
        op_addr <= 8'd0;
        op_field <= 4'd0;
        op_fields <= fill_fields;
        op_value <= fill_word[15:0];
      end
    end else if (op_state == OP_WRITE) begin
      op_addr <= op_addr + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (op_state == OP_WRITE && !op_write) begin
      for (int field = 0; field < 10; field++) begin
        if (op_field == field[3:0]) begin
          rdata_q <= rdata[op_bank][16*field +: 16];
        end
      end
    end
  end

  assign acc_done = done_q;
  assign acc_rdata = rdata_q;
  assign fill_busy = op_fill;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int field = 0; field < 10; field++) begin
        merged[bank][16*field +: 16] = op_fields[field] ? op_value : rdata[bank][16*field +: 16];
      end
    end
  end

  // macro pins: the broadcast read owns them during a run
  always_comb begin
    if (read) begin
      macro_ce = addr[8] ? 2'b10 : 2'b01;
      macro_we = 1'b0;
      macro_addr = addr[7:0];
    end else begin
      macro_ce = (op_state == OP_READ || (op_state == OP_WRITE && op_write)) ? op_banks : 2'b00;
      macro_we = op_state == OP_WRITE;
      macro_addr = op_addr;
    end
  end

  // memory test fan-out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_sel_q <= 1'b0;
    end else begin
      bist_sel_q <= bist_sel;
    end
  end

  always_ff @(posedge clk) begin
    bist_ce_q <= bist_ce;
    bist_we_q <= bist_we;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
    bist_check_q <= bist_check;
    bist_expect_q <= bist_expect;
    bist_clear_q <= bist_clear;
  end

  // two side by side for the width, two deep for the pairs
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    mem_sp_256x128 u_low (
      .clk        (gclk),
      .ce         (macro_ce[bank]),
      .we         (macro_we),
      .addr       (macro_addr),
      .wdata      (merged[bank][127:0]),
      .rdata      (rdata[bank][127:0]),
      .bist_sel   (bist_sel_q),
      .bist_ce    (bist_ce_q),
      .bist_we    (bist_we_q),
      .bist_addr  (bist_addr_q),
      .bist_data  (bist_data_q),
      .bist_check (bist_check_q),
      .bist_expect(bist_expect_q),
      .bist_clear (bist_clear_q),
      .bist_fail  (bist_fail[2*bank])
    );

    mem_sp_256x128 u_high (
      .clk        (gclk),
      .ce         (macro_ce[bank]),
      .we         (macro_we),
      .addr       (macro_addr),
      .wdata      ({96'd0, merged[bank][159:128]}),
      .rdata      (rdata_high[bank]),
      .bist_sel   (bist_sel_q),
      .bist_ce    (bist_ce_q),
      .bist_we    (bist_we_q),
      .bist_addr  (bist_addr_q),
      .bist_data  (bist_data_q),
      .bist_check (bist_check_q),
      .bist_expect(bist_expect_q),
      .bist_clear (bist_clear_q),
      .bist_fail  (bist_fail[2*bank+1])
    );

    assign rdata[bank][159:128] = rdata_high[bank][31:0];
  end

  // output select follows the read by the wrapper's two cycles: a word read in cycle t is on
  // word in t+2 and leaves the branch register in t+3
  always_ff @(posedge gclk) begin
    bank_pipe <= {bank_pipe[0], addr[8]};
  end

  assign word = rdata[bank_pipe[1]];

  // frame marks on the ungated clock, emptied as soon as the run phase ends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pipe <= '0;
    end else begin
      first_pipe <= {first_pipe[0] & read, first & read};
    end
  end

  assign word_first = first_pipe[1];

endmodule
