module aare_ddc (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ddc_valid,
  input  logic [3:0][55:0] ddc_data,
  output logic             sample_valid,
  output logic             spine_valid,
  output logic [3:0][55:0] spine_data
);

  // pin register at the south edge, then three stages up the spine; with the partition port
  // register a pair reaches the partitions five cycles after the pins
  localparam int SPINE_STAGES = 3;

  logic                                pin_valid;
  logic [3:0][55:0]                    pin_data;
  logic [SPINE_STAGES-1:0]             stage_valid;
  logic [SPINE_STAGES-1:0][3:0][55:0]  stage_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      stage_valid <= '0;
    end else begin
      pin_valid <= ddc_valid;
      stage_valid <= {stage_valid[SPINE_STAGES-2:0], pin_valid};
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= ddc_data;
    stage_data <= {stage_data[SPINE_STAGES-2:0], pin_data};
  end

  assign sample_valid = pin_valid;
  assign spine_valid = stage_valid[SPINE_STAGES-1];
  assign spine_data = stage_data[SPINE_STAGES-1];

endmodule
