// Registered bus station
module rtt_station #(
  parameter int VALID_W = 1,
  parameter int DATA_W = 1
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic [VALID_W-1:0] valid_in,
  input  logic [DATA_W-1:0]  data_in,
  output logic [VALID_W-1:0] valid_out,
  output logic [DATA_W-1:0]  data_out
);

  logic [VALID_W-1:0] valid_q;
  logic [DATA_W-1:0]  data_q;
  logic               data_clk;

  // Pass the valid bits
  always_ff @(posedge clk) begin
    if (reset)
      valid_q <= '0;
    else
      valid_q <= valid_in;
  end

  // Load data only with a valid
  rtt_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (|valid_in),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= data_in;
  end

  assign valid_out = valid_q;
  assign data_out = data_q;

endmodule
