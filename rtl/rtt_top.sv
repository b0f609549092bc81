// Ashtabula-RTT top
module rtt_top
  import rtt_pkg::*;
(
  input  logic [3:0]   parser_valid,
  input  logic [127:0] parser_src_addr,
  input  logic [127:0] parser_dst_addr,
  input  logic [63:0]  parser_src_port,
  input  logic [63:0]  parser_dst_port,
  input  logic [127:0] parser_seq,
  input  logic [127:0] parser_ack,
  input  logic [35:0]  parser_flags,
  input  logic [63:0]  parser_payload_len,
  input  logic [127:0] parser_timestamp,

  input  logic         clk,
  input  logic         rst_n,

  output logic [3:0]   sample_valid,
  output logic [383:0] sample_data,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  // The top's own chains 0 to 7 are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]  scan_out
);

  localparam int PARTITIONS = 4;
  localparam int UNIT_PARSER = 0;
  localparam int UNIT_CROSSBAR = 1;
  localparam int UNIT_ESTIMATOR = 2;
  localparam int UNIT_REGS = 3;
  localparam int UNIT_LINKS = 4;
  localparam int UNITS = 5;

  // Distribute the reset
  logic [PARTITIONS-1:0] partition_rst_n;
  logic [UNITS-1:0]      unit_rst_n;

  rtt_reset_tree #(
    .PARTITIONS (PARTITIONS),
    .UNITS      (UNITS)
  ) u_reset_tree (
    .clk             (clk),
    .rst_n           (rst_n),
    .partition_rst_n (partition_rst_n),
    .unit_rst_n      (unit_rst_n)
  );

  // Carry parser records to the lanes
  logic [LANES-1:0]             lane_in_valid;
  logic [LANES-1:0][SLOT_W-1:0] lane_in_record;
  logic                         clearing;
  logic [31:0]                  parser_records;
  logic [31:0]                  parser_clear_drops;

  rtt_parser_stations u_parser (
    .clk                (clk),
    .rst_n              (unit_rst_n[UNIT_PARSER]),
    .scan_en            (scan_en),
    .parser_valid       (parser_valid),
    .parser_src_addr    (parser_src_addr),
    .parser_dst_addr    (parser_dst_addr),
    .parser_src_port    (parser_src_port),
    .parser_dst_port    (parser_dst_port),
    .parser_seq         (parser_seq),
    .parser_ack         (parser_ack),
    .parser_flags       (parser_flags),
    .parser_payload_len (parser_payload_len),
    .parser_timestamp   (parser_timestamp),
    .lane_valid         (lane_in_valid),
    .lane_record        (lane_in_record),
    .clearing           (clearing),
    .records            (parser_records),
    .clear_drops        (parser_clear_drops)
  );

  // Instantiate the partitions, each lane p and shard p
  logic [LANES-1:0][SHARDS-1:0]           lane_out_valid;
  logic [LANES-1:0][LREC_W-1:0]           lane_out_record;
  logic [SHARDS-1:0][LANES-1:0]           shard_in_valid;
  logic [SHARDS-1:0][LANES*LREC_W-1:0]    shard_in_record;
  logic [SHARDS-1:0]                      shard_out_valid;
  logic [SHARDS-1:0][SSAMPLE_W-1:0]       shard_out_sample;
  logic [PARTITIONS-1:0]                  partition_csr_req;
  logic [PARTITIONS-1:0]                  partition_csr_write;
  logic [PARTITIONS-1:0][7:0]             partition_csr_addr;
  logic [PARTITIONS-1:0][31:0]            partition_csr_wdata;
  logic [PARTITIONS-1:0]                  partition_csr_ack;
  logic [PARTITIONS-1:0][31:0]            partition_csr_rdata;

  rtt_partition u_partition_0 (
    .clk              (clk),
    .rst_n            (partition_rst_n[0]),
    .lane_in_valid    (lane_in_valid[0]),
    .lane_in_record   (lane_in_record[0]),
    .lane_out_valid   (lane_out_valid[0]),
    .lane_out_record  (lane_out_record[0]),
    .shard_in_valid   (shard_in_valid[0]),
    .shard_in_record  (shard_in_record[0]),
    .shard_out_valid  (shard_out_valid[0]),
    .shard_out_sample (shard_out_sample[0]),
    .csr_req          (partition_csr_req[0]),
    .csr_write        (partition_csr_write[0]),
    .csr_addr         (partition_csr_addr[0]),
    .csr_wdata        (partition_csr_wdata[0]),
    .csr_ack          (partition_csr_ack[0]),
    .csr_rdata        (partition_csr_rdata[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[8 +: 8]),
    .scan_out         (scan_out[8 +: 8])
  );

  rtt_partition u_partition_1 (
    .clk              (clk),
    .rst_n            (partition_rst_n[1]),
    .lane_in_valid    (lane_in_valid[1]),
    .lane_in_record   (lane_in_record[1]),
    .lane_out_valid   (lane_out_valid[1]),
    .lane_out_record  (lane_out_record[1]),
    .shard_in_valid   (shard_in_valid[1]),
    .shard_in_record  (shard_in_record[1]),
    .shard_out_valid  (shard_out_valid[1]),
    .shard_out_sample (shard_out_sample[1]),
    .csr_req          (partition_csr_req[1]),
    .csr_write        (partition_csr_write[1]),
    .csr_addr         (partition_csr_addr[1]),
    .csr_wdata        (partition_csr_wdata[1]),
    .csr_ack          (partition_csr_ack[1]),
    .csr_rdata        (partition_csr_rdata[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[16 +: 8]),
    .scan_out         (scan_out[16 +: 8])
  );

  rtt_partition u_partition_2 (
    .clk              (clk),
    .rst_n            (partition_rst_n[2]),
    .lane_in_valid    (lane_in_valid[2]),
    .lane_in_record   (lane_in_record[2]),
    .lane_out_valid   (lane_out_valid[2]),
    .lane_out_record  (lane_out_record[2]),
    .shard_in_valid   (shard_in_valid[2]),
    .shard_in_record  (shard_in_record[2]),
    .shard_out_valid  (shard_out_valid[2]),
    .shard_out_sample (shard_out_sample[2]),
    .csr_req          (partition_csr_req[2]),
    .csr_write        (partition_csr_write[2]),
    .csr_addr         (partition_csr_addr[2]),
    .csr_wdata        (partition_csr_wdata[2]),
    .csr_ack          (partition_csr_ack[2]),
    .csr_rdata        (partition_csr_rdata[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[24 +: 8]),
    .scan_out         (scan_out[24 +: 8])
  );

  rtt_partition u_partition_3 (
    .clk              (clk),
    .rst_n            (partition_rst_n[3]),
    .lane_in_valid    (lane_in_valid[3]),
    .lane_in_record   (lane_in_record[3]),
    .lane_out_valid   (lane_out_valid[3]),
    .lane_out_record  (lane_out_record[3]),
    .shard_in_valid   (shard_in_valid[3]),
    .shard_in_record  (shard_in_record[3]),
    .shard_out_valid  (shard_out_valid[3]),
    .shard_out_sample (shard_out_sample[3]),
    .csr_req          (partition_csr_req[3]),
    .csr_write        (partition_csr_write[3]),
    .csr_addr         (partition_csr_addr[3]),
    .csr_wdata        (partition_csr_wdata[3]),
    .csr_ack          (partition_csr_ack[3]),
    .csr_rdata        (partition_csr_rdata[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[32 +: 8]),
    .scan_out         (scan_out[32 +: 8])
  );

  // Tie the top chains low
  assign scan_out[7:0] = '0;

  // Cross the lanes to the shards
  rtt_crossbar u_crossbar (
    .clk          (clk),
    .rst_n        (unit_rst_n[UNIT_CROSSBAR]),
    .scan_en      (scan_en),
    .lane_valid   (lane_out_valid),
    .lane_record  (lane_out_record),
    .shard_valid  (shard_in_valid),
    .shard_record (shard_in_record)
  );

  // Register the reset of the top's own stations
  logic link_reset_q;

  always_ff @(posedge clk) begin
    link_reset_q <= ~unit_rst_n[UNIT_LINKS];
  end

  // Carry shard samples to the estimator strip, through a station beside the
  // partition's pins and two more across the channel. A shard's sample valid
  // comes from its output register and is not known a cycle ahead, so every
  // station loads every cycle instead of gating its data.
  logic [SHARDS-1:0]                pin_valid;
  logic [SHARDS-1:0][SSAMPLE_W-1:0] pin_sample;
  logic [SHARDS-1:0]                middle_valid;
  logic [SHARDS-1:0][SSAMPLE_W-1:0] middle_sample;
  logic [SHARDS-1:0]                item_valid;
  logic [SHARDS-1:0][SSAMPLE_W-1:0] item_sample;

  for (genvar k = 0; k < SHARDS; k++) begin : g_shard
    rtt_ungated_station #(
      .VALID_W (1),
      .DATA_W  (SSAMPLE_W)
    ) u_sample_pin_station (
      .clk       (clk),
      .reset     (link_reset_q),
      .valid_in  (shard_out_valid[k]),
      .data_in   (shard_out_sample[k]),
      .valid_out (pin_valid[k]),
      .data_out  (pin_sample[k])
    );

    rtt_ungated_station #(
      .VALID_W (1),
      .DATA_W  (SSAMPLE_W)
    ) u_sample_station_1 (
      .clk       (clk),
      .reset     (link_reset_q),
      .valid_in  (pin_valid[k]),
      .data_in   (pin_sample[k]),
      .valid_out (middle_valid[k]),
      .data_out  (middle_sample[k])
    );

    rtt_ungated_station #(
      .VALID_W (1),
      .DATA_W  (SSAMPLE_W)
    ) u_sample_station_2 (
      .clk       (clk),
      .reset     (link_reset_q),
      .valid_in  (middle_valid[k]),
      .data_in   (middle_sample[k]),
      .valid_out (item_valid[k]),
      .data_out  (item_sample[k])
    );
  end

  // Estimate each flow
  logic [SHARDS-1:0]                export_valid;
  logic [SHARDS-1:0][XSAMPLE_W-1:0] export_sample;
  logic [31:0]                      est_samples;
  logic [31:0]                      est_duplicates;
  logic [31:0]                      est_tag_updates;

  rtt_estimator u_estimator (
    .clk           (clk),
    .rst_n         (unit_rst_n[UNIT_ESTIMATOR]),
    .scan_en       (scan_en),
    .item_valid    (item_valid),
    .item_sample   (item_sample),
    .export_valid  (export_valid),
    .export_sample (export_sample),
    .samples       (est_samples),
    .duplicates    (est_duplicates),
    .tag_updates   (est_tag_updates)
  );

  // Sample output register. Its data reads zero between samples. It loads
  // every cycle, because the bank's valid arrives from up to 300 um away and
  // would be too late for a clock gate beside the pins.
  logic [SHARDS-1:0] sample_valid_q;

  always_ff @(posedge clk) begin
    if (link_reset_q)
      sample_valid_q <= '0;
    else
      sample_valid_q <= export_valid;
  end

  for (genvar k = 0; k < SHARDS; k++) begin : g_output
    logic [XSAMPLE_W-1:0] sample_data_q;

    always_ff @(posedge clk) begin
      if (export_valid[k] && !link_reset_q)
        sample_data_q <= export_sample[k];
      else
        sample_data_q <= '0;
    end

    assign sample_data[k*XSAMPLE_W +: XSAMPLE_W] = sample_data_q;
  end

  assign sample_valid = sample_valid_q;

  // Decode registers, with two stations each way on every csr bus
  logic [PARTITIONS-1:0]       csr_req;
  logic                        csr_write;
  logic [7:0]                  csr_addr;
  logic [31:0]                 csr_wdata;
  logic [PARTITIONS-1:0]       csr_ack;
  logic [PARTITIONS-1:0][31:0] csr_rdata;

  rtt_regs #(
    .PARTITIONS (PARTITIONS)
  ) u_regs (
    .clk                (clk),
    .rst_n              (unit_rst_n[UNIT_REGS]),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .csr_req            (csr_req),
    .csr_write          (csr_write),
    .csr_addr           (csr_addr),
    .csr_wdata          (csr_wdata),
    .csr_ack            (csr_ack),
    .csr_rdata          (csr_rdata),
    .clearing           (clearing),
    .parser_records     (parser_records),
    .parser_clear_drops (parser_clear_drops),
    .est_samples        (est_samples),
    .est_duplicates     (est_duplicates),
    .est_tag_updates    (est_tag_updates)
  );

  // Every csr station loads every cycle, because its valid comes from the
  // register block or a partition a whole hop away. The pin stations stand
  // beside the partition's pins, so that the port budgets see a short hop,
  // and the others where the channel meets the strip.
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_csr
    logic        request_valid;
    logic [40:0] request_data;
    logic        response_valid;
    logic [31:0] response_data;

    rtt_ungated_station #(
      .VALID_W (1),
      .DATA_W  (41)
    ) u_request_station (
      .clk       (clk),
      .reset     (link_reset_q),
      .valid_in  (csr_req[p]),
      .data_in   ({csr_write, csr_addr, csr_wdata}),
      .valid_out (request_valid),
      .data_out  (request_data)
    );

    rtt_ungated_station #(
      .VALID_W (1),
      .DATA_W  (41)
    ) u_request_pin_station (
      .clk       (clk),
      .reset     (link_reset_q),
      .valid_in  (request_valid),
      .data_in   (request_data),
      .valid_out (partition_csr_req[p]),
      .data_out  ({partition_csr_write[p], partition_csr_addr[p], partition_csr_wdata[p]})
    );

    rtt_ungated_station #(
      .VALID_W (1),
      .DATA_W  (32)
    ) u_response_pin_station (
      .clk       (clk),
      .reset     (link_reset_q),
      .valid_in  (partition_csr_ack[p]),
      .data_in   (partition_csr_rdata[p]),
      .valid_out (response_valid),
      .data_out  (response_data)
    );

    rtt_ungated_station #(
      .VALID_W (1),
      .DATA_W  (32)
    ) u_response_station (
      .clk       (clk),
      .reset     (link_reset_q),
      .valid_in  (response_valid),
      .data_in   (response_data),
      .valid_out (csr_ack[p]),
      .data_out  (csr_rdata[p])
    );
  end

endmodule
