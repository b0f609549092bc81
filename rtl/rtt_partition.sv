// Partition
module rtt_partition
  import rtt_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    lane_in_valid,
  input  logic [SLOT_W-1:0]       lane_in_record,
  output logic [SHARDS-1:0]       lane_out_valid,
  output logic [LREC_W-1:0]       lane_out_record,
  input  logic [LANES-1:0]        shard_in_valid,
  input  logic [LANES*LREC_W-1:0] shard_in_record,
  output logic                    shard_out_valid,
  output logic [SSAMPLE_W-1:0]    shard_out_sample,
  input  logic                    csr_req,
  input  logic                    csr_write,
  input  logic [7:0]              csr_addr,
  // TIMEOUT is the only writable register and the top caps it to 23 bits.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]             csr_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    csr_ack,
  output logic [31:0]             csr_rdata,
  input  logic                    scan_en,
  // Scan chains are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]              scan_out
);

  // partition register indexes
  localparam logic [7:0] REG_TIMEOUT = 8'h00;
  localparam logic [7:0] REG_LANE_RECORDS = 8'h01;
  localparam logic [7:0] REG_OPS_INSERT = 8'h02;
  localparam logic [7:0] REG_OPS_PROBE = 8'h03;
  localparam logic [7:0] REG_PROBE_MISSES = 8'h04;
  localparam logic [7:0] REG_PROBE_SAMPLES = 8'h05;
  localparam logic [7:0] REG_PROBE_RETRANSMISSIONS = 8'h06;
  localparam logic [7:0] REG_SCRUB_INVALIDATIONS = 8'h07;
  localparam logic [7:0] REG_QUEUE_DROPS = 8'h08;
  localparam logic [7:0] REG_SCRUB_PASSES = 8'h0c;

  assign scan_out = '0;

  // register the reset once
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // lane
  logic [31:0] lane_records;

  rtt_lane u_lane (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .in_valid     (lane_in_valid),
    .in_record    (lane_in_record),
    .out_valid    (lane_out_valid),
    .out_record   (lane_out_record),
    .record_count (lane_records)
  );

  // shard
  logic [TIMEOUT_W-1:0]     timeout;
  logic [31:0]              ops_insert;
  logic [31:0]              ops_probe;
  logic [31:0]              probe_misses;
  logic [31:0]              probe_samples;
  logic [31:0]              probe_retransmissions;
  logic [31:0]              scrub_invalidations;
  logic [31:0]              scrub_passes;
  logic [LANES-1:0][31:0]   queue_drops;

  rtt_shard u_shard (
    .clk                   (clk),
    .rst_n                 (rst_n_q),
    .scan_en               (scan_en),
    .in_valid              (shard_in_valid),
    .in_record             (shard_in_record),
    .timeout               (timeout),
    .out_valid             (shard_out_valid),
    .out_sample            (shard_out_sample),
    .ops_insert            (ops_insert),
    .ops_probe             (ops_probe),
    .probe_misses          (probe_misses),
    .probe_samples         (probe_samples),
    .probe_retransmissions (probe_retransmissions),
    .scrub_invalidations   (scrub_invalidations),
    .scrub_passes          (scrub_passes),
    .queue_drops           (queue_drops)
  );

  // register bus input register
  logic                 csr_req_q;
  logic                 csr_write_q;
  logic [7:0]           csr_addr_q;
  logic [TIMEOUT_W-1:0] csr_wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      csr_req_q <= 1'b0;
    end else begin
      csr_req_q <= csr_req;
    end
  end

  always_ff @(posedge clk) begin
    csr_write_q <= csr_write;
    csr_addr_q <= csr_addr;
    csr_wdata_q <= csr_wdata[TIMEOUT_W-1:0];
  end

  // A request is taken only when no acknowledge went out in the last five
  // cycles, so a request still held high while the acknowledge travels back
  // through one station and one register of the top is not taken twice.
  logic [3:0] ack_history;
  logic       accept;

  assign accept = csr_req_q & ~csr_ack & (ack_history == '0);

  // read multiplexer
  logic [31:0] read_value;

  always_comb begin
    case (csr_addr_q)
      REG_TIMEOUT: read_value = {{(32 - TIMEOUT_W){1'b0}}, timeout};
      REG_LANE_RECORDS: read_value = lane_records;
      REG_OPS_INSERT: read_value = ops_insert;
      REG_OPS_PROBE: read_value = ops_probe;
      REG_PROBE_MISSES: read_value = probe_misses;
      REG_PROBE_SAMPLES: read_value = probe_samples;
      REG_PROBE_RETRANSMISSIONS: read_value = probe_retransmissions;
      REG_SCRUB_INVALIDATIONS: read_value = scrub_invalidations;
      REG_QUEUE_DROPS + 8'd0: read_value = queue_drops[0];
      REG_QUEUE_DROPS + 8'd1: read_value = queue_drops[1];
      REG_QUEUE_DROPS + 8'd2: read_value = queue_drops[2];
      REG_QUEUE_DROPS + 8'd3: read_value = queue_drops[3];
      REG_SCRUB_PASSES: read_value = scrub_passes;
      default: read_value = '0;
    endcase
  end

  // acknowledge, read data and the shard's TIMEOUT copy
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      csr_ack <= 1'b0;
      ack_history <= '0;
      timeout <= TIMEOUT_RESET;
    end else begin
      csr_ack <= accept;
      ack_history <= {ack_history[2:0], csr_ack};
      if (accept && csr_write_q && (csr_addr_q == REG_TIMEOUT)) begin
        timeout <= csr_wdata_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    csr_rdata <= (accept && !csr_write_q) ? read_value : '0;
  end

  // Check the record layouts
  if (SLOT_TIMESTAMP_LO + 32 != SLOT_W || LREC_DIRECTION + 1 != LREC_W || ENTRY_VALID + 1 != ENTRY_W || SSAMPLE_TAG_ONLY + 1 != SSAMPLE_W || FROW_TAG1_LO + TAG_W != FROW_W || XSAMPLE_FLAGS_LO + 12 != XSAMPLE_W) begin : g_layout_error
    $error("a record's field positions do not add up to its width");
  end

  if (STAGES < 1 || STAGES > 5) begin : g_stages_error
    $error("STAGES must lie between 1 and 5");
  end

endmodule
