`timescale 1ps/1ps
// behavioural partition for the top-level unit test: register file, frame marks, result stream
module aclr_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ddc_valid,
  input  logic [55:0]  ddc_data,
  input  logic [159:0] coef_data,
  input  logic         coef_first,
  input  logic         bus_req,
  input  logic         bus_we,
  input  logic [11:0]  bus_addr,
  input  logic [31:0]  bus_wdata,
  output logic         bus_ack,
  output logic [31:0]  bus_rdata,
  input  logic         seq_run,
  input  logic         seq_clear,
  input  logic [7:0]   seq_warmup,
  input  logic [15:0]  seq_frames,
  input  logic         seq_check,
  output logic         res_valid,
  output logic [63:0]  res_data,
  output logic         stat_busy,
  output logic         stat_done,
  output logic         stat_error,
  output logic         stat_bist_done,
  output logic         stat_bist_fail,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  logic [31:0] registers [4096];
  logic [63:0] stream [1040];
  logic [2:0]  ack_pipe;
  logic [11:0] addr_pipe [3];
  logic        we_pipe [3];
  logic [31:0] wdata_pipe [3];

  int          writes = 0;
  int          marks = 0;
  int          align_errors = 0;
  int          aligned = 0;
  int          first_errors = 0;
  int          clears = 0;
  int          checks = 0;
  int          run_before_mark = 0;
  logic [3:0]  tag = 'x;
  logic [31:0] origin = '0;
  logic        loaded = 1'b0;
  int          stream_pos = -1;
  int          check_delay = 0;
  int          bist_count = 0;
  logic        bist_fail_value = 1'b0;
  logic        done_q = 1'b0;
  logic        bist_done_q = 1'b0;
  int          run_cycles = 0;

  initial begin
    for (int index = 0; index < 4096; index++) begin
      registers[index] = 32'h5A000000 | index;
    end
  end

  function automatic logic [159:0] signature(input logic [8:0] pair);
    for (int field = 0; field < 10; field++) begin
      signature[16*field +: 16] = 16'hA000 ^ {3'd0, pair, field[3:0]};
    end
  endfunction

  // register bus: acknowledge two cycles after the request
  always @(posedge clk) begin
    if (!rst_n) begin
      ack_pipe <= '0;
      bus_ack <= 1'b0;
    end else begin
      ack_pipe <= {ack_pipe[1:0], bus_req};
      addr_pipe[0] <= bus_addr;
      we_pipe[0] <= bus_we;
      wdata_pipe[0] <= bus_wdata;
      addr_pipe[1] <= addr_pipe[0];
      we_pipe[1] <= we_pipe[0];
      wdata_pipe[1] <= wdata_pipe[0];
      bus_ack <= ack_pipe[1];
      if (ack_pipe[1]) begin
        if (we_pipe[1]) begin
          registers[addr_pipe[1]] <= wdata_pipe[1];
          writes <= writes + 1;
          bus_rdata <= '0;
          if (addr_pipe[1] == 12'h002 && wdata_pipe[1][0]) begin
            bist_count <= 40;
            bist_done_q <= 1'b0;
          end
        end else begin
          bus_rdata <= registers[addr_pipe[1]];
        end
      end
    end
  end

  // frame marks and the sample-coefficient alignment at the port
  always @(posedge clk) begin
    if (seq_clear) begin
      marks <= 0;
      loaded <= 1'b0;
      done_q <= 1'b0;
      clears <= clears + 1;
      run_cycles <= 0;
    end else if (seq_run) begin
      run_cycles <= run_cycles + 1;
      if (ddc_valid) begin
        tag <= ddc_data[55:52];
        if (coef_first) begin
          marks <= marks + 1;
          if (!loaded) begin
            loaded <= 1'b1;
            origin <= ddc_data[31:0];
            if (run_cycles < 2) run_before_mark <= run_before_mark + 1;
          end
          if (marks + 1 >= int'(seq_warmup) + int'(seq_frames)) begin
            done_q <= 1'b1;
          end
        end
        if ((loaded || coef_first) && !done_q) begin
          if (coef_data !== signature(9'(ddc_data[31:0] - (loaded ? origin : ddc_data[31:0])))) begin
            align_errors <= align_errors + 1;
          end else begin
            aligned <= aligned + 1;
          end
          if (loaded && coef_first != (9'(ddc_data[31:0] - origin) == 9'd0)) begin
            first_errors <= first_errors + 1;
          end
        end
      end
    end
    if (!seq_run && coef_first) begin
      first_errors <= first_errors + 1;
    end
  end

  // result stream a few cycles after the request
  always @(posedge clk) begin
    res_valid <= 1'b0;
    if (seq_check) begin
      check_delay <= 5;
      checks <= checks + 1;
    end else if (check_delay > 1) begin
      check_delay <= check_delay - 1;
    end else if (check_delay == 1) begin
      check_delay <= 0;
      stream_pos <= 0;
    end
    if (stream_pos >= 0) begin
      res_valid <= 1'b1;
      res_data <= stream[stream_pos];
      stream_pos <= stream_pos == 1039 ? -1 : stream_pos + 1;
    end
  end

  always @(posedge clk) begin
    if (bist_count > 0) begin
      bist_count <= bist_count - 1;
      if (bist_count == 1) begin
        bist_done_q <= 1'b1;
      end
    end
  end

  assign stat_done = done_q;
  assign stat_busy = seq_run | (stream_pos >= 0) | (check_delay > 0) | (bist_count > 0);
  assign stat_error = 1'b0;
  assign stat_bist_done = bist_done_q;
  assign stat_bist_fail = bist_done_q & bist_fail_value;
  assign scan_out = '0;

endmodule
