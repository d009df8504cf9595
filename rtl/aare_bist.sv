module aare_bist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       start,
  output logic       busy,
  output logic [7:0] result,
  input  logic [7:0] fail,

  output logic       bist_sel,
  output logic       bist_ce,
  output logic       bist_we,
  output logic [7:0] bist_addr,
  output logic       bist_data,
  output logic       bist_check,
  output logic       bist_expect,
  output logic       bist_clear
);

  typedef enum logic [1:0] {
    TEST_IDLE,
    TEST_PREPARE,
    TEST_MARCH,
    TEST_DRAIN
  } test_state_t;

  // march c-: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up
  localparam logic [7:0] ELEMENT_READS = 8'b00111110;
  localparam logic [7:0] ELEMENT_WRITES = 8'b00011111;
  localparam logic [7:0] ELEMENT_DOWN = 8'b00011000;
  localparam logic [7:0] READ_VALUE = 8'b00010100;
  localparam logic [7:0] WRITE_VALUE = 8'b00001010;

  logic        gclk;
  logic        gate_en;
  logic        pending;
  test_state_t state;
  logic [2:0]  element;
  logic [7:0]  address;
  logic        phase;
  logic [2:0]  wait_count;
  logic        op_write;
  logic        last_op;
  logic        last_address;
  logic        sel_q;
  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic        data_q;
  logic        clear_q;
  logic [1:0]  check_pipe;
  logic        expect_q;
  logic [1:0]  expect_pipe;
  logic [7:0]  result_q;

  // unit clock gate, opened by the request before the engine sees it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_en <= 1'b1;
      pending <= 1'b0;
    end else begin
      gate_en <= start | pending | (state != TEST_IDLE);
      if (start) begin
        pending <= 1'b1;
      end else if (state != TEST_IDLE) begin
        pending <= 1'b0;
      end
    end
  end

  cell_clock_gate u_gate (
    .clk    (clk),
    .en     (gate_en),
    .test_en(scan_en),
    .gclk   (gclk)
  );

  assign busy = pending | (state != TEST_IDLE);

  // march sequence
  assign op_write = ELEMENT_WRITES[element] & (phase | ~ELEMENT_READS[element]);
  assign last_op = ~ELEMENT_WRITES[element] | phase | ~ELEMENT_READS[element];
  assign last_address = ELEMENT_DOWN[element] ? address == 8'd0 : address == 8'd255;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      state <= TEST_IDLE;
      sel_q <= 1'b0;
      ce_q <= 1'b0;
      clear_q <= 1'b0;
      check_pipe <= '0;
    end else begin
      ce_q <= 1'b0;
      clear_q <= 1'b0;
      check_pipe <= {check_pipe[0], ce_q & ~we_q};
      case (state)
        TEST_IDLE: begin
          if (pending) begin
            state <= TEST_PREPARE;
            sel_q <= 1'b1;
            wait_count <= 3'd0;
          end
        end
        TEST_PREPARE: begin
          clear_q <= wait_count == 3'd0;
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd3) begin
            state <= TEST_MARCH;
            element <= 3'd0;
            address <= 8'd0;
            phase <= 1'b0;
          end
        end
        TEST_MARCH: begin
          ce_q <= 1'b1;
          we_q <= op_write;
          addr_q <= address;
          data_q <= WRITE_VALUE[element];
          expect_q <= READ_VALUE[element];
          if (!last_op) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (!last_address) begin
              address <= ELEMENT_DOWN[element] ? address - 8'd1 : address + 8'd1;
            end else if (element == 3'd5) begin
              state <= TEST_DRAIN;
              wait_count <= 3'd0;
            end else begin
              element <= element + 3'd1;
              address <= ELEMENT_DOWN[element + 3'd1] ? 8'd255 : 8'd0;
            end
          end
        end
        default: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd6) begin
            state <= TEST_IDLE;
            sel_q <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    expect_pipe <= {expect_pipe[0], expect_q};
  end

  // fail flags settle a few cycles after the last check
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      result_q <= '0;
    end else if (state == TEST_DRAIN && wait_count == 3'd6) begin
      result_q <= fail;
    end
  end

  assign result = result_q;
  assign bist_sel = sel_q;
  assign bist_ce = ce_q;
  assign bist_we = we_q;
  assign bist_addr = addr_q;
  assign bist_data = data_q;
  assign bist_check = check_pipe[1];
  assign bist_expect = expect_pipe[1];
  assign bist_clear = clear_q;

endmodule
