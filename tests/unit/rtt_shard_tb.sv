// Shard unit bench
`timescale 1ns / 1ps

module rtt_shard_tb;
  import rtt_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   passed = 0;
  int   failed = 0;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // shard under test
  logic [LANES-1:0]        in_valid = '0;
  logic [LANES*LREC_W-1:0] in_record = '0;
  logic [TIMEOUT_W-1:0]    timeout = TIMEOUT_RESET;
  logic                    out_valid;
  logic [SSAMPLE_W-1:0]    out_sample;
  logic [31:0]             ops_insert;
  logic [31:0]             ops_probe;
  logic [31:0]             probe_misses;
  logic [31:0]             probe_samples;
  logic [31:0]             probe_retransmissions;
  logic [31:0]             scrub_invalidations;
  logic [31:0]             scrub_passes;
  logic [LANES-1:0][31:0]  queue_drops;

  rtt_shard dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
    .in_valid              (in_valid),
    .in_record             (in_record),
    .timeout               (timeout),
    .out_valid             (out_valid),
    .out_sample            (out_sample),
    .ops_insert            (ops_insert),
    .ops_probe             (ops_probe),
    .probe_misses          (probe_misses),
    .probe_samples         (probe_samples),
    .probe_retransmissions (probe_retransmissions),
    .scrub_invalidations   (scrub_invalidations),
    .scrub_passes          (scrub_passes),
    .queue_drops           (queue_drops)
  );

  task automatic check(input string what, input logic [63:0] seen, input logic [63:0] expected);
    if (seen === expected) begin
      passed++;
    end else begin
      failed++;
      $error("%s: got %0h, expected %0h", what, seen, expected);
    end
  endtask

  // flows: lane-mix state of a made-up flow
  function automatic logic [95:0] flow_state(input int flow);
    return {32'h00c0_0000 + 32'(flow * 977), 32'h5bd1_e995 ^ 32'(flow), 32'h1357_9bdf + 32'(flow * 65537)};
  endfunction

  function automatic logic [LREC_W-1:0] make_record(
    input int                flow,
    input logic              insert_req,
    input logic              probe_req,
    input logic              direction,
    input logic [31:0]       insert_key,
    input logic [31:0]       probe_key,
    input logic [TIME_W-1:0] timestamp
  );
    logic [95:0] state;
    state = flow_state(flow);
    return {direction, probe_req, insert_req, timestamp, probe_key, insert_key, state[31:0], state[63:32], state[95:64]};
  endfunction

  // send records, one per lane, in one cycle
  task automatic send(input logic [LANES-1:0] lanes, input logic [LREC_W-1:0] record [LANES]);
    for (int lane = 0; lane < LANES; lane++) begin
      in_record[lane*LREC_W +: LREC_W] <= record[lane];
    end
    in_valid <= lanes;
    @(posedge clk);
    in_valid <= '0;
  endtask

  task automatic send_one(input int lane, input logic [LREC_W-1:0] record);
    logic [LREC_W-1:0] records [LANES];
    for (int index = 0; index < LANES; index++) begin
      records[index] = record;
    end
    send(LANES'(1) << lane, records);
  endtask

  task automatic insert(input int lane, input int flow, input logic [31:0] key, input logic [TIME_W-1:0] timestamp);
    send_one(lane, make_record(flow, 1'b1, 1'b0, 1'b0, key, 32'd0, timestamp));
  endtask

  task automatic probe(input int lane, input int flow, input logic [31:0] key, input logic [TIME_W-1:0] timestamp);
    send_one(lane, make_record(flow, 1'b0, 1'b1, 1'b1, 32'd0, key, timestamp));
  endtask

  // samples seen at the output
  logic [SSAMPLE_W-1:0] samples [$];

  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      samples.push_back(out_sample);
    end
  end

  // expect exactly one output item, or none
  task automatic expect_sample(input string what, input int flow, input logic [31:0] key, input logic tag_only, input logic [TIME_W-1:0] rtt);
    logic [95:0]          state;
    logic [SSAMPLE_W-1:0] expected;
    repeat (40) @(posedge clk);
    state = flow_state(flow);
    expected = '0;
    expected[SSAMPLE_ROW_LO +: ROW_W] = state[ROW_W-1:0];
    expected[SSAMPLE_RTT_LO +: TIME_W] = rtt;
    expected[SSAMPLE_ACK_LO +: 32] = key;
    expected[SSAMPLE_DIRECTION] = 1'b0;
    expected[SSAMPLE_TAG_ONLY] = tag_only;
    check({what, ": samples"}, 64'(samples.size()), 64'd1);
    if (samples.size() == 1) begin
      check({what, ": sample"}, 64'(samples[0]), 64'(expected));
    end
    samples.delete();
  endtask

  task automatic expect_nothing(input string what);
    repeat (40) @(posedge clk);
    check({what, ": samples"}, 64'(samples.size()), 64'd0);
    samples.delete();
  endtask

  // scrubber watch for the cancellation sweep
  localparam int WATCHED = 0;
  int cancelled_invalidations = 0;

  always @(posedge clk) begin
    if (rst_n && dut.g_stage[WATCHED].u_stage.s3_valid && dut.g_stage[WATCHED].u_stage.s3_expired
        && !dut.g_stage[WATCHED].u_stage.pending_push) begin
      cancelled_invalidations++;
    end
    if (rst_n && dut.g_stage[WATCHED].u_stage.head_present && dut.g_stage[WATCHED].u_stage.head_cancelled) begin
      cancelled_invalidations++;
    end
  end

  logic [9:0] watched_entry;

  always @(posedge clk) begin
    if (dut.g_stage[WATCHED].u_stage.write_insert) begin
      watched_entry <= dut.g_stage[WATCHED].u_stage.write_insert_entry;
    end
  end

  // reference queues and arbiter, stepped on the shard's own input register
  logic [LREC_W-1:0] reference_queue [LANES][$];
  logic [LANES-1:0]  reference_probe_done = '0;
  int                reference_pointer = 0;
  int                reference_drops [LANES] = '{0, 0, 0, 0};
  logic [32:0]       reference_issue [$];
  int                issue_checked = 0;

  always @(posedge clk) begin
    logic [LREC_W-1:0] arriving;
    logic [LREC_W-1:0] head;
    logic              as_probe;
    int                granted;
    logic [LANES-1:0]  popped;

    popped = '0;
    if (rst_n && !dut.clearing) begin
      granted = -1;
      for (int step = LANES - 1; step >= 0; step--) begin
        if (reference_queue[(reference_pointer + step) % LANES].size() != 0) begin
          granted = (reference_pointer + step) % LANES;
        end
      end
      if (granted >= 0) begin
        head = reference_queue[granted][0];
        as_probe = head[LREC_PROBE_REQ] && !reference_probe_done[granted];
        reference_issue.push_back({~as_probe, as_probe ? head[LREC_PROBE_KEY_LO +: 32] : head[LREC_INSERT_KEY_LO +: 32]});
        if (as_probe && head[LREC_INSERT_REQ]) begin
          reference_probe_done[granted] = 1'b1;
        end else begin
          void'(reference_queue[granted].pop_front());
          reference_probe_done[granted] = 1'b0;
          popped[granted] = 1'b1;
        end
        reference_pointer = (granted + 1) % LANES;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      arriving = dut.in_record_q[lane*LREC_W +: LREC_W];
      if (rst_n && dut.in_valid_q[lane] && (arriving[LREC_INSERT_REQ] || arriving[LREC_PROBE_REQ])) begin
        if (reference_queue[lane].size() < QUEUE_DEPTH) begin
          reference_queue[lane].push_back(arriving);
        end else begin
          reference_drops[lane]++;
        end
      end
    end

    // compare each issued operation with the reference order
    if (rst_n && dut.issue_valid) begin
      if (reference_issue.size() == 0) begin
        failed++;
        $error("issue: operation issued that the reference did not grant");
      end else begin
        if ({~dut.issue_insert, dut.issue_key} !== {~reference_issue[0][32], reference_issue[0][31:0]}) begin
          failed++;
          $error("issue %0d: got insert %b key %h, expected insert %b key %h", issue_checked, dut.issue_insert, dut.issue_key, reference_issue[0][32], reference_issue[0][31:0]);
        end
        void'(reference_issue.pop_front());
        issue_checked++;
      end
    end
  end

  int expected_inserts = 0;
  int expected_probes = 0;
  int expected_samples = 0;
  int expected_misses = 0;
  int expected_retransmissions = 0;

  initial begin
    logic [LREC_W-1:0] burst [LANES];
    int                sent;
    int                dropped;
    int                earlier_drops;
    logic [TIME_W-1:0] base;
    logic [9:0]        target;

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    // wait out the clear
    @(posedge clk);
    check("clearing after reset", 64'(dut.clearing), 64'd1);
    repeat (TABLE_CLEAR_CYCLES) @(posedge clk);
    check("clearing done", 64'(dut.clearing), 64'd0);

    // Bit 23 set: the time would refuse such a step, but the first operation loads it.
    $display("shard: the first operation loads the shard time");
    probe(1, 40, 32'h0000_0040, 24'hf0_0000);
    expected_probes += 1;
    expected_misses += 1;
    repeat (10) @(posedge clk);
    if ((dut.now < 24'hf0_0000) || (dut.now > 24'hf0_0010)) begin
      failed++;
      $error("shard time %h after the first operation, expected f00000 and a few ns", dut.now);
    end else begin
      passed++;
    end
    expect_nothing("first operation");

    $display("shard: insert then probe gives one sample");
    insert(0, 1, 32'h0000_1000, 24'd10_000);
    repeat (5) @(posedge clk);
    probe(1, 1, 32'h0000_1000, 24'd10_500);
    expected_inserts += 1;
    expected_probes += 1;
    expected_samples += 1;
    expect_sample("insert then probe", 1, 32'h0000_1000, 1'b0, 24'd500);

    $display("shard: probe issued right after its insert");
    insert(2, 2, 32'h0000_2000, 24'd11_000);
    probe(3, 2, 32'h0000_2000, 24'd11_007);
    expected_inserts += 1;
    expected_probes += 1;
    expected_samples += 1;
    expect_sample("back to back", 2, 32'h0000_2000, 1'b0, 24'd7);

    $display("shard: two inserts give a tag-only update");
    insert(0, 3, 32'h0000_3000, 24'd12_000);
    insert(0, 3, 32'h0000_3000, 24'd12_100);
    repeat (5) @(posedge clk);
    probe(2, 3, 32'h0000_3000, 24'd12_300);
    expected_inserts += 2;
    expected_probes += 1;
    expected_retransmissions += 1;
    expect_sample("two inserts", 3, 32'h0000_3000, 1'b1, 24'd0);

    $display("shard: unknown key misses");
    probe(1, 4, 32'h0000_4000, 24'd13_000);
    expected_probes += 1;
    expected_misses += 1;
    expect_nothing("unknown key");

    $display("shard: combined record probes first, then inserts");
    send_one(3, make_record(5, 1'b1, 1'b1, 1'b0, 32'h0000_5000, 32'h0000_5000, 24'd14_000));
    repeat (5) @(posedge clk);
    probe(0, 5, 32'h0000_5000, 24'd14_250);
    expected_inserts += 1;
    expected_probes += 2;
    expected_misses += 1;
    expected_samples += 1;
    expect_sample("combined record", 5, 32'h0000_5000, 1'b0, 24'd250);

    $display("shard: age against the timeout");
    timeout <= 23'd1000;
    insert(1, 6, 32'h0000_6000, 24'd20_000);
    insert(1, 7, 32'h0000_7000, 24'd20_000);
    repeat (5) @(posedge clk);
    probe(2, 6, 32'h0000_6000, 24'd21_001);
    expected_inserts += 2;
    expected_probes += 1;
    expected_misses += 1;
    expect_nothing("age over the timeout");
    probe(2, 7, 32'h0000_7000, 24'd21_000);
    expected_probes += 1;
    expected_samples += 1;
    expect_sample("age at the timeout", 7, 32'h0000_7000, 1'b0, 24'd1000);

    $display("shard: a negative age is not a match");
    insert(0, 8, 32'h0000_8000, 24'd22_000);
    repeat (5) @(posedge clk);
    probe(0, 8, 32'h0000_8000, 24'd21_990);
    expected_inserts += 1;
    expected_probes += 1;
    expected_misses += 1;
    expect_nothing("negative age");

    // Every entry so far is older than the timeout once the shard time moves on.
    $display("shard: scrubber invalidates expired entries");
    probe(3, 9, 32'h0000_9000, 24'd40_000);
    expected_probes += 1;
    expected_misses += 1;
    repeat (2500) @(posedge clk);
    check("scrub invalidations", 64'(scrub_invalidations), 64'(expected_inserts));
    if (scrub_passes < 2) begin
      failed++;
      $error("scrub passes: %0d after 2500 idle cycles", scrub_passes);
    end
    timeout <= 23'h7f_ffff;
    probe(0, 7, 32'h0000_7000, 24'd40_100);
    expected_probes += 1;
    expected_misses += 1;
    expect_nothing("scrubbed entry");
    timeout <= 23'd1000;

    $display("shard: insert during a pending invalidation");
    base = 24'd50_000;
    while (dut.insert_stage != (WATCHED + 1) % STAGES) begin
      insert(2, 12, 32'h0000_c000, base);
      expected_inserts += 1;
      repeat (3) @(posedge clk);
    end
    for (int offset = -6; offset <= 8; offset++) begin
      // leave an entry of flow 10 in the watched stage and let it expire
      for (int step = 0; step < STAGES - 1; step++) begin
        insert(2, 12, 32'h0000_c000, base);
      end
      insert(2, 10, 32'h0000_a000, base);
      expected_inserts += STAGES;
      repeat (20) @(posedge clk);
      target = watched_entry;
      base = base + 24'd5000;
      probe(1, 11, 32'h0000_b000, base);
      expected_probes += 1;
      expected_misses += 1;

      // write flow 10 again just before, during or after the scrubber visit
      while (dut.g_stage[WATCHED].u_stage.walk_entry != target - 10'd30) begin
        @(posedge clk);
      end
      repeat (16 + offset) @(posedge clk);
      for (int step = 0; step < STAGES - 1; step++) begin
        insert(2, 12, 32'h0000_c000, base);
      end
      insert(2, 10, 32'h0000_a000, base);
      expected_inserts += STAGES;
      repeat (60) @(posedge clk);
      probe(3, 10, 32'h0000_a000, base + 24'd100);
      expected_probes += 1;
      expected_samples += 1;
      expect_sample($sformatf("insert at offset %0d", offset), 10, 32'h0000_a000, 1'b0, 24'd100);
      base = base + 24'd5000;
    end
    if (cancelled_invalidations == 0) begin
      failed++;
      $error("no invalidation was cancelled in the sweep");
    end
    $display("shard: %0d invalidations cancelled in the sweep", cancelled_invalidations);

    $display("shard: queue overflow with single operations");
    sent = 0;
    for (int step = 0; step < 14; step++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        burst[lane] = make_record(20 + lane, 1'b0, 1'b1, 1'b1, 32'd0, 32'h0000_f000 + 32'(step), base);
      end
      send('1, burst);
      sent += LANES;
    end
    repeat (80) @(posedge clk);
    dropped = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      dropped += int'(queue_drops[lane]);
      if (queue_drops[lane] == 0) begin
        failed++;
        $error("queue %0d dropped nothing", lane);
      end
    end
    $display("shard: %0d records sent, %0d dropped", sent, dropped);
    expected_probes += sent - dropped;
    expected_misses += sent - dropped;

    // Combined records never match here: the probe keys were never inserted.
    $display("shard: queue overflow with combined records, uneven lanes");
    sent = 0;
    for (int step = 0; step < 20; step++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        burst[lane] = make_record(30 + lane, 1'b1, 1'b1, 1'b0, 32'h0001_0000 + 32'(step * 4 + lane), 32'h0002_0000 + 32'(step * 4 + lane), base);
      end
      send(LANES'((step % 3 == 0) ? 4'b1111 : (step % 3 == 1) ? 4'b0101 : 4'b1110), burst);
      sent += (step % 3 == 1) ? 2 : (step % 3 == 0) ? 4 : 3;
    end
    repeat (150) @(posedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      check($sformatf("QUEUE_DROPS %0d", lane), 64'(queue_drops[lane]), 64'(reference_drops[lane]));
    end
    earlier_drops = dropped;
    dropped = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      dropped += reference_drops[lane];
    end
    dropped -= earlier_drops;
    $display("shard: %0d combined records sent, %0d dropped, %0d operations checked in issue order", sent, dropped, issue_checked);
    check("operations left unissued", 64'(reference_issue.size()), 64'd0);
    expected_probes += sent - dropped;
    expected_inserts += sent - dropped;
    expected_misses += sent - dropped;
    samples.delete();

    // counters
    check("OPS_INSERT", 64'(ops_insert), 64'(expected_inserts));
    check("OPS_PROBE", 64'(ops_probe), 64'(expected_probes));
    check("PROBE_SAMPLES", 64'(probe_samples), 64'(expected_samples));
    check("PROBE_MISSES", 64'(probe_misses), 64'(expected_misses));
    check("PROBE_RETRANSMISSIONS", 64'(probe_retransmissions), 64'(expected_retransmissions));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200_000;
    $error("watchdog: bench did not finish");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
