// Ashtabula-RTT package
package rtt_pkg;

  // table stages per shard (accepted 1 to 5)
  parameter int STAGES = 5;

  // block size
  parameter int LANES = 4;
  parameter int SHARDS = 4;

  // slot record from the parser
  parameter int SLOT_W = 217;
  parameter int SLOT_SRC_ADDR_LO = 0;
  parameter int SLOT_DST_ADDR_LO = 32;
  parameter int SLOT_SRC_PORT_LO = 64;
  parameter int SLOT_DST_PORT_LO = 80;
  parameter int SLOT_SEQ_LO = 96;
  parameter int SLOT_ACK_LO = 128;
  parameter int SLOT_FLAGS_LO = 160;
  parameter int SLOT_PAYLOAD_LO = 169;
  parameter int SLOT_TIMESTAMP_LO = 185;

  // TCP flag bits within the 9-bit field
  parameter int FLAG_FIN = 0;
  parameter int FLAG_SYN = 1;
  parameter int FLAG_RST = 2;
  parameter int FLAG_PSH = 3;
  parameter int FLAG_ACK = 4;

  // lane record, lane to shard
  parameter int LREC_W = 187;
  parameter int LREC_A_LO = 0;
  parameter int LREC_B_LO = 32;
  parameter int LREC_C_LO = 64;
  parameter int LREC_INSERT_KEY_LO = 96;
  parameter int LREC_PROBE_KEY_LO = 128;
  parameter int LREC_TIMESTAMP_LO = 160;
  parameter int LREC_INSERT_REQ = 184;
  parameter int LREC_PROBE_REQ = 185;
  parameter int LREC_DIRECTION = 186;

  // flow index from the lane mix: c[11:0], shard c[11:10], row c[9:0]
  parameter int FLOW_W = 12;
  parameter int ROW_W = 10;

  // table entry
  parameter int ENTRY_W = 64;
  parameter int SIGNATURE_W = 39;
  parameter int TIME_W = 24;
  parameter int ENTRY_TIME_LO = 0;
  parameter int ENTRY_SIGNATURE_LO = 24;
  parameter int ENTRY_VALID = 63;

  // shard sample, shard to estimator bank
  parameter int SSAMPLE_W = 68;
  parameter int SSAMPLE_ROW_LO = 0;
  parameter int SSAMPLE_RTT_LO = 10;
  parameter int SSAMPLE_ACK_LO = 34;
  parameter int SSAMPLE_DIRECTION = 66;
  parameter int SSAMPLE_TAG_ONLY = 67;

  // flow-table row
  parameter int FROW_W = 64;
  parameter int SRTT_W = 21;
  parameter int RTTVAR_W = 20;
  parameter int TAG_W = 11;
  parameter int FROW_VALID = 0;
  parameter int FROW_SRTT_LO = 1;
  parameter int FROW_RTTVAR_LO = 22;
  parameter int FROW_TAG0_LO = 42;
  parameter int FROW_TAG1_LO = 53;

  // export sample
  parameter int XSAMPLE_W = 96;
  parameter int XSAMPLE_FLOW_LO = 0;
  parameter int XSAMPLE_RTT_LO = 12;
  parameter int XSAMPLE_SRTT_LO = 36;
  parameter int XSAMPLE_RTTVAR_LO = 60;
  parameter int XSAMPLE_FLAGS_LO = 84;

  // timeout register
  parameter int TIMEOUT_W = 23;
  parameter logic [TIMEOUT_W-1:0] TIMEOUT_RESET = 23'd1_000_000;

  // lane queue depth in records
  parameter int QUEUE_DEPTH = 8;

  // clear lengths after reset, in cycles
  parameter int TABLE_CLEAR_CYCLES = 256;
  parameter int FLOW_CLEAR_CYCLES = 128;

  // shard time rules, in ns: slot skew, the scrubber's slack above the
  // timeout, the lag of a slow source that the shard follows, and the
  // largest forward step that leaves the tables in place
  parameter logic [TIME_W-1:0] SLOT_SKEW = 24'd4_096;
  parameter logic [TIME_W-1:0] EXPIRY_SLACK = 24'd8_192;
  parameter logic [TIME_W-1:0] SOURCE_LAG = 24'd65_536;
  parameter logic [TIME_W-1:0] STEP_LIMIT = 24'd2_097_152;

  // Table flush after a forward step, in cycles. Records from before the
  // step may come for as long as the slot skew lasts, 6,144 cycles.
  parameter int FLUSH_DRAIN_CYCLES = 16;
  parameter int STALE_CYCLES = 8_192;

  // hash constants
  parameter logic [31:0] GOLDEN_RATIO = 32'h9e37_79b9;
  parameter logic [31:0] STAGE_SEED [5] = '{32'h243f_6a88, 32'h85a3_08d3, 32'h1319_8a2e, 32'h0370_7344, 32'ha409_3822};

  // mix lines in order: shift amount, and 1 where the shift is to the left
  parameter int MIX_LINES = 9;
  parameter int MIX_SHIFT [MIX_LINES] = '{13, 8, 13, 12, 16, 5, 3, 10, 15};
  parameter bit MIX_LEFT [MIX_LINES] = '{1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0};


endpackage
