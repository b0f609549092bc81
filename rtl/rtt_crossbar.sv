// Lane-to-shard crossbar
module rtt_crossbar
  import rtt_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [LANES-1:0][SHARDS-1:0]        lane_valid,
  input  logic [LANES-1:0][LREC_W-1:0]        lane_record,
  output logic [SHARDS-1:0][LANES-1:0]        shard_valid,
  output logic [SHARDS-1:0][LANES*LREC_W-1:0] shard_record
);

  // Register the local reset
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= ~rst_n;
  end

  // Three stations a lane. A lane shares its record flops among the four
  // shards and keeps one valid bit for each, so every pair takes 4 cycles.
  logic [LANES-1:0][SHARDS-1:0] station_valid [4];
  logic [LANES-1:0][LREC_W-1:0] station_record [4];

  assign station_valid[0] = lane_valid;
  assign station_record[0] = lane_record;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    rtt_station #(
      .VALID_W (SHARDS),
      .DATA_W  (LREC_W)
    ) u_station_1 (
      .clk       (clk),
      .reset     (reset_q),
      .scan_en   (scan_en),
      .valid_in  (station_valid[0][l]),
      .data_in   (station_record[0][l]),
      .valid_out (station_valid[1][l]),
      .data_out  (station_record[1][l])
    );

    rtt_station #(
      .VALID_W (SHARDS),
      .DATA_W  (LREC_W)
    ) u_station_2 (
      .clk       (clk),
      .reset     (reset_q),
      .scan_en   (scan_en),
      .valid_in  (station_valid[1][l]),
      .data_in   (station_record[1][l]),
      .valid_out (station_valid[2][l]),
      .data_out  (station_record[2][l])
    );

    rtt_station #(
      .VALID_W (SHARDS),
      .DATA_W  (LREC_W)
    ) u_station_3 (
      .clk       (clk),
      .reset     (reset_q),
      .scan_en   (scan_en),
      .valid_in  (station_valid[2][l]),
      .data_in   (station_record[2][l]),
      .valid_out (station_valid[3][l]),
      .data_out  (station_record[3][l])
    );

    // Fan the last station out to every shard
    for (genvar k = 0; k < SHARDS; k++) begin : g_shard
      assign shard_valid[k][l] = station_valid[3][l][k];
      assign shard_record[k][l*LREC_W +: LREC_W] = station_record[3][l];
    end
  end

endmodule
