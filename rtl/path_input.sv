module path_input (
  input  logic         clk,
  input  logic         run,
  input  logic         ddc_valid,
  input  logic [55:0]  ddc_data,
  input  logic [159:0] coef_data,
  input  logic         coef_first,
  output logic         in_valid,
  output logic [55:0]  in_data,
  output logic [159:0] in_coef,
  output logic         in_first
);

  logic         pin_valid;
  logic [55:0]  pin_data;
  logic [159:0] pin_coef;
  logic         pin_first;
  logic         filter_valid;
  logic [55:0]  filter_data;
  logic [159:0] filter_coef;
  logic         filter_first;

  // pin registers
  always_ff @(posedge clk) begin
    pin_valid <= ddc_valid;
    pin_data <= ddc_data;
    pin_coef <= coef_data;
    pin_first <= coef_first;
  end

  // registers beside the filter, marks only within a run
  always_ff @(posedge clk) begin
    filter_valid <= pin_valid;
    filter_data <= pin_data;
    filter_coef <= pin_coef;
    filter_first <= pin_first & run;
  end

  assign in_valid = filter_valid;
  assign in_data = filter_data;
  assign in_coef = filter_coef;
  assign in_first = filter_first;

endmodule
