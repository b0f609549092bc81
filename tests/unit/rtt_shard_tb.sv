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

  // shard time rules, in ns, and the stall of a table flush in cycles
  localparam logic [TIME_W-1:0] SKEW_NS = 24'd4_096;
  localparam logic [TIME_W-1:0] SLACK_NS = 24'd8_192;
  localparam logic [TIME_W-1:0] LAG_NS = 24'd65_536;
  localparam logic [TIME_W-1:0] STEP_CAP_NS = 24'd2_097_152;
  localparam logic [TIMEOUT_W-1:0] TIMEOUT_MAX = 23'h7f_ffff;
  localparam int FLUSH_STALL_CYCLES = 273;
  localparam int STALE_WINDOW_CYCLES = 8_192;

  task automatic check(input string what, input logic [127:0] seen, input logic [127:0] expected);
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

  // fresh flows for the later checks, each with a key of its own
  int next_flow = 100;

  function automatic int fresh_flow();
    next_flow++;
    return next_flow;
  endfunction

  function automatic logic [31:0] key_of(input int flow);
    return 32'h0100_0000 + 32'(flow);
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

  // Record timestamps follow real time, 2 ns every 3 cycles from the first
  // record, plus the steps that the bench takes.
  logic [TIME_W-1:0] clock_origin = '0;
  int                cycle_origin = 0;
  logic [TIME_W-1:0] clock_shift = '0;

  function automatic logic [TIME_W-1:0] stamp(input int offset);
    return clock_origin + clock_shift + TIME_W'((2 * (cycle - cycle_origin)) / 3) + TIME_W'(offset);
  endfunction

  // shard time a number of edges ahead, while no issue moves it
  function automatic logic [TIME_W-1:0] now_after(input int edges);
    logic [TIME_W-1:0] value;
    int                phase;
    value = dut.now;
    phase = int'(dut.phase);
    for (int step = 0; step < edges; step++) begin
      if (phase == 2) begin
        value = value + TIME_W'(2);
      end
      phase = (phase + 1) % 3;
    end
    return value;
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

  // arrival, queue head and next grant of one marked record, and the
  // shard time in the cycle after its head
  logic [LREC_W-1:0] tagged_record;
  int                tagged_lane = -1;
  int                tagged_arrival_cycle = -1;
  int                tagged_head_cycle = -1;
  int                next_grant_cycle = -1;
  logic [TIME_W-1:0] now_after_head;

  always @(posedge clk) begin
    if (rst_n && (tagged_lane >= 0)) begin
      if ((tagged_arrival_cycle < 0) && dut.in_valid_q[tagged_lane] && (dut.in_record_q[tagged_lane*LREC_W +: LREC_W] == tagged_record)) begin
        tagged_arrival_cycle = cycle;
      end
      if ((tagged_head_cycle >= 0) && (cycle == tagged_head_cycle + 1)) begin
        now_after_head = dut.now;
      end
      if ((tagged_head_cycle < 0) && dut.head_valid[tagged_lane] && (dut.head_record[tagged_lane] == tagged_record)) begin
        tagged_head_cycle = cycle;
      end
      if ((tagged_head_cycle >= 0) && (next_grant_cycle < 0) && (dut.grant != '0)) begin
        next_grant_cycle = cycle;
      end
    end
  end

  // send one record and watch it
  task automatic send_tagged(input int lane, input logic [LREC_W-1:0] record);
    tagged_record = record;
    tagged_lane = lane;
    tagged_arrival_cycle = -1;
    tagged_head_cycle = -1;
    next_grant_cycle = -1;
    send_one(lane, record);
  endtask

  // Send one record that finds the shard quiet, its timestamp a set distance
  // from the shard time a number of edges later: 1 at its arrival in the
  // queue, 3 at its issue. The record is driven after the edge settles.
  task automatic send_lead(
    input  int                lane,
    input  int                flow,
    input  logic              insert_req,
    input  int                lead,
    input  int                edges,
    output logic [TIME_W-1:0] timestamp
  );
    logic [LREC_W-1:0] record;
    #0.2;
    timestamp = now_after(edges) + TIME_W'(lead);
    if (insert_req) begin
      record = make_record(flow, 1'b1, 1'b0, 1'b0, key_of(flow), 32'd0, timestamp);
    end else begin
      record = make_record(flow, 1'b0, 1'b1, 1'b1, 32'd0, key_of(flow), timestamp);
    end
    send_tagged(lane, record);
  endtask

  // move the bench's time to a timestamp that the shard now follows
  task automatic follow(input logic [TIME_W-1:0] timestamp);
    clock_shift = clock_shift + (timestamp - stamp(0));
  endtask

  // samples seen at the output
  logic [SSAMPLE_W-1:0] samples [$];
  logic [SSAMPLE_W-1:0] wanted [$];

  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      samples.push_back(out_sample);
    end
  end

  function automatic logic [SSAMPLE_W-1:0] sample_of(input int flow, input logic [31:0] key, input logic tag_only, input logic [TIME_W-1:0] rtt);
    logic [95:0]          state;
    logic [SSAMPLE_W-1:0] expected;
    state = flow_state(flow);
    expected = '0;
    expected[SSAMPLE_ROW_LO +: ROW_W] = state[ROW_W-1:0];
    expected[SSAMPLE_RTT_LO +: TIME_W] = rtt;
    expected[SSAMPLE_ACK_LO +: 32] = key;
    expected[SSAMPLE_DIRECTION] = 1'b0;
    expected[SSAMPLE_TAG_ONLY] = tag_only;
    return expected;
  endfunction

  // compare the output items with those wanted, in order
  task automatic expect_samples(input string what);
    repeat (40) @(posedge clk);
    check({what, ": samples"}, 128'(samples.size()), 128'(wanted.size()));
    for (int index = 0; (index < samples.size()) && (index < wanted.size()); index++) begin
      check($sformatf("%s: sample %0d", what, index), 128'(samples[index]), 128'(wanted[index]));
    end
    samples.delete();
    wanted.delete();
  endtask

  // expect exactly one output item, or none
  task automatic expect_sample(input string what, input int flow, input logic [31:0] key, input logic tag_only, input logic [TIME_W-1:0] rtt);
    wanted.push_back(sample_of(flow, key, tag_only, rtt));
    expect_samples(what);
  endtask

  task automatic expect_nothing(input string what);
    expect_samples(what);
  endtask

  // shard time around each issued operation
  typedef struct {
    int                cycle;
    logic              insert;
    logic [31:0]       key;
    logic [TIME_W-1:0] timestamp;
    logic [TIME_W-1:0] prior_now;
    logic [1:0]        phase;
    logic [TIME_W-1:0] later_now;
  } issue_event_t;

  issue_event_t issue_log [$];
  issue_event_t pending_event;
  logic         event_pending = 1'b0;

  always @(posedge clk) begin
    if (event_pending) begin
      pending_event.later_now = dut.now;
      issue_log.push_back(pending_event);
    end
    event_pending = rst_n && dut.issue_valid;
    if (event_pending) begin
      pending_event.cycle = cycle;
      pending_event.insert = dut.issue_insert;
      pending_event.key = dut.issue_key;
      pending_event.timestamp = dut.issue_timestamp;
      pending_event.prior_now = dut.now;
      pending_event.phase = dut.phase;
    end
  end

  // issue cycles of a key, oldest first
  function automatic void issue_cycles(input logic [31:0] key, ref int cycles [$]);
    cycles.delete();
    foreach (issue_log[index]) begin
      if (issue_log[index].key == key) begin
        cycles.push_back(issue_log[index].cycle);
      end
    end
  endfunction

  // Check that the last operation of a key moved the shard time to its
  // timestamp, or left it running on.
  task automatic expect_time(input string what, input logic [31:0] key, input logic moved);
    issue_event_t      found;
    logic              seen;
    logic [TIME_W-1:0] ran_on;
    repeat (10) @(posedge clk);
    seen = 1'b0;
    foreach (issue_log[index]) begin
      if (issue_log[index].key == key) begin
        found = issue_log[index];
        seen = 1'b1;
      end
    end
    if (!seen) begin
      failed++;
      $error("%s: key %h was never issued", what, key);
    end else begin
      ran_on = found.prior_now + ((found.phase == 2'd2) ? TIME_W'(2) : TIME_W'(0));
      check({what, ": shard time"}, 128'(found.later_now), 128'(moved ? found.timestamp : ran_on));
    end
  endtask

  // Check that the last operation of a key moved the shard time to a value.
  task automatic expect_time_value(input string what, input logic [31:0] key, input logic [TIME_W-1:0] value);
    issue_event_t found;
    logic         seen;
    repeat (10) @(posedge clk);
    seen = 1'b0;
    foreach (issue_log[index]) begin
      if (issue_log[index].key == key) begin
        found = issue_log[index];
        seen = 1'b1;
      end
    end
    if (!seen) begin
      failed++;
      $error("%s: key %h was never issued", what, key);
    end else begin
      check({what, ": shard time"}, 128'(found.later_now), 128'(value));
    end
  endtask

  // check the cycles from a marked record at its queue head to the next grant
  task automatic expect_stall(input string what, input int stall);
    while (next_grant_cycle < 0) begin
      @(posedge clk);
    end
    $display("shard: %s: %0d cycles from the queue head to the next grant", what, next_grant_cycle - tagged_head_cycle);
    check({what, ": cycles without a grant"}, 128'(next_grant_cycle - tagged_head_cycle), 128'(stall));
  endtask

  // wait until every stage has finished a number of scrubber passes
  task automatic wait_passes(input int count);
    int done [STAGES];
    int fewest;
    for (int stage = 0; stage < STAGES; stage++) begin
      done[stage] = 0;
    end
    fewest = 0;
    while (fewest < count) begin
      @(posedge clk);
      fewest = count;
      for (int stage = 0; stage < STAGES; stage++) begin
        if (dut.stage_pass_done[stage]) begin
          done[stage]++;
        end
        if (done[stage] < fewest) begin
          fewest = done[stage];
        end
      end
    end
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

  // last insert entry of each stage, and the scrubber reads of one entry
  typedef struct {
    int                cycle;
    logic [TIME_W-1:0] age;
    logic              valid;
    logic              invalidated;
  } scrub_read_t;

  logic [9:0]  last_insert_entry [STAGES];
  int          tracked_stage = -1;
  logic [9:0]  tracked_entry;
  scrub_read_t tracked_reads [$];

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_watch
    always @(posedge clk) begin
      if (dut.g_stage[stage].u_stage.write_insert) begin
        last_insert_entry[stage] <= dut.g_stage[stage].u_stage.write_insert_entry;
      end
      if (rst_n && (tracked_stage == stage) && dut.g_stage[stage].u_stage.s3_valid
          && (dut.g_stage[stage].u_stage.s3_entry == tracked_entry)) begin
        tracked_reads.push_back('{cycle, dut.g_stage[stage].u_stage.s3_age, dut.g_stage[stage].u_stage.s3_entry_valid,
                                  dut.g_stage[stage].u_stage.pending_push});
      end
    end
  end

  // entry of each key in the watched stage, and the cycles of its last
  // match and of the last insert written to one entry
  logic [31:0] watched_keys [$];
  logic [9:0]  entry_of_key [logic [31:0]];
  int          shared_entry = -1;
  int          last_hit_cycle = -1;
  int          last_write_cycle = -1;

  always @(posedge clk) begin
    logic [31:0] mixed_key;
    if (rst_n && dut.g_stage[WATCHED].u_stage.mixed_valid) begin
      mixed_key = watched_keys.pop_front();
      entry_of_key[mixed_key] = {dut.g_stage[WATCHED].u_stage.mixed_row, dut.g_stage[WATCHED].u_stage.mixed_macro};
    end
    if (rst_n && dut.g_stage[WATCHED].u_stage.op_valid) begin
      watched_keys.push_back(dut.g_stage[WATCHED].u_stage.op_key);
    end
    if (rst_n && dut.g_stage[WATCHED].u_stage.hit) begin
      last_hit_cycle = cycle;
    end
    if (rst_n && dut.g_stage[WATCHED].u_stage.write_insert && (int'(dut.g_stage[WATCHED].u_stage.write_insert_entry) == shared_entry)) begin
      last_write_cycle = cycle;
    end
  end

  // reference queues and arbiter, stepped on the shard's own input register
  logic [LREC_W-1:0] reference_queue [LANES][$];
  logic [LANES-1:0]  reference_probe_done = '0;
  int                reference_pointer = 0;
  int                reference_drops [LANES] = '{0, 0, 0, 0};
  logic [32:0]       reference_issue [$];
  int                issue_checked = 0;

  // The reference grants whenever the arbiter is enabled, so it follows the
  // clears and flushes. Their lengths are checked on their own.
  always @(posedge clk) begin
    logic [LREC_W-1:0] arriving;
    logic [LREC_W-1:0] head;
    logic              as_probe;
    int                granted;
    logic [LANES-1:0]  popped;

    popped = '0;
    if (rst_n && dut.u_arbiter.enable) begin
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

  // Probe a matched key twice, a number of cycles apart. With others set,
  // probes of other keys, found and not found in turn, fill the cycles
  // between, one in every cycle or one every 100 over a long distance.
  task automatic repeat_probe(input string what, input int distance, input logic others);
    int                flow;
    int                unknown;
    int                spacing;
    int                between;
    int                found_flows [$];
    logic [TIME_W-1:0] found_at [$];
    logic [TIME_W-1:0] sent_at;
    logic [TIME_W-1:0] probed_at;
    int                index;
    int                cycles [$];

    flow = fresh_flow();
    spacing = (distance > 100) ? 100 : 1;
    between = others ? ((distance - 1) / spacing) : 0;
    sent_at = stamp(0);
    insert(0, flow, key_of(flow), sent_at);
    expected_inserts += 1;
    for (index = 0; index < between; index += 2) begin
      found_flows.push_back(fresh_flow());
      found_at.push_back(stamp(0));
      insert(1, found_flows[$], key_of(found_flows[$]), found_at[$]);
      expected_inserts += 1;
    end
    repeat (300) @(posedge clk);

    probed_at = stamp(0);
    probe(1, flow, key_of(flow), probed_at);
    wanted.push_back(sample_of(flow, key_of(flow), 1'b0, probed_at - sent_at));
    expected_probes += 2;
    expected_samples += 1;
    expected_misses += 1;
    for (int position = 1; position < distance; position++) begin
      if (others && ((position % spacing) == 0)) begin
        index = position / spacing - 1;
        if ((index % 2) == 0) begin
          probed_at = stamp(0);
          probe(position % LANES, found_flows[index / 2], key_of(found_flows[index / 2]), probed_at);
          wanted.push_back(sample_of(found_flows[index / 2], key_of(found_flows[index / 2]), 1'b0, probed_at - found_at[index / 2]));
          expected_samples += 1;
        end else begin
          unknown = fresh_flow();
          probe(position % LANES, unknown, key_of(unknown), stamp(0));
          expected_misses += 1;
        end
        expected_probes += 1;
      end else begin
        @(posedge clk);
      end
    end
    probe(2, flow, key_of(flow), stamp(0));
    expect_samples(what);

    issue_cycles(key_of(flow), cycles);
    check({what, ": issue distance"}, 128'(cycles[$] - cycles[$-1]), 128'(distance));
  endtask

  // Probe a key, insert it again and probe it again. The insert lands in the
  // stage of the first entry, which then holds the new one, or in the next.
  task automatic insert_between(input int insert_gap, input int probe_gap, input logic same_stage);
    string             what;
    int                flow;
    int                filler;
    int                stage;
    logic [TIME_W-1:0] first_at;
    logic [TIME_W-1:0] second_at;
    logic [TIME_W-1:0] probed_at;
    int                cycles [$];

    what = $sformatf("insert %0d after the probe, probe %0d after it, %s stage", insert_gap, probe_gap, same_stage ? "same" : "next");
    flow = fresh_flow();
    stage = int'(dut.insert_stage);
    first_at = stamp(0);
    insert(0, flow, key_of(flow), first_at);
    expected_inserts += 1;
    if (same_stage) begin
      for (int step = 0; step < STAGES - 1; step++) begin
        filler = fresh_flow();
        insert(0, filler, key_of(filler), stamp(0));
        expected_inserts += 1;
      end
    end
    repeat (300) @(posedge clk);

    probed_at = stamp(0);
    probe(1, flow, key_of(flow), probed_at);
    wanted.push_back(sample_of(flow, key_of(flow), 1'b0, probed_at - first_at));
    repeat (insert_gap - 1) @(posedge clk);
    check({what, ": insert stage"}, 128'(dut.insert_stage), 128'(same_stage ? stage : (stage + 1) % STAGES));
    second_at = stamp(0);
    insert(2, flow, key_of(flow), second_at);
    repeat (probe_gap - 1) @(posedge clk);
    probed_at = stamp(0);
    probe(3, flow, key_of(flow), probed_at);
    wanted.push_back(sample_of(flow, key_of(flow), 1'b0, probed_at - second_at));
    expected_inserts += 1;
    expected_probes += 2;
    expected_samples += 2;
    expect_samples(what);

    issue_cycles(key_of(flow), cycles);
    check({what, ": insert distance"}, 128'(cycles[$-1] - cycles[$-2]), 128'(insert_gap));
    check({what, ": probe distance"}, 128'(cycles[$] - cycles[$-1]), 128'(probe_gap));
  endtask

  // Probe from a slot still on the time before a step, arriving a number of
  // cycles after the step (the end of its flush, or its issue) and a number
  // of ns late. An insert on the new time just before it gives a sample just
  // after it only if the tables stay.
  task automatic probe_from_before(
    input string             what,
    input int                lane,
    input int                flow,
    input int                origin,
    input int                arrival,
    input int                lateness,
    input logic [TIME_W-1:0] earlier_shift
  );
    int                kept;
    logic [TIME_W-1:0] kept_at;
    logic [TIME_W-1:0] probed_at;

    while (cycle < origin + arrival - 40) begin
      @(posedge clk);
    end
    kept = fresh_flow();
    kept_at = stamp(0);
    insert(0, kept, key_of(kept), kept_at);

    // A record reaches its queue two edges after it is driven.
    while (cycle < origin + arrival - 2) begin
      @(posedge clk);
    end
    send_tagged(lane, make_record(flow, 1'b0, 1'b1, 1'b1, 32'd0, key_of(flow), stamp(-lateness) - clock_shift + earlier_shift));
    expect_stall(what, 0);
    check({what, ": arrival after the step"}, 128'(tagged_arrival_cycle - origin), 128'(arrival));
    expect_time(what, key_of(flow), 1'b0);

    probed_at = stamp(0);
    probe((lane + 1) % LANES, kept, key_of(kept), probed_at);
    wanted.push_back(sample_of(kept, key_of(kept), 1'b0, probed_at - kept_at));
    expected_inserts += 1;
    expected_probes += 2;
    expected_misses += 1;
    expected_samples += 1;
    expect_samples(what);
  endtask

  // Periods of 32 edges: a probe on lane 0 at real time at edge 24, and from
  // period `first_late` on a probe on each of lanes 1 to 3 in each of the
  // first 6 edges, stamped 4,100 ns behind real time, which is 4,091 to
  // 4,095 ns below lane 0's last probe. Every probe is of one flow and
  // misses; the count of probes is added to `probes`.
  task automatic late_slot_periods(input int periods, input int first_late, input int flow, inout int probes);
    logic [LREC_W-1:0] burst [LANES];
    for (int period = 0; period < periods; period++) begin
      for (int edge_index = 0; edge_index < 32; edge_index++) begin
        if ((period >= first_late) && (edge_index < 6)) begin
          for (int lane = 0; lane < LANES; lane++) begin
            burst[lane] = make_record(flow, 1'b0, 1'b1, 1'b1, 32'd0, key_of(flow), (lane == 0) ? '0 : stamp(-4100));
          end
          send(4'b1110, burst);
          probes += 3;
        end else if (edge_index == 24) begin
          probe(0, flow, key_of(flow), stamp(0));
          probes += 1;
        end else begin
          @(posedge clk);
        end
      end
    end
  endtask

  initial begin
    logic [LREC_W-1:0] burst [LANES];
    int                sent;
    int                dropped;
    int                earlier_drops;
    logic [TIME_W-1:0] sent_at;
    logic [TIME_W-1:0] probed_at;
    logic [TIME_W-1:0] marked_at;
    logic [TIME_W-1:0] step_at;
    logic [TIME_W-1:0] earlier_shift;
    logic [TIME_W-1:0] expiry;
    logic [TIME_W-1:0] step_size;
    logic [9:0]        target;
    int                expected_live;
    int                passes_before;
    int                invalidations_before;
    int                flow;
    int                marked;
    int                other;
    int                candidates [$];
    int                first_flow;
    int                second_flow;
    int                earliest_landing;
    int                latest_landing;
    int                flush_end;
    int                straggler;
    int                first_over;
    int                window_reads;
    int                paused_flows [16];
    logic [TIME_W-1:0] paused_stamps [16];
    int                held;
    int                step_cycle;
    logic [TIME_W-1:0] outside_at;
    int                cycles [$];

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    // wait out the clear
    @(posedge clk);
    check("clearing after reset", 128'(dut.clearing), 128'd1);
    repeat (TABLE_CLEAR_CYCLES) @(posedge clk);
    check("clearing done", 128'(dut.clearing), 128'd0);

    // Far from the reset value and with bit 23 set: no later record could
    // move the time there, but the first operation loads it.
    $display("shard: the first operation loads the shard time");
    clock_origin = 24'hf0_0000;
    cycle_origin = cycle;
    probe(1, 40, 32'h0000_0040, stamp(0));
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
    expected_live = 0;
    sent_at = stamp(0);
    insert(0, 1, 32'h0000_1000, sent_at);
    repeat (750) @(posedge clk);
    probed_at = stamp(0);
    probe(1, 1, 32'h0000_1000, probed_at);
    expected_inserts += 1;
    expected_probes += 1;
    expected_samples += 1;
    expect_sample("insert then probe", 1, 32'h0000_1000, 1'b0, probed_at - sent_at);

    // The probe comes from a slot 7 ns ahead of the insert's.
    $display("shard: probe issued right after its insert");
    sent_at = stamp(0);
    insert(2, 2, 32'h0000_2000, sent_at);
    probe(3, 2, 32'h0000_2000, sent_at + 24'd7);
    expected_inserts += 1;
    expected_probes += 1;
    expected_samples += 1;
    expect_sample("back to back", 2, 32'h0000_2000, 1'b0, 24'd7);

    $display("shard: two inserts give a tag-only update");
    insert(0, 3, 32'h0000_3000, stamp(0));
    repeat (150) @(posedge clk);
    insert(0, 3, 32'h0000_3000, stamp(0));
    repeat (300) @(posedge clk);
    probe(2, 3, 32'h0000_3000, stamp(0));
    expected_inserts += 2;
    expected_probes += 1;
    expected_retransmissions += 1;
    expect_sample("two inserts", 3, 32'h0000_3000, 1'b1, 24'd0);

    $display("shard: unknown key misses");
    probe(1, 4, 32'h0000_4000, stamp(0));
    expected_probes += 1;
    expected_misses += 1;
    expect_nothing("unknown key");

    $display("shard: combined record probes first, then inserts");
    sent_at = stamp(0);
    send_one(3, make_record(5, 1'b1, 1'b1, 1'b0, 32'h0000_5000, 32'h0000_5000, sent_at));
    repeat (375) @(posedge clk);
    probed_at = stamp(0);
    probe(0, 5, 32'h0000_5000, probed_at);
    expected_inserts += 1;
    expected_probes += 2;
    expected_misses += 1;
    expected_samples += 1;
    expect_sample("combined record", 5, 32'h0000_5000, 1'b0, probed_at - sent_at);

    // Flow 6 stays in the table, flow 7 is matched and removed.
    $display("shard: age against the timeout");
    timeout <= 23'd1000;
    sent_at = stamp(0);
    insert(1, 6, 32'h0000_6000, sent_at);
    insert(1, 7, 32'h0000_7000, sent_at);
    while (TIME_W'(stamp(0) - sent_at) < 24'd1001) begin
      @(posedge clk);
    end
    probe(2, 6, 32'h0000_6000, sent_at + 24'd1001);
    expected_inserts += 2;
    expected_probes += 1;
    expected_misses += 1;
    expected_live += 1;
    expect_nothing("age over the timeout");
    probe(2, 7, 32'h0000_7000, sent_at + 24'd1000);
    expected_probes += 1;
    expected_samples += 1;
    expect_sample("age at the timeout", 7, 32'h0000_7000, 1'b0, 24'd1000);

    // The insert comes from a slot 10 ns ahead of the probe's.
    $display("shard: a negative age is not a match");
    sent_at = stamp(10);
    insert(0, 8, 32'h0000_8000, sent_at);
    repeat (5) @(posedge clk);
    probe(0, 8, 32'h0000_8000, sent_at - 24'd10);
    expected_inserts += 1;
    expected_probes += 1;
    expected_misses += 1;
    expected_live += 1;
    expect_nothing("negative age");

    // The entries of flows 6 and 8 are all that probes left in the table.
    // Real time carries them past the timeout and its slack.
    $display("shard: scrubber invalidates expired entries");
    while (TIME_W'(stamp(0) - sent_at) <= 24'd1000 + SLACK_NS) begin
      @(posedge clk);
    end
    passes_before = scrub_passes;
    repeat (2500) @(posedge clk);
    check("scrub invalidations", 128'(scrub_invalidations), 128'(expected_live));
    if (scrub_passes - passes_before < 2) begin
      failed++;
      $error("scrub passes: %0d in 2500 idle cycles", scrub_passes - passes_before);
    end
    timeout <= TIMEOUT_MAX;
    probe(0, 6, 32'h0000_6000, stamp(0));
    expected_probes += 1;
    expected_misses += 1;
    expect_nothing("scrubbed entry");
    timeout <= 23'd1000;

    $display("shard: insert during a pending invalidation");
    while (dut.insert_stage != (WATCHED + 1) % STAGES) begin
      insert(2, 12, 32'h0000_c000, stamp(0));
      expected_inserts += 1;
      repeat (3) @(posedge clk);
    end
    for (int offset = -6; offset <= 8; offset++) begin
      // leave an entry of flow 10 in the watched stage and let it expire
      sent_at = stamp(0);
      for (int step = 0; step < STAGES - 1; step++) begin
        insert(2, 12, 32'h0000_c000, sent_at);
      end
      insert(2, 10, 32'h0000_a000, sent_at);
      expected_inserts += STAGES;
      repeat (20) @(posedge clk);
      target = last_insert_entry[WATCHED];
      while (TIME_W'(stamp(0) - sent_at) <= 24'd1100 + SLACK_NS) begin
        @(posedge clk);
      end

      // write flow 10 again just before, during or after the scrubber visit
      while (dut.g_stage[WATCHED].u_stage.walk_entry != target - 10'd30) begin
        @(posedge clk);
      end
      repeat (16 + offset) @(posedge clk);
      sent_at = stamp(0);
      for (int step = 0; step < STAGES - 1; step++) begin
        insert(2, 12, 32'h0000_c000, sent_at);
      end
      insert(2, 10, 32'h0000_a000, sent_at);
      expected_inserts += STAGES;
      repeat (150) @(posedge clk);
      probed_at = stamp(0);
      probe(3, 10, 32'h0000_a000, probed_at);
      expected_probes += 1;
      expected_samples += 1;
      expect_sample($sformatf("insert at offset %0d", offset), 10, 32'h0000_a000, 1'b0, probed_at - sent_at);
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
        burst[lane] = make_record(20 + lane, 1'b0, 1'b1, 1'b1, 32'd0, 32'h0000_f000 + 32'(step), stamp(0));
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
        burst[lane] = make_record(30 + lane, 1'b1, 1'b1, 1'b0, 32'h0001_0000 + 32'(step * 4 + lane), 32'h0002_0000 + 32'(step * 4 + lane), stamp(0));
      end
      send(LANES'((step % 3 == 0) ? 4'b1111 : (step % 3 == 1) ? 4'b0101 : 4'b1110), burst);
      sent += (step % 3 == 1) ? 2 : (step % 3 == 0) ? 4 : 3;
    end
    repeat (150) @(posedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      check($sformatf("QUEUE_DROPS %0d", lane), 128'(queue_drops[lane]), 128'(reference_drops[lane]));
    end
    earlier_drops = dropped;
    dropped = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      dropped += reference_drops[lane];
    end
    dropped -= earlier_drops;
    $display("shard: %0d combined records sent, %0d dropped, %0d operations checked in issue order", sent, dropped, issue_checked);
    check("operations left unissued", 128'(reference_issue.size()), 128'd0);
    expected_probes += sent - dropped;
    expected_inserts += sent - dropped;
    expected_misses += sent - dropped;
    samples.delete();

    // repeated probes
    timeout <= TIMEOUT_RESET;
    $display("shard: a repeated probe of a matched key misses");
    for (int distance = 1; distance <= 12; distance++) begin
      repeat_probe($sformatf("repeat at distance %0d", distance), distance, 1'b0);
    end
    repeat_probe("repeat at distance 3000", 3000, 1'b0);

    $display("shard: a repeated probe misses with other probes between");
    for (int distance = 2; distance <= 12; distance++) begin
      repeat_probe($sformatf("repeat at distance %0d between others", distance), distance, 1'b1);
    end
    repeat_probe("repeat at distance 3000 between others", 3000, 1'b1);

    $display("shard: a repeated probe finds an insert of its key made between");
    for (int insert_gap = 1; insert_gap <= 8; insert_gap++) begin
      for (int probe_gap = 1; probe_gap <= 8; probe_gap++) begin
        insert_between(insert_gap, probe_gap, 1'b1);
        if (STAGES > 1) begin
          insert_between(insert_gap, probe_gap, 1'b0);
        end
      end
    end

    // Probes reveal the entry of each candidate without writing the table.
    $display("shard: an insert of another flow to a matched entry stays");
    for (int candidate = 0; candidate < 120; candidate++) begin
      candidates.push_back(fresh_flow());
      probe(candidate % LANES, candidates[$], key_of(candidates[$]), stamp(0));
      expected_probes += 1;
      expected_misses += 1;
    end
    repeat (40) @(posedge clk);
    first_flow = -1;
    for (int left = 0; (left < candidates.size()) && (first_flow < 0); left++) begin
      for (int right = left + 1; (right < candidates.size()) && (first_flow < 0); right++) begin
        if (entry_of_key[key_of(candidates[left])] == entry_of_key[key_of(candidates[right])]) begin
          first_flow = candidates[left];
          second_flow = candidates[right];
        end
      end
    end
    if (first_flow < 0) begin
      failed++;
      $error("no two candidate flows share an entry of stage %0d", WATCHED);
    end else begin
      shared_entry = int'(entry_of_key[key_of(first_flow)]);
      $display("shard: flows %0d and %0d share entry %0d of stage %0d", first_flow, second_flow, shared_entry, WATCHED);
      earliest_landing = 1000;
      latest_landing = -1000;
      for (int distance = 1; distance <= 12; distance++) begin
        while (dut.insert_stage != WATCHED) begin
          other = fresh_flow();
          insert(0, other, key_of(other), stamp(0));
          expected_inserts += 1;
          repeat (3) @(posedge clk);
        end
        sent_at = stamp(0);
        insert(0, first_flow, key_of(first_flow), sent_at);
        for (int step = 0; step < STAGES - 1; step++) begin
          other = fresh_flow();
          insert(0, other, key_of(other), stamp(0));
        end
        expected_inserts += STAGES;
        repeat (300) @(posedge clk);
        probed_at = stamp(0);
        probe(1, first_flow, key_of(first_flow), probed_at);
        wanted.push_back(sample_of(first_flow, key_of(first_flow), 1'b0, probed_at - sent_at));
        repeat (distance - 1) @(posedge clk);
        check($sformatf("other flow %0d after the probe: insert stage", distance), 128'(dut.insert_stage), 128'(WATCHED));
        sent_at = stamp(0);
        insert(2, second_flow, key_of(second_flow), sent_at);
        repeat (300) @(posedge clk);
        earliest_landing = (last_write_cycle - last_hit_cycle < earliest_landing) ? last_write_cycle - last_hit_cycle : earliest_landing;
        latest_landing = (last_write_cycle - last_hit_cycle > latest_landing) ? last_write_cycle - last_hit_cycle : latest_landing;
        probed_at = stamp(0);
        probe(3, second_flow, key_of(second_flow), probed_at);
        wanted.push_back(sample_of(second_flow, key_of(second_flow), 1'b0, probed_at - sent_at));
        repeat (5) @(posedge clk);
        probe(0, first_flow, key_of(first_flow), stamp(0));
        expected_inserts += 1;
        expected_probes += 3;
        expected_samples += 2;
        expected_misses += 1;
        expect_samples($sformatf("other flow %0d after the probe", distance));
      end
      $display("shard: the other flow's insert reached the entry %0d to %0d cycles after the match", earliest_landing, latest_landing);
      if ((earliest_landing > 0) || (latest_landing < 4)) begin
        failed++;
        $error("the inserts did not land on both sides of the invalidation");
      end
    end

    // shard time behind the records
    $display("shard: a record behind by the skew leaves the shard time alone");
    flow = fresh_flow();
    send_lead(0, flow, 1'b0, -int'(SKEW_NS), 3, step_at);
    expect_time("behind by the skew", key_of(flow), 1'b0);

    // A record more than the skew behind the time, but at most the skew below
    // the highest timestamp issued before it, takes the time back only to
    // that timestamp, so the next record of the earlier slot is no step.
    $display("shard: a record within the skew of the last record takes the time back only to it");
    repeat (20) @(posedge clk);
    other = fresh_flow();
    sent_at = stamp(0);
    probe(1, other, key_of(other), sent_at);
    repeat (10) @(posedge clk);
    flow = fresh_flow();
    step_at = sent_at - (SKEW_NS - 24'd1);
    #0.2;
    check("within the skew of the last record: more than the skew behind the time on arrival", 128'((now_after(1) - step_at) > SKEW_NS), 128'd1);
    probe(2, flow, key_of(flow), step_at);
    expect_time_value("within the skew of the last record", key_of(flow), sent_at);

    // at real time, more than the skew ahead of the late record, whose own
    // timestamp would make it a step
    repeat (20) @(posedge clk);
    other = fresh_flow();
    probed_at = stamp(0);
    probe(0, other, key_of(other), probed_at);
    check("the earlier slot's next record: more than the skew above the late one", 128'((probed_at - step_at) > SKEW_NS), 128'd1);
    expect_time("the earlier slot's next record", key_of(other), 1'b1);
    check("the earlier slot's next record: no stale window", 128'(dut.stale_count), 128'd0);
    follow(probed_at);
    expected_probes += 3;
    expected_misses += 3;
    expect_nothing("within the skew of the last record");

    // Once the shard has been quiet for longer than the skew takes to run,
    // a record just beyond the skew lies above every earlier timestamp.
    $display("shard: a record further behind moves the shard time back");
    // Judged on arrival, so that no tick before the issue brings it within.
    repeat (6300) @(posedge clk);
    flow = fresh_flow();
    send_lead(0, flow, 1'b0, -int'(SKEW_NS) - 1, 1, step_at);
    follow(step_at);
    expect_time("behind by the skew and 1 ns", key_of(flow), 1'b1);
    flow = fresh_flow();
    send_lead(0, flow, 1'b0, -int'(LAG_NS), 3, step_at);
    follow(step_at);
    expect_time("behind by the lag", key_of(flow), 1'b1);
    expected_probes += 3;
    expected_misses += 3;
    expect_nothing("records behind");

    // The earlier entry would match the probe from before the record.
    $display("shard: a record behind by more than the lag clears the tables");
    flow = fresh_flow();
    sent_at = stamp(-8);
    insert(0, flow, key_of(flow), sent_at);
    repeat (150) @(posedge clk);
    marked = fresh_flow();
    send_lead(1, marked, 1'b1, -int'(LAG_NS) - 1, 1, marked_at);
    earlier_shift = clock_shift;
    follow(marked_at);
    expect_stall("behind by the lag and 1 ns", FLUSH_STALL_CYCLES);
    probe(2, flow, key_of(flow), stamp(0) - clock_shift + earlier_shift);
    expect_time("record from before the flush", key_of(flow), 1'b0);
    repeat (150) @(posedge clk);
    probed_at = stamp(0);
    probe(3, marked, key_of(marked), probed_at);
    wanted.push_back(sample_of(marked, key_of(marked), 1'b0, probed_at - marked_at));
    expected_inserts += 2;
    expected_probes += 2;
    expected_misses += 1;
    expected_samples += 1;
    expect_samples("behind by the lag and 1 ns");

    // forward steps at the smaller limit, the timeout and its slack
    $display("shard: a step just below the limit keeps the tables");
    timeout <= 23'd1000;
    wait_passes(2);
    flow = fresh_flow();
    sent_at = stamp(-8);
    insert(0, flow, key_of(flow), sent_at);
    repeat (150) @(posedge clk);
    other = fresh_flow();
    send_lead(1, other, 1'b0, 1000 + int'(SLACK_NS) - 1, 1, step_at);
    earlier_shift = clock_shift;
    follow(step_at);
    expect_stall("step of the limit less 1 ns", 0);
    expect_time("step of the limit less 1 ns", key_of(other), 1'b1);

    // The move opens the stale window, so a record from before the step
    // leaves the time alone. Its own timestamp gives the age, and it finds
    // the entry.
    probed_at = stamp(0) - clock_shift + earlier_shift;
    probe(2, flow, key_of(flow), probed_at);
    expect_time("record from before the step", key_of(flow), 1'b0);
    wanted.push_back(sample_of(flow, key_of(flow), 1'b0, probed_at - sent_at));
    expected_inserts += 1;
    expected_probes += 2;
    expected_misses += 1;
    expected_samples += 1;
    expect_samples("step of the limit less 1 ns");

    $display("shard: a step at the limit clears the tables");
    wait_passes(2);
    flow = fresh_flow();
    sent_at = stamp(-8);
    insert(0, flow, key_of(flow), sent_at);
    repeat (150) @(posedge clk);
    marked = fresh_flow();
    send_lead(1, marked, 1'b1, 1000 + int'(SLACK_NS), 1, marked_at);
    earlier_shift = clock_shift;
    follow(marked_at);

    // records from before the step, two of them waiting out the flush
    repeat (100) @(posedge clk);
    probe(2, flow, key_of(flow), stamp(0) - clock_shift + earlier_shift);
    straggler = fresh_flow();
    probe(3, straggler, key_of(straggler), stamp(0) - clock_shift + earlier_shift);
    expect_stall("step of the limit", FLUSH_STALL_CYCLES);
    flush_end = next_grant_cycle;
    expected_inserts += 2;
    expected_probes += 2;
    expected_misses += 2;
    expect_time("record from before the step, queued in the flush", key_of(flow), 1'b0);
    expect_time("record from before the step, queued in the flush", key_of(straggler), 1'b0);

    $display("shard: records from before the step leave the shard time alone after the flush");
    for (int delay = 50; delay <= 250; delay += 95) begin
      while (cycle < flush_end + delay) begin
        @(posedge clk);
      end
      straggler = fresh_flow();
      probe(delay % LANES, straggler, key_of(straggler), stamp(0) - clock_shift + earlier_shift);
      expected_probes += 1;
      expected_misses += 1;
      expect_time($sformatf("record from before the step, %0d cycles after the flush", delay), key_of(straggler), 1'b0);
    end
    probed_at = stamp(0);
    probe(0, marked, key_of(marked), probed_at);
    wanted.push_back(sample_of(marked, key_of(marked), 1'b0, probed_at - marked_at));
    expected_probes += 1;
    expected_samples += 1;
    expect_samples("step of the limit");

    // Two records from before the step, issued 8,190 cycles after the flush,
    // inside the stale window, and 8,192 cycles after it, outside. The second
    // lags by more than the skew, so the time follows it back.
    $display("shard: after the stale window a record from before the step moves the shard time back");
    while (cycle < flush_end + STALE_WINDOW_CYCLES - 6) begin
      @(posedge clk);
    end
    held = fresh_flow();
    probe(1, held, key_of(held), stamp(0) - clock_shift + earlier_shift);
    @(posedge clk);
    straggler = fresh_flow();
    outside_at = stamp(0) - clock_shift + earlier_shift;
    probe(2, straggler, key_of(straggler), outside_at);
    expected_probes += 2;
    expected_misses += 2;
    expect_time("record from before the step, issued inside the stale window", key_of(held), 1'b0);
    // the highest timestamp issued before it is the marked record's probe,
    // at most the skew above it
    expect_time_value("record from before the step, issued after the stale window", key_of(straggler), probed_at);
    issue_cycles(key_of(held), cycles);
    check("record issued inside the stale window: issue after the flush", 128'(cycles[$] - flush_end), 128'(STALE_WINDOW_CYCLES - 2));
    issue_cycles(key_of(straggler), cycles);
    check("record issued after the stale window: issue after the flush", 128'(cycles[$] - flush_end), 128'(STALE_WINDOW_CYCLES));
    check("record issued after the stale window: within the skew below the last record", 128'((probed_at - outside_at) <= SKEW_NS), 128'd1);
    follow(probed_at);

    // At this timeout a step past the lag clears the tables. Records from
    // before it are then further behind than a slow source can fall, and
    // only the stale window keeps them from clearing the tables again.
    $display("shard: records from before a step past the lag start no second flush");
    wait_passes(2);
    flow = fresh_flow();
    sent_at = stamp(-8);
    insert(0, flow, key_of(flow), sent_at);
    repeat (150) @(posedge clk);
    marked = fresh_flow();
    send_lead(1, marked, 1'b1, 100_000, 1, marked_at);
    earlier_shift = clock_shift;
    follow(marked_at);
    expect_stall("step of 100,000 ns", FLUSH_STALL_CYCLES);
    check("step of 100,000 ns: shard time after the queue head", 128'(now_after_head), 128'(marked_at));
    flush_end = next_grant_cycle;
    expected_inserts += 2;
    probe_from_before("entry from before the step of 100,000 ns, probed 10 cycles after the flush", 2, flow, flush_end, 10, 0, earlier_shift);
    probe_from_before("record from before the step of 100,000 ns, 2,000 cycles after the flush and 2,000 ns late", 3, fresh_flow(), flush_end, 2000, 2000, earlier_shift);
    probe_from_before("record from before the step of 100,000 ns, 5,870 cycles after the flush and 4,000 ns late", 0, fresh_flow(), flush_end, 5870, 4000, earlier_shift);

    // The mark is judged on arrival. Of two records from before the step, one
    // arrives 8,190 cycles after the flush, inside the stale window, and one
    // 8,192 cycles after it, outside. The second is behind by more than the
    // lag, so it starts a flush of its own and sets the time.
    $display("shard: after the stale window a record from before the step past the lag clears the tables");
    while (cycle < flush_end + STALE_WINDOW_CYCLES - 4) begin
      @(posedge clk);
    end
    held = fresh_flow();
    probe(2, held, key_of(held), stamp(0) - clock_shift + earlier_shift);
    @(posedge clk);
    straggler = fresh_flow();
    outside_at = stamp(0) - clock_shift + earlier_shift;
    send_tagged(3, make_record(straggler, 1'b0, 1'b1, 1'b1, 32'd0, key_of(straggler), outside_at));
    expect_stall("record from before the step of 100,000 ns after the stale window", FLUSH_STALL_CYCLES);
    check("record after the stale window: arrival after the flush", 128'(tagged_arrival_cycle - flush_end), 128'(STALE_WINDOW_CYCLES));
    check("record after the stale window: shard time after the queue head", 128'(now_after_head), 128'(outside_at));
    expect_time("record from before the step of 100,000 ns, arriving inside the stale window", key_of(held), 1'b0);
    issue_cycles(key_of(held), cycles);
    check("record arriving inside the stale window: issue after the flush", 128'(cycles[$] - flush_end), 128'(STALE_WINDOW_CYCLES));
    expected_probes += 2;
    expected_misses += 2;
    follow(outside_at);

    // Inserts and probes on the time that the shard took give samples again.
    repeat (20) @(posedge clk);
    flow = fresh_flow();
    sent_at = stamp(0);
    insert(1, flow, key_of(flow), sent_at);
    repeat (150) @(posedge clk);
    probed_at = stamp(0);
    probe(2, flow, key_of(flow), probed_at);
    wanted.push_back(sample_of(flow, key_of(flow), 1'b0, probed_at - sent_at));
    expected_inserts += 1;
    expected_probes += 1;
    expected_samples += 1;
    expect_samples("after the second step");

    // At the default timeout the same step is followed without a flush. The
    // move opens the stale window, so records from before the step neither
    // clear the tables nor take the time back.
    $display("shard: at the default timeout records from before a step past the lag keep the tables");
    timeout <= TIMEOUT_RESET;

    // wait out the window of the last flush
    repeat (STALE_WINDOW_CYCLES) @(posedge clk);
    wait_passes(2);
    flow = fresh_flow();
    sent_at = stamp(-8);
    insert(0, flow, key_of(flow), sent_at);
    repeat (150) @(posedge clk);
    other = fresh_flow();
    send_lead(1, other, 1'b0, 100_000, 1, step_at);
    earlier_shift = clock_shift;
    follow(step_at);
    expect_stall("step of 100,000 ns at the default timeout", 0);
    expect_time("step of 100,000 ns at the default timeout", key_of(other), 1'b1);
    step_cycle = next_grant_cycle;
    expected_inserts += 1;
    expected_probes += 1;
    expected_misses += 1;
    probe_from_before("record from before the step of 100,000 ns at the default timeout, 40 cycles after it", 2, fresh_flow(), step_cycle, 40, 0, earlier_shift);
    probe_from_before("record from before the step of 100,000 ns at the default timeout, 6,144 cycles after it and 4,000 ns late", 3, fresh_flow(), step_cycle, 6144, 4000, earlier_shift);

    // The entry from before the step is still in the table, and a probe on
    // the new time matches it with the step in its age.
    probed_at = stamp(0);
    probe(0, flow, key_of(flow), probed_at);
    wanted.push_back(sample_of(flow, key_of(flow), 1'b0, probed_at - sent_at));
    expected_probes += 1;
    expected_samples += 1;
    expect_samples("entry from before the step of 100,000 ns at the default timeout");

    // forward steps at the fixed limit of 2^21 ns
    $display("shard: at the largest timeout a step just below 2^21 ns keeps the tables");
    timeout <= TIMEOUT_MAX;
    wait_passes(2);
    flow = fresh_flow();
    sent_at = stamp(-8);
    insert(0, flow, key_of(flow), sent_at);
    repeat (150) @(posedge clk);
    other = fresh_flow();
    send_lead(1, other, 1'b0, int'(STEP_CAP_NS) - 1, 1, step_at);
    follow(step_at);
    expect_stall("step of 2^21 ns less 1 ns", 0);
    expect_time("step of 2^21 ns less 1 ns", key_of(other), 1'b1);
    wait_passes(2);
    probed_at = stamp(0);
    probe(2, flow, key_of(flow), probed_at);
    wanted.push_back(sample_of(flow, key_of(flow), 1'b0, probed_at - sent_at));
    expected_inserts += 1;
    expected_probes += 2;
    expected_misses += 1;
    expected_samples += 1;
    expect_samples("step of 2^21 ns less 1 ns");

    // The earlier entry is younger than the timeout after the step.
    $display("shard: at the largest timeout a step of 2^21 ns clears the tables");
    wait_passes(2);
    flow = fresh_flow();
    sent_at = stamp(-8);
    insert(0, flow, key_of(flow), sent_at);
    repeat (150) @(posedge clk);
    marked = fresh_flow();
    send_lead(1, marked, 1'b1, int'(STEP_CAP_NS), 1, marked_at);
    follow(marked_at);
    expect_stall("step of 2^21 ns", FLUSH_STALL_CYCLES);
    repeat (20) @(posedge clk);
    probe(2, flow, key_of(flow), stamp(0));
    repeat (150) @(posedge clk);
    probed_at = stamp(0);
    probe(3, marked, key_of(marked), probed_at);
    wanted.push_back(sample_of(marked, key_of(marked), 1'b0, probed_at - marked_at));
    expected_inserts += 2;
    expected_probes += 2;
    expected_misses += 1;
    expected_samples += 1;
    expect_samples("step of 2^21 ns");

    // The flush left this entry alone in the table. Steps below 2^21 ns, one
    // per scrubber round, carry its age close to the timeout and its slack.
    // Each step opens the stale window, in which the scrubbers remove nothing,
    // so the last one leaves 8,000 ns to go, more than the window's 5,461 ns.
    $display("shard: at the largest timeout the scrubber removes an entry past the timeout and its slack");
    expiry = TIME_W'(TIMEOUT_MAX) + SLACK_NS;
    flow = fresh_flow();
    tracked_stage = int'(dut.insert_stage);
    sent_at = stamp(0);
    insert(0, flow, key_of(flow), sent_at);
    expected_inserts += 1;
    repeat (20) @(posedge clk);
    tracked_entry = last_insert_entry[tracked_stage];
    tracked_reads.delete();
    invalidations_before = scrub_invalidations;
    for (int round = 0; round < 5; round++) begin
      wait_passes(2);
      step_size = (round < 4) ? 24'd2_000_000 : expiry - 24'd8000 - (stamp(0) - sent_at);
      other = fresh_flow();
      probe(1, other, key_of(other), stamp(int'(step_size)));
      clock_shift = clock_shift + step_size;
      expected_probes += 1;
      expected_misses += 1;
    end
    while (TIME_W'(dut.now - sent_at) <= expiry) begin
      @(posedge clk);
    end
    check("scrub invalidations before the age passes the timeout and its slack", 128'(scrub_invalidations - invalidations_before), 128'd0);
    while (TIME_W'(dut.now - sent_at) <= expiry + 24'd1500) begin
      @(posedge clk);
    end
    wait_passes(1);
    repeat (10) @(posedge clk);
    check("scrub invalidations after the age passes the timeout and its slack", 128'(scrub_invalidations - invalidations_before), 128'd1);

    // each read of the entry against its age
    first_over = -1;
    window_reads = 0;
    foreach (tracked_reads[index]) begin
      if ((first_over < 0) && (tracked_reads[index].age > expiry)) begin
        first_over = index;
        $display("shard: the scrubber read the entry at age %0d ns", tracked_reads[index].age);
        check("first read past the timeout and its slack: valid", 128'(tracked_reads[index].valid), 128'd1);
        check("first read past the timeout and its slack: invalidated", 128'(tracked_reads[index].invalidated), 128'd1);
      end else if (first_over < 0) begin
        window_reads += (tracked_reads[index].age > TIME_W'(TIMEOUT_MAX)) ? 1 : 0;
        check($sformatf("read at age %0d: valid", tracked_reads[index].age), 128'(tracked_reads[index].valid), 128'd1);
        check($sformatf("read at age %0d: invalidated", tracked_reads[index].age), 128'(tracked_reads[index].invalidated), 128'd0);
      end
    end
    if (first_over < 0) begin
      failed++;
      $error("the scrubber never read the entry past the timeout and its slack");
    end
    if (window_reads == 0) begin
      failed++;
      $error("the scrubber never read the entry between the timeout and its slack");
    end
    tracked_stage = -1;
    expect_nothing("scrubber at the largest timeout");

    // Slot 0 at real time every 32 edges, at edge 24; in the first 6 edges of
    // each period a record on each of slots 1 to 3, 4,100 ns behind real
    // time. Each lies at most 4,095 ns below slot 0's last record, 8 to 13
    // edges before it, but more than the skew behind the time on arrival. No
    // step may open a stale window, and the scrubber must remove the 16
    // entries once their age passes the timeout and its slack.
    $display("shard: late slots within the skew of an idle early slot open no stale window");
    timeout <= '0;
    wait_passes(2);
    other = fresh_flow();
    sent_at = stamp(100);
    probe(0, other, key_of(other), sent_at);
    follow(sent_at);
    repeat (20) @(posedge clk);
    invalidations_before = int'(scrub_invalidations);
    for (int entry = 0; entry < 16; entry++) begin
      flow = fresh_flow();
      insert(0, flow, key_of(flow), stamp(0));
    end
    repeat (40) @(posedge clk);
    window_reads = 0;
    fork
      begin : watch_window
        forever begin
          @(posedge clk);
          window_reads += (dut.stale_count != '0) ? 1 : 0;
        end
      end
      begin
        sent = 0;
        late_slot_periods(1250, 0, other, sent);
      end
    join_any
    disable watch_window;
    check("late slots within the skew of an idle early slot: cycles with a stale window", 128'(window_reads), 128'd0);
    check("late slots within the skew of an idle early slot: scrub invalidations", 128'(int'(scrub_invalidations) - invalidations_before), 128'd16);
    expected_inserts += 16;
    expected_probes += 1 + 1250 * 19;
    expected_misses += 1 + 1250 * 19;
    expect_nothing("late slots within the skew of an idle early slot");

    // The same traffic after more than 2^23 ns with no operation issued, at
    // the largest timeout: 16 entries, a pause of 2^23 + 5,500 ns, then
    // periods of late slots, four times a forward move of 1,990,000 ns (less
    // than the step limit), and at last an ACK of each entry 2^24 + 100 ns
    // after its data. The late slots may open no window, so only the four
    // forward moves do, the scrubber removes the 16 entries once their age
    // passes the timeout and its slack, and no ACK gives a sample.
    $display("shard: late slots within the skew after a pause of more than 2^23 ns open no stale window");
    timeout <= TIMEOUT_MAX;
    wait_passes(2);
    other = fresh_flow();
    sent = 0;
    invalidations_before = int'(scrub_invalidations);
    for (int entry = 0; entry < 16; entry++) begin
      paused_flows[entry] = fresh_flow();
      paused_stamps[entry] = stamp(0);
      insert(0, paused_flows[entry], key_of(paused_flows[entry]), paused_stamps[entry]);
    end
    repeat (((1 << 23) + 5500) * 3 / 2) @(posedge clk);
    window_reads = 0;
    fork
      begin : watch_openings
        forever begin
          @(posedge clk);
          window_reads += (dut.stale_count == 13'(STALE_WINDOW_CYCLES - 1)) ? 1 : 0;
        end
      end
      begin
        late_slot_periods(288, 1, other, sent);
        repeat (2100) @(posedge clk);
        for (int forward = 0; forward < 4; forward++) begin
          clock_shift = clock_shift + 24'd1_990_000;
          for (int lane = 0; lane < LANES; lane++) begin
            burst[lane] = make_record(other, 1'b0, 1'b1, 1'b1, 32'd0, key_of(other), stamp(0));
          end
          send(4'b1111, burst);
          sent += 4;
          late_slot_periods(288, 1, other, sent);
          repeat (2100) @(posedge clk);
        end
      end
    join_any
    disable watch_openings;
    check("late slots after a pause: stale windows opened", 128'(window_reads), 128'd4);
    check("late slots after a pause: scrub invalidations before the ACKs", 128'(int'(scrub_invalidations) - invalidations_before), 128'd16);
    for (int entry = 0; entry < 16; entry++) begin
      probe(1 + entry % 3, paused_flows[entry], key_of(paused_flows[entry]), paused_stamps[entry] + TIME_W'((1 << 24) + 100));
    end
    expected_inserts += 16;
    expected_probes += sent + 16;
    expected_misses += sent + 16;
    expect_nothing("ACKs 2^24 + 100 ns after their data, after a pause of more than 2^23 ns");

    // counters
    repeat (100) @(posedge clk);
    check("operations left unissued at the end", 128'(reference_issue.size()), 128'd0);
    check("OPS_INSERT", 128'(ops_insert), 128'(expected_inserts));
    check("OPS_PROBE", 128'(ops_probe), 128'(expected_probes));
    check("PROBE_SAMPLES", 128'(probe_samples), 128'(expected_samples));
    check("PROBE_MISSES", 128'(probe_misses), 128'(expected_misses));
    check("PROBE_RETRANSMISSIONS", 128'(probe_retransmissions), 128'(expected_retransmissions));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20_000_000;
    $error("watchdog: bench did not finish");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
