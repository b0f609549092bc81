// Ungated bus station
module rtt_ungated_station #(
  parameter int VALID_W = 1,
  parameter int DATA_W = 1
) (
  input  logic               clk,
  input  logic               reset,
  input  logic [VALID_W-1:0] valid_in,
  input  logic [DATA_W-1:0]  data_in,
  output logic [VALID_W-1:0] valid_out,
  output logic [DATA_W-1:0]  data_out
);

  logic [VALID_W-1:0] valid_q;
  logic [DATA_W-1:0]  data_q;

  // Pass the valid bits
  always_ff @(posedge clk) begin
    if (reset)
      valid_q <= '0;
    else
      valid_q <= valid_in;
  end

  // Load the data every cycle
  always_ff @(posedge clk) begin
    data_q <= data_in;
  end

  assign valid_out = valid_q;
  assign data_out = data_q;

endmodule
