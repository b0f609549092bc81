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

  // Three stations a lane, with one valid bit for each shard, so every pair
  // takes 4 cycles. The third is split into a west copy for partitions 0 and
  // 2 and an east copy for 1 and 3, because their shard inputs lie at mirrored
  // places along the centre channel and one copy would drive the whole span.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    // Load station 1 every cycle, since a gate there would take its enable
    // from the lane's output register. The valid bits skip it and reach the
    // gate of station 2 a cycle ahead of the record.
    logic [LREC_W-1:0] station_1_record_q;

    always_ff @(posedge clk) begin
      station_1_record_q <= lane_record[l];
    end

    logic [SHARDS-1:0] middle_valid;
    logic [LREC_W-1:0] middle_record;

    rtt_station #(
      .VALID_W (SHARDS),
      .DATA_W  (LREC_W)
    ) u_station_2 (
      .clk       (clk),
      .reset     (reset_q),
      .scan_en   (scan_en),
      .valid_in  (lane_valid[l]),
      .data_in   (station_1_record_q),
      .valid_out (middle_valid),
      .data_out  (middle_record)
    );

    // Split the last station by side
    logic [1:0]        west_valid;
    logic [LREC_W-1:0] west_record;
    logic [1:0]        east_valid;
    logic [LREC_W-1:0] east_record;

    rtt_station #(
      .VALID_W (2),
      .DATA_W  (LREC_W),
      .LAST    (1'b1)
    ) u_station_3_west (
      .clk       (clk),
      .reset     (reset_q),
      .scan_en   (scan_en),
      .valid_in  ({middle_valid[2], middle_valid[0]}),
      .data_in   (middle_record),
      .valid_out (west_valid),
      .data_out  (west_record)
    );

    rtt_station #(
      .VALID_W (2),
      .DATA_W  (LREC_W),
      .LAST    (1'b1)
    ) u_station_3_east (
      .clk       (clk),
      .reset     (reset_q),
      .scan_en   (scan_en),
      .valid_in  ({middle_valid[3], middle_valid[1]}),
      .data_in   (middle_record),
      .valid_out (east_valid),
      .data_out  (east_record)
    );

    // Fan each copy out to its two shards
    assign shard_valid[0][l] = west_valid[0];
    assign shard_valid[2][l] = west_valid[1];
    assign shard_valid[1][l] = east_valid[0];
    assign shard_valid[3][l] = east_valid[1];
    assign shard_record[0][l*LREC_W +: LREC_W] = west_record;
    assign shard_record[2][l*LREC_W +: LREC_W] = west_record;
    assign shard_record[1][l*LREC_W +: LREC_W] = east_record;
    assign shard_record[3][l*LREC_W +: LREC_W] = east_record;
  end

endmodule
