// Two-flop synchronizer
module rtt_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic stage_1_q;
  logic stage_2_q;

  // No reset: the input is itself the reset
  always_ff @(posedge clk) begin
    stage_1_q <= async_in;
    stage_2_q <= stage_1_q;
  end

  assign sync_out = stage_2_q;

endmodule
