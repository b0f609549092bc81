// Two-flop synchronizer
module rtt_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic stage_1_q;
  logic stage_2_q;

  // Leave these flops without reset, since the input is the reset itself
  always_ff @(posedge clk) begin
    stage_1_q <= async_in;
    stage_2_q <= stage_1_q;
  end

  assign sync_out = stage_2_q;

endmodule
