// Post-reset clear timer
module rtt_clear_timer #(
  parameter int LENGTH = 256,
  localparam int COUNT_W = $clog2(LENGTH)
) (
  input  logic               clk,
  input  logic               reset,
  output logic               active,
  output logic [COUNT_W-1:0] count
);

  logic               active_q;
  logic [COUNT_W-1:0] count_q;

  // Run for LENGTH cycles from the first cycle out of reset
  always_ff @(posedge clk) begin
    if (reset) begin
      active_q <= 1'b1;
      count_q <= '0;
    end else if (active_q) begin
      active_q <= count_q != COUNT_W'(LENGTH - 1);
      count_q <= count_q + 1'b1;
    end
  end

  assign active = active_q;
  assign count = count_q;

endmodule
