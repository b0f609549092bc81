// Reset synchronizer and distribution tree
module rtt_reset_tree #(
  parameter int PARTITIONS = 4,
  parameter int UNITS = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  output logic [PARTITIONS-1:0] partition_rst_n,
  output logic [UNITS-1:0]      unit_rst_n
);

  logic                        sync_rst_n;
  logic                        stage_1_q;
  logic [PARTITIONS+UNITS-1:0] stage_2_q;

  // Synchronize the pin
  rtt_sync u_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (sync_rst_n)
  );

  // Register stage 1 beside the synchronizer
  always_ff @(posedge clk) begin
    stage_1_q <= sync_rst_n;
  end

  // Register stage 2 with one flop for each destination, which synthesis
  // must keep apart so that each can be placed near its loads
  always_ff @(posedge clk) begin
    stage_2_q <= {(PARTITIONS + UNITS){stage_1_q}};
  end

  assign partition_rst_n = stage_2_q[PARTITIONS-1:0];
  assign unit_rst_n = stage_2_q[PARTITIONS+UNITS-1:PARTITIONS];

endmodule
