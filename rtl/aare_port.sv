module aare_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         coef_clk,

  input  logic         ddc_valid_in,
  input  logic [55:0]  ddc_data_in,
  input  logic [159:0] coef_word,
  input  logic         coef_first_in,
  input  logic         mark_enable,
  input  logic         bus_req_in,
  input  logic         bus_we_in,
  input  logic [11:0]  bus_addr_in,
  input  logic [31:0]  bus_wdata_in,
  output logic         bus_ack_out,
  output logic [31:0]  bus_rdata_out,
  input  logic         seq_run_in,
  input  logic         seq_clear_in,
  input  logic [7:0]   seq_warmup_in,
  input  logic [15:0]  seq_frames_in,
  input  logic         seq_check_in,
  output logic         res_valid_out,
  output logic [63:0]  res_data_out,
  output logic         stat_busy_out,
  output logic         stat_done_out,
  output logic         stat_error_out,
  output logic         stat_bist_done_out,
  output logic         stat_bist_fail_out,

  output logic         ddc_valid,
  output logic [55:0]  ddc_data,
  output logic [159:0] coef_data,
  output logic         coef_first,
  output logic         bus_req,
  output logic         bus_we,
  output logic [11:0]  bus_addr,
  output logic [31:0]  bus_wdata,
  input  logic         bus_ack,
  input  logic [31:0]  bus_rdata,
  output logic         seq_run,
  output logic         seq_clear,
  output logic [7:0]   seq_warmup,
  output logic [15:0]  seq_frames,
  output logic         seq_check,
  input  logic         res_valid,
  input  logic [63:0]  res_data,
  input  logic         stat_busy,
  input  logic         stat_done,
  input  logic         stat_error,
  input  logic         stat_bist_done,
  input  logic         stat_bist_fail
);

  // controls towards the partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ddc_valid <= 1'b0;
      coef_first <= 1'b0;
      bus_req <= 1'b0;
      seq_run <= 1'b0;
      seq_clear <= 1'b0;
      seq_check <= 1'b0;
    end else begin
      ddc_valid <= ddc_valid_in;
      coef_first <= coef_first_in & mark_enable;
      bus_req <= bus_req_in;
      seq_run <= seq_run_in;
      seq_clear <= seq_clear_in;
      seq_check <= seq_check_in;
    end
  end

  always_ff @(posedge clk) begin
    ddc_data <= ddc_data_in;
    bus_we <= bus_we_in;
    bus_addr <= bus_addr_in;
    bus_wdata <= bus_wdata_in;
    seq_warmup <= seq_warmup_in;
    seq_frames <= seq_frames_in;
  end

  // coefficient branch register at the die centre
  always_ff @(posedge coef_clk) begin
    coef_data <= coef_word;
  end

  // results and status from the partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_ack_out <= 1'b0;
      res_valid_out <= 1'b0;
      stat_busy_out <= 1'b0;
      stat_done_out <= 1'b0;
      stat_error_out <= 1'b0;
      stat_bist_done_out <= 1'b0;
      stat_bist_fail_out <= 1'b0;
    end else begin
      bus_ack_out <= bus_ack;
      res_valid_out <= res_valid;
      stat_busy_out <= stat_busy;
      stat_done_out <= stat_done;
      stat_error_out <= stat_error;
      stat_bist_done_out <= stat_bist_done;
      stat_bist_fail_out <= stat_bist_fail;
    end
  end

  always_ff @(posedge clk) begin
    bus_rdata_out <= bus_rdata;
    res_data_out <= res_data;
  end

endmodule
