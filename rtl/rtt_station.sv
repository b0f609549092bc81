// Gated bus station
module rtt_station #(
  parameter int VALID_W = 1,
  parameter int DATA_W = 1,
  parameter bit LAST = 1'b0
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic [VALID_W-1:0] valid_in,
  input  logic [DATA_W-1:0]  data_in,
  output logic [VALID_W-1:0] valid_out,
  output logic [DATA_W-1:0]  data_out
);

  // The valid runs one cycle ahead of the data, so that the gate enable comes
  // from a register beside the gate and not across the hop from the last
  // station. Only the last station of a chain puts it back beside its data.
  logic [VALID_W-1:0] enable_q;
  logic [DATA_W-1:0]  data_q;
  logic               data_clk;

  // Register the valid of the coming data
  always_ff @(posedge clk) begin
    if (reset)
      enable_q <= '0;
    else
      enable_q <= valid_in;
  end

  // Load data only with a valid
  rtt_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (|enable_q),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= data_in;
  end

  assign data_out = data_q;

  // Pass the valid on ahead, or align it at the end of the chain
  if (LAST) begin : g_last
    logic [VALID_W-1:0] valid_q;

    always_ff @(posedge clk) begin
      if (reset)
        valid_q <= '0;
      else
        valid_q <= enable_q;
    end

    assign valid_out = valid_q;
  end else begin : g_ahead
    assign valid_out = enable_q;
  end

endmodule
