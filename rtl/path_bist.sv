module path_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [12:0] fail,
  output logic        bist_sel,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_check,
  output logic        bist_expect,
  output logic        bist_clear,
  output logic        done,
  output logic [12:0] result
);

  // the last compare reaches the sticky flags four cycles after the last read leaves
  // the engine; the rest is margin for the fail outputs
  localparam logic [3:0] DRAIN_CYCLES = 4'd8;

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    MARCH,
    DRAIN
  } state_t;

  state_t     state;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic [3:0] drain;
  logic       single;
  logic       reading;
  logic       writing;
  logic       downward;
  logic       next_downward;
  logic       last_operation;
  logic       last_address;
  logic       finishing;
  logic       write_value;
  logic       read_value;
  logic [1:0] check_delay;
  logic [1:0] expect_delay;

  // march c-: w0 up; r0 w1 up; r1 w0 up; r0 w1 down; r1 w0 down; r0 up
  assign single = (element == 3'd0) | (element == 3'd5);
  assign reading = (state == MARCH) & ((element == 3'd5) | ((element != 3'd0) & !second));
  assign writing = (state == MARCH) & !reading;
  assign downward = (element == 3'd3) | (element == 3'd4);
  assign next_downward = (element == 3'd2) | (element == 3'd3);
  assign last_operation = single | second;
  assign last_address = downward ? (address == 8'd0) : (address == 8'd255);
  assign write_value = (element == 3'd1) | (element == 3'd3);
  assign read_value = (element == 3'd2) | (element == 3'd4);
  assign finishing = (state == DRAIN) & (drain == DRAIN_CYCLES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= '0;
      address <= '0;
      second <= 1'b0;
      drain <= '0;
      done <= 1'b0;
      result <= '0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= CLEAR;
          end
        end
        CLEAR: begin
          state <= MARCH;
          element <= '0;
          address <= '0;
          second <= 1'b0;
        end
        MARCH: begin
          second <= !single & !second;
          if (last_operation) begin
            if (!last_address) begin
              address <= downward ? address - 8'd1 : address + 8'd1;
            end else if (element == 3'd5) begin
              state <= DRAIN;
              drain <= '0;
            end else begin
              element <= element + 3'd1;
              address <= next_downward ? 8'd255 : 8'd0;
            end
          end
        end
        DRAIN: begin
          drain <= drain + 4'd1;
          if (finishing) begin
            state <= IDLE;
            result <= fail;
            done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // a read shows at the wrapper output two cycles after the macro takes it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_delay <= '0;
    end else begin
      check_delay <= {check_delay[0], reading};
    end
  end

  always_ff @(posedge clk) begin
    expect_delay <= {expect_delay[0], read_value};
  end

  // one register stage towards every wrapper
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_sel <= 1'b0;
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_check <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_sel <= (state != IDLE) & !finishing;
      bist_ce <= state == MARCH;
      bist_we <= writing;
      bist_check <= check_delay[1];
      bist_clear <= state == CLEAR;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= address;
    bist_data <= write_value;
    bist_expect <= expect_delay[1];
  end

endmodule
