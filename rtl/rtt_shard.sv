// Shard
module rtt_shard
  import rtt_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [LANES-1:0]            in_valid,
  input  logic [LANES*LREC_W-1:0]     in_record,
  input  logic [TIMEOUT_W-1:0]        timeout,
  output logic                        out_valid,
  output logic [SSAMPLE_W-1:0]        out_sample,
  output logic [31:0]                 ops_insert,
  output logic [31:0]                 ops_probe,
  output logic [31:0]                 probe_misses,
  output logic [31:0]                 probe_samples,
  output logic [31:0]                 probe_retransmissions,
  output logic [31:0]                 scrub_invalidations,
  output logic [31:0]                 scrub_passes,
  output logic [LANES-1:0][31:0]      queue_drops
);

  localparam int STAGE_POINTER_W = (STAGES > 1) ? $clog2(STAGES) : 1;

  // Issue register to hit register: start, difference, nine mix lines,
  // SRAM request, macro access, read register, compare and hit.
  localparam int HIT_DELAY = MIX_LINES + 7;

  // input register
  logic [LANES-1:0]        in_valid_q;
  logic [LANES*LREC_W-1:0] in_record_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= '0;
    end else begin
      in_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_record_q <= in_record;
  end

  // Table clear after reset and after a forward step. A flush waits for the
  // operations in flight to reach the tables before it clears them.
  localparam int DRAIN_W = $clog2(FLUSH_DRAIN_CYCLES);

  logic               clearing;
  logic [7:0]         clear_row;
  logic               flushing;
  logic [DRAIN_W-1:0] drain_count;
  logic               flush_request;
  logic               flush_done;

  assign flush_done = flushing & clearing & (clear_row == 8'(TABLE_CLEAR_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_row <= '0;
      flushing <= 1'b0;
      drain_count <= '0;
    end else begin
      if (flush_request) begin
        flushing <= 1'b1;
        drain_count <= '0;
      end else if (flush_done) begin
        flushing <= 1'b0;
      end
      if (clearing) begin
        clear_row <= clear_row + 1'b1;
        if (clear_row == 8'(TABLE_CLEAR_CYCLES - 1)) begin
          clearing <= 1'b0;
        end
      end else if (flushing) begin
        drain_count <= drain_count + 1'b1;
        if (drain_count == DRAIN_W'(FLUSH_DRAIN_CYCLES - 1)) begin
          clearing <= 1'b1;
          clear_row <= '0;
        end
      end
    end
  end

  // lane queues
  logic [LANES-1:0]             head_valid;
  logic [LANES-1:0]             head_probe;
  logic [LANES-1:0][LREC_W-1:0] head_record;
  logic [LANES-1:0]             head_step;
  logic [LANES-1:0]             head_lagging;
  logic [LANES-1:0]             grant;
  logic [LANES-1:0]             drop;

  // table stage results
  logic [STAGES-1:0]             stage_hit;
  logic [STAGES-1:0][TIME_W-1:0] stage_hit_age;
  logic [STAGES-1:0]             stage_invalidated;
  logic [STAGES-1:0]             stage_pass_done;
  logic [STAGES-1:0]             stage_starved;

  // shard time and the step test, defined below
  logic              now_loaded;
  logic [TIME_W-1:0] now;
  logic [TIME_W-1:0] base;
  logic [TIME_W-1:0] step_limit;
  logic [TIME_W-1:0] previous_now;
  logic              stale_window;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_queue
    logic [LREC_W-1:0] arriving;
    logic [TIME_W-1:0] arriving_lead;
    logic [TIME_W-1:0] arriving_base_lead;
    logic [TIME_W-1:0] arriving_previous_lead;
    logic              far_ahead;
    logic              far_behind;
    logic              from_before;
    logic              lagging_on_arrival;

    assign arriving = in_record_q[lane*LREC_W +: LREC_W];

    // Mark a record that steps the time forward by the limit or more, or that
    // lies further behind the shard's time than a slow source can fall. While
    // records from before the last step may still come, neither a record near
    // the time before it nor one far behind is marked.
    assign arriving_lead = arriving[LREC_TIMESTAMP_LO +: TIME_W] - now;
    assign arriving_base_lead = arriving[LREC_TIMESTAMP_LO +: TIME_W] - base;
    assign arriving_previous_lead = arriving[LREC_TIMESTAMP_LO +: TIME_W] - previous_now;
    assign from_before = stale_window & ((arriving_previous_lead <= EXPIRY_SLACK) | (arriving_previous_lead >= (TIME_W'(0) - EXPIRY_SLACK)));
    assign far_ahead = (arriving_lead != '0) & ~arriving_lead[TIME_W-1]
                     & ((arriving_lead >= step_limit) | (~arriving_base_lead[TIME_W-1] & (arriving_base_lead >= step_limit)));
    assign far_behind = arriving_lead[TIME_W-1] & (arriving_lead < (TIME_W'(0) - SOURCE_LAG));

    // Only a record that is behind the time by more than the slot skew when
    // it arrives may take the time back when it issues, so its wait in the
    // queue, a flush included, cannot make it look late.
    assign lagging_on_arrival = arriving_lead[TIME_W-1] & (arriving_lead < (TIME_W'(0) - SLOT_SKEW));

    rtt_lane_queue u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .push_valid  (in_valid_q[lane] & (arriving[LREC_INSERT_REQ] | arriving[LREC_PROBE_REQ])),
      .push_record (arriving),
      .push_step   (now_loaded & ((far_ahead & ~from_before) | (far_behind & ~stale_window))),
      .push_lagging (now_loaded & lagging_on_arrival),
      .grant       (grant[lane]),
      .clear_steps (flush_done),
      .head_valid  (head_valid[lane]),
      .head_probe  (head_probe[lane]),
      .head_record (head_record[lane]),
      .head_step   (head_step[lane]),
      .head_lagging (head_lagging[lane]),
      .drop        (drop[lane])
    );
  end

  // A marked record at a queue head starts a table flush, and nothing issues
  // from then until the tables are clear.
  assign flush_request = ~flushing & (head_step != '0);

  // Give a scrubber that has waited long for its macro a cycle free of operations.
  logic starve_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starve_hold <= 1'b0;
    end else begin
      starve_hold <= stage_starved != '0;
    end
  end

  rtt_arbiter #(
    .REQUESTERS (LANES)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (~clearing & ~flushing & ~flush_request & ~starve_hold),
    .request (head_valid),
    .grant   (grant)
  );

  // select the granted head
  logic [LREC_W-1:0] granted_record;
  logic              granted_probe;
  logic              granted_lagging;
  logic              granted;

  always_comb begin
    granted_record = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      granted_record = granted_record | ({LREC_W{grant[lane]}} & head_record[lane]);
    end
  end

  assign granted_probe = |(grant & head_probe);
  assign granted_lagging = |(grant & head_lagging);
  assign granted = |grant;

  // insert stage pointer
  logic [STAGE_POINTER_W-1:0] insert_stage;
  logic [STAGES-1:0]          insert_target;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_stage <= '0;
    end else if (granted && !granted_probe) begin
      insert_stage <= (int'(insert_stage) == STAGES - 1) ? '0 : insert_stage + 1'b1;
    end
  end

  always_comb begin
    insert_target = '0;
    insert_target[insert_stage] = 1'b1;
  end

  // issue register
  logic                 issue_valid;
  logic                 issue_insert;
  logic [31:0]          issue_a;
  logic [31:0]          issue_b;
  logic [31:0]          issue_c;
  logic [31:0]          issue_key;
  logic                 issue_direction;
  logic [TIME_W-1:0]    issue_timestamp;
  logic                 issue_lagging;
  logic [STAGES-1:0]    issue_target;
  logic                 issue_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= granted;
    end
  end

  rtt_clock_gate u_issue_gate (
    .clk     (clk),
    .enable  (granted),
    .scan_en (scan_en),
    .gclk    (issue_gclk)
  );

  // A probe is hashed with the opposite of the record's direction.
  always_ff @(posedge issue_gclk) begin
    issue_insert <= ~granted_probe;
    issue_a <= granted_record[LREC_A_LO +: 32];
    issue_b <= granted_record[LREC_B_LO +: 32];
    issue_c <= granted_record[LREC_C_LO +: 32];
    issue_key <= granted_probe ? granted_record[LREC_PROBE_KEY_LO +: 32] : granted_record[LREC_INSERT_KEY_LO +: 32];
    issue_direction <= granted_record[LREC_DIRECTION] ^ granted_probe;
    issue_timestamp <= granted_record[LREC_TIMESTAMP_LO +: TIME_W];
    issue_lagging <= granted_lagging;
    issue_target <= insert_target;
  end

  // Shard time: 2 ns every 3 cycles, loaded by the first issued operation,
  // then moved to a timestamp that is ahead of it, or back towards one that
  // is behind it by more than the slot skew but no more than a slow source
  // can lag, if it was behind by more than the slot skew on arrival too. A
  // move back goes no lower than the highest timestamp issued before, if the
  // record lies within the slot skew below it. After a step of
  // more than the slot skew, records near the time before it, and records far
  // behind, leave it alone while records from before the step may still come.
  logic [1:0]              phase;
  logic [TIME_W-1:0]       lead;
  logic                    ahead;
  logic                    lagging;
  logic                    jump;
  logic [TIME_W-1:0]       previous_lead;
  logic [12:0]             stale_count;
  logic                    stale;
  logic [TIME_W-1:0]       step_timestamp;
  logic [TIME_W-1:0]       now_ticked;
  logic [TIME_W-1:0]       highest;
  logic [TIME_W-1:0]       highest_lead;
  logic [TIME_W-1:0]       highest_margin;
  logic [TIME_W-1:0]       follow_time;
  logic [TIME_W-1:0]       highest_behind;
  logic                    highest_old;
  logic                    highest_issue;
  logic                    highest_set;
  logic                    highest_old_q;
  logic                    highest_moved_q;
  logic [TIME_W-1:0]       highest_floor_q;

  assign lead = issue_timestamp - now;
  assign ahead = (lead != '0) & ~lead[TIME_W-1];
  assign lagging = issue_lagging & (lead >= (TIME_W'(0) - SOURCE_LAG)) & (lead < (TIME_W'(0) - SLOT_SKEW));
  assign previous_lead = issue_timestamp - previous_now;
  assign stale_window = flushing | (stale_count != '0);
  assign stale = stale_window & ((previous_lead <= EXPIRY_SLACK) | (previous_lead >= (TIME_W'(0) - EXPIRY_SLACK)));
  assign jump = issue_valid & now_loaded & ~stale & ahead & (lead > SLOT_SKEW);
  assign now_ticked = (phase == 2'd2) ? now + TIME_W'(2) : now;

  // A record that lies within the slot skew below the highest timestamp
  // issued before it is taken back only to that timestamp: the time the
  // earlier slots have run on since their last record is no lag. Once the
  // time runs 2^22 ns past it, it moves to 2^21 ns below the time, where it
  // takes no record back, so that it never lies half the timestamp range
  // behind a later record, however long traffic stops. The test and the new
  // value are registered, off the paths of the time, so the move comes two
  // edges after the test, and a move of the timestamp in between drops it.
  assign highest_lead = issue_timestamp - highest;
  assign highest_margin = highest - issue_timestamp;
  localparam logic [TIME_W-1:0] HIGHEST_LAG = TIME_W'(1) << (TIME_W - 3);

  assign highest_behind = now - highest;
  assign highest_old = (highest_behind[TIME_W-1:TIME_W-2] == 2'b01);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      highest_old_q <= 1'b0;
      highest_moved_q <= 1'b0;
      highest_floor_q <= '0;
    end else begin
      highest_old_q <= highest_old;
      highest_moved_q <= highest_set;
      highest_floor_q <= now - HIGHEST_LAG;
    end
  end
  assign follow_time = (highest_margin <= SLOT_SKEW) ? highest : issue_timestamp;
  assign highest_issue = issue_valid & (~now_loaded | ((highest_lead != '0) & ~highest_lead[TIME_W-1]));
  assign highest_set = flush_request | highest_issue | (highest_old_q & ~highest_moved_q);

  // take the timestamp of the first marked head
  always_comb begin
    step_timestamp = head_record[LANES-1][LREC_TIMESTAMP_LO +: TIME_W];
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (head_step[lane]) begin
        step_timestamp = head_record[lane][LREC_TIMESTAMP_LO +: TIME_W];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      now_loaded <= 1'b0;
      now <= '0;
      previous_now <= '0;
      stale_count <= '0;
      highest <= '0;
    end else begin
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
      if (issue_valid) begin
        now_loaded <= 1'b1;
      end
      if (flush_request) begin
        now <= step_timestamp;
      end else if (issue_valid && (!now_loaded || (!stale && ahead))) begin
        now <= issue_timestamp;
      end else if (issue_valid && !stale_window && lagging) begin
        now <= follow_time;
      end else begin
        now <= now_ticked;
      end
      if (flush_request) begin
        highest <= step_timestamp;
      end else if (highest_issue) begin
        highest <= issue_timestamp;
      end else if (highest_old_q && !highest_moved_q) begin
        highest <= highest_floor_q;
      end
      if (flush_request || jump) begin
        previous_now <= now_ticked;
      end else if (phase == 2'd2) begin
        previous_now <= previous_now + TIME_W'(2);
      end
      if (flush_done || (jump && !flushing)) begin
        stale_count <= 13'(STALE_CYCLES - 1);
      end else if (stale_count != '0) begin
        stale_count <= stale_count - 1'b1;
      end
    end
  end

  // Reference count for the step test. It runs like the shard time but takes
  // no forward moves, so the steps since every stage last finished a scrubber
  // pass add up in its distance to the shard time.
  logic [STAGES-1:0] passes_seen;
  logic              round_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base <= '0;
      passes_seen <= '0;
    end else begin
      if (flush_request) begin
        base <= step_timestamp;
      end else if (issue_valid && !now_loaded) begin
        base <= issue_timestamp;
      end else if (round_done) begin
        base <= now_ticked;
      end else if (phase == 2'd2) begin
        base <= base + TIME_W'(2);
      end
      if (flush_request || round_done) begin
        passes_seen <= '0;
      end else begin
        passes_seen <= passes_seen | stage_pass_done;
      end
    end
  end

  assign round_done = &(passes_seen | stage_pass_done);

  // step limit: the timeout and the scrubber's slack, at most the fixed limit
  logic [TIME_W-1:0] timeout_slack;

  assign timeout_slack = TIME_W'(timeout) + EXPIRY_SLACK;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_limit <= STEP_LIMIT;
    end else begin
      step_limit <= (timeout_slack < STEP_LIMIT) ? timeout_slack : STEP_LIMIT;
    end
  end

  // table stages

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    rtt_table_stage #(
      .INDEX (stage)
    ) u_stage (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .clearing          (clearing),
      .clear_row         (clear_row),
      .op_valid          (issue_valid & (~issue_insert | issue_target[stage])),
      .op_insert         (issue_insert),
      .op_a              (issue_a),
      .op_b              (issue_b),
      .op_c              (issue_c),
      .op_key            (issue_key),
      .op_direction      (issue_direction),
      .op_timestamp      (issue_timestamp),
      .now               (now),
      .timeout           (timeout),
      .hit               (stage_hit[stage]),
      .hit_age           (stage_hit_age[stage]),
      .scrub_hold        (stale_window),
      .scrub_invalidated (stage_invalidated[stage]),
      .scrub_pass_done   (stage_pass_done[stage]),
      .scrub_starved     (stage_starved[stage])
    );
  end

  // carry row, ACK and direction of each probe to the stage results
  localparam int CARRY_W = ROW_W + 32 + 1;

  logic [HIT_DELAY:0]              carry_valid;
  logic [HIT_DELAY:0][CARRY_W-1:0] carry_data;

  assign carry_valid[0] = issue_valid & ~issue_insert;
  assign carry_data[0] = {issue_direction, issue_key, issue_c[ROW_W-1:0]};

  for (genvar step = 1; step <= HIT_DELAY; step++) begin : g_carry
    logic               carry_gclk;
    logic [CARRY_W-1:0] carry_word;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        carry_valid[step] <= 1'b0;
      end else begin
        carry_valid[step] <= carry_valid[step-1];
      end
    end

    rtt_clock_gate u_gate (
      .clk     (clk),
      .enable  (carry_valid[step-1]),
      .scan_en (scan_en),
      .gclk    (carry_gclk)
    );

    always_ff @(posedge carry_gclk) begin
      carry_word <= carry_data[step-1];
    end

    assign carry_data[step] = carry_word;
  end

  // combine the stages
  logic              any_hit;
  logic              several_hits;
  logic [TIME_W-1:0] hit_age_any;
  logic              result_valid;
  logic              out_gclk;

  always_comb begin
    any_hit = 1'b0;
    several_hits = 1'b0;
    hit_age_any = '0;
    for (int stage = 0; stage < STAGES; stage++) begin
      several_hits = several_hits | (any_hit & stage_hit[stage]);
      any_hit = any_hit | stage_hit[stage];
      hit_age_any = hit_age_any | ({TIME_W{stage_hit[stage]}} & stage_hit_age[stage]);
    end
  end

  assign result_valid = carry_valid[HIT_DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= result_valid & any_hit;
    end
  end

  rtt_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (result_valid),
    .scan_en (scan_en),
    .gclk    (out_gclk)
  );

  // Two or more matches give a tag-only update, which carries no RTT.
  always_ff @(posedge out_gclk) begin
    out_sample[SSAMPLE_ROW_LO +: ROW_W] <= carry_data[HIT_DELAY][ROW_W-1:0];
    out_sample[SSAMPLE_RTT_LO +: TIME_W] <= several_hits ? '0 : hit_age_any;
    out_sample[SSAMPLE_ACK_LO +: 32] <= carry_data[HIT_DELAY][ROW_W +: 32];
    out_sample[SSAMPLE_DIRECTION] <= carry_data[HIT_DELAY][CARRY_W-1];
    out_sample[SSAMPLE_TAG_ONLY] <= several_hits;
  end

  // counter events
  logic       miss_event;
  logic       sample_event;
  logic       retransmission_event;
  logic [2:0] invalidation_events;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_event <= 1'b0;
      sample_event <= 1'b0;
      retransmission_event <= 1'b0;
      invalidation_events <= '0;
    end else begin
      miss_event <= result_valid & ~any_hit;
      sample_event <= result_valid & any_hit & ~several_hits;
      retransmission_event <= result_valid & several_hits;
      invalidation_events <= 3'($countones(stage_invalidated));
    end
  end

  // passes completed by every stage
  logic [STAGES-1:0][1:0] passes_ahead;
  logic                   all_passed;

  always_comb begin
    all_passed = 1'b1;
    for (int stage = 0; stage < STAGES; stage++) begin
      all_passed = all_passed & ((passes_ahead[stage] != '0) | stage_pass_done[stage]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passes_ahead <= '0;
    end else begin
      for (int stage = 0; stage < STAGES; stage++) begin
        if (stage_pass_done[stage] && !all_passed && (passes_ahead[stage] != 2'd3)) begin
          passes_ahead[stage] <= passes_ahead[stage] + 2'd1;
        end else if (!stage_pass_done[stage] && all_passed) begin
          passes_ahead[stage] <= passes_ahead[stage] - 2'd1;
        end
      end
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ops_insert <= '0;
      ops_probe <= '0;
      probe_misses <= '0;
      probe_samples <= '0;
      probe_retransmissions <= '0;
      scrub_invalidations <= '0;
      scrub_passes <= '0;
      queue_drops <= '0;
    end else begin
      ops_insert <= ops_insert + {31'd0, issue_valid & issue_insert};
      ops_probe <= ops_probe + {31'd0, issue_valid & ~issue_insert};
      probe_misses <= probe_misses + {31'd0, miss_event};
      probe_samples <= probe_samples + {31'd0, sample_event};
      probe_retransmissions <= probe_retransmissions + {31'd0, retransmission_event};
      scrub_invalidations <= scrub_invalidations + {29'd0, invalidation_events};
      scrub_passes <= scrub_passes + {31'd0, all_passed};
      for (int lane = 0; lane < LANES; lane++) begin
        queue_drops[lane] <= queue_drops[lane] + {31'd0, drop[lane]};
      end
    end
  end

endmodule
