// Table stage
module rtt_table_stage
  import rtt_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 clearing,
  input  logic [7:0]           clear_row,
  input  logic                 op_valid,
  input  logic                 op_insert,
  input  logic [31:0]          op_a,
  input  logic [31:0]          op_b,
  input  logic [31:0]          op_c,
  input  logic [31:0]          op_key,
  input  logic                 op_direction,
  input  logic [TIME_W-1:0]    op_timestamp,
  input  logic [TIME_W-1:0]    now,
  input  logic [TIMEOUT_W-1:0] timeout,
  input  logic                 scrub_hold,
  output logic                 hit,
  output logic [TIME_W-1:0]    hit_age,
  output logic                 scrub_invalidated,
  output logic                 scrub_pass_done,
  output logic                 scrub_starved
);

  localparam int MACROS = 4;
  localparam int ENTRY_ID_W = 10;
  localparam int SIDE_W = TIME_W + 1;
  localparam int PENDING_DEPTH = 8;
  localparam int PENDING_POINTER_W = $clog2(PENDING_DEPTH);
  localparam logic [31:0] SEED = STAGE_SEED[INDEX];

  // finish the hash with key, direction and seed
  logic              start_valid;
  logic [31:0]       start_a;
  logic [31:0]       start_b;
  logic [31:0]       start_c;
  logic [SIDE_W-1:0] start_side;
  logic              start_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= op_valid;
    end
  end

  rtt_clock_gate u_start_gate (
    .clk     (clk),
    .enable  (op_valid),
    .scan_en (scan_en),
    .gclk    (start_gclk)
  );

  always_ff @(posedge start_gclk) begin
    start_a <= op_a + op_key;
    start_b <= op_b + {31'd0, op_direction};
    start_c <= op_c + SEED;
    start_side <= {op_insert, op_timestamp};
  end

  // form a - b for the first mix line
  logic              mix_valid;
  logic [31:0]       mix_a;
  logic [31:0]       mix_b;
  logic [31:0]       mix_c;
  logic [31:0]       mix_difference;
  logic [SIDE_W-1:0] mix_side;
  logic              difference_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mix_valid <= 1'b0;
    end else begin
      mix_valid <= start_valid;
    end
  end

  rtt_clock_gate u_difference_gate (
    .clk     (clk),
    .enable  (start_valid),
    .scan_en (scan_en),
    .gclk    (difference_gclk)
  );

  always_ff @(posedge difference_gclk) begin
    mix_a <= start_a;
    mix_b <= start_b;
    mix_c <= start_c;
    mix_difference <= start_a - start_b;
    mix_side <= start_side;
  end

  // stage mix, one line per cycle
  logic              mixed_valid;
  logic [31:0]       mixed_a;
  // Only the signature and address bits of b and c are read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]       mixed_b;
  logic [31:0]       mixed_c;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SIDE_W-1:0] mixed_side;

  rtt_mix_pipeline #(
    .SIDE_W (SIDE_W)
  ) u_mix (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (mix_valid),
    .in_a          (mix_a),
    .in_b          (mix_b),
    .in_c          (mix_c),
    .in_difference (mix_difference),
    .in_side       (mix_side),
    .out_valid     (mixed_valid),
    .out_a         (mixed_a),
    .out_b         (mixed_b),
    .out_c         (mixed_c),
    .out_side      (mixed_side)
  );

  // signature and address of the mixed operation
  logic                        mixed_insert;
  logic [TIME_W-1:0]           mixed_timestamp;
  logic [SIGNATURE_W-1:0]      mixed_signature;
  logic [1:0]                  mixed_macro;
  logic [7:0]                  mixed_row;
  logic [MACROS-1:0]           op_uses;

  assign mixed_insert = mixed_side[TIME_W];
  assign mixed_timestamp = mixed_side[TIME_W-1:0];
  assign mixed_signature = {mixed_b[6:0], mixed_a};
  assign mixed_macro = mixed_c[9:8];
  assign mixed_row = mixed_c[7:0];

  always_comb begin
    op_uses = '0;
    op_uses[mixed_macro] = mixed_valid;
  end

  // Copy the shard time and the timeout into the stage. They reach all
  // stages across the partition, and one cycle of delay does not matter.
  logic [TIME_W-1:0]    stage_now;
  logic [TIMEOUT_W-1:0] stage_timeout;
  logic [TIME_W-1:0]    expiry_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_timeout <= TIMEOUT_RESET;
    end else begin
      stage_timeout <= timeout;
    end
  end

  assign expiry_age = TIME_W'(stage_timeout) + EXPIRY_SLACK;

  always_ff @(posedge clk) begin
    stage_now <= now;
  end

  // Scrubber entries are numbered row first, so that the walk visits the
  // four macros in turn and an invalidation write rarely waits on a read.
  logic                        write_insert;
  logic [ENTRY_ID_W-1:0]       write_insert_entry;

  // pending invalidations
  logic [PENDING_DEPTH-1:0][ENTRY_ID_W-1:0] pending_entry;
  logic [PENDING_DEPTH-1:0]                 pending_cancel;
  logic [PENDING_POINTER_W-1:0]             pending_write_pointer;
  logic [PENDING_POINTER_W-1:0]             pending_read_pointer;
  logic [PENDING_POINTER_W:0]               pending_count;
  logic [ENTRY_ID_W-1:0]                    head_entry;
  logic [1:0]                               head_macro;
  logic                                     head_present;
  logic                                     head_cancelled;
  logic                                     write_go;
  logic                                     pending_pop;
  logic                                     pending_push;

  assign head_entry = pending_entry[pending_read_pointer];
  assign head_macro = head_entry[1:0];
  assign head_present = pending_count != '0;
  assign head_cancelled = pending_cancel[pending_read_pointer];

  // An insert now in the request register may hit the head entry, and its
  // cancel flag only shows next cycle, so the head waits while that insert
  // is on its macro.
  assign write_go = head_present
                  & ~head_cancelled
                  & ~op_uses[head_macro]
                  & ~(write_insert & (write_insert_entry[1:0] == head_macro));
  assign pending_pop = head_present & (head_cancelled | write_go);

  // Entries matched by probes wait here for a free cycle of their macro, to
  // be invalidated. A place is freed without a write when an insert rewrites
  // its entry first.
  localparam int CONSUME_DEPTH = 8;
  localparam int CONSUME_POINTER_W = $clog2(CONSUME_DEPTH);

  logic [CONSUME_DEPTH-1:0]                 consume_valid;
  logic [CONSUME_DEPTH-1:0][ENTRY_ID_W-1:0] consume_entry;
  logic [CONSUME_DEPTH-1:0]                 consume_rewritten;
  logic [CONSUME_DEPTH-1:0]                 consume_ready;
  logic                                     consume_go;
  logic [CONSUME_POINTER_W-1:0]             consume_slot;
  logic [ENTRY_ID_W-1:0]                    consume_write_entry;
  logic [1:0]                               consume_macro;
  logic                                     consume_push;
  logic [CONSUME_POINTER_W-1:0]             consume_free_slot;
  logic [CONSUME_POINTER_W:0]               consume_count;

  // An operation, then a scrubber write, takes the macro first.
  always_comb begin
    for (int slot = 0; slot < CONSUME_DEPTH; slot++) begin
      consume_rewritten[slot] = write_insert & (write_insert_entry == consume_entry[slot]);
      consume_ready[slot] = consume_valid[slot]
                          & ~consume_rewritten[slot]
                          & ~op_uses[consume_entry[slot][1:0]]
                          & ~(write_go & (head_macro == consume_entry[slot][1:0]));
    end
  end

  // pick the first ready place, and the first free one for a new entry
  always_comb begin
    consume_slot = '0;
    consume_free_slot = '0;
    consume_count = '0;
    for (int slot = CONSUME_DEPTH - 1; slot >= 0; slot--) begin
      if (consume_ready[slot]) begin
        consume_slot = CONSUME_POINTER_W'(slot);
      end
      if (!consume_valid[slot]) begin
        consume_free_slot = CONSUME_POINTER_W'(slot);
      end
      consume_count = consume_count + (CONSUME_POINTER_W + 1)'(consume_valid[slot]);
    end
  end

  assign consume_go = ~clearing & (consume_ready != '0);
  assign consume_write_entry = consume_entry[consume_slot];
  assign consume_macro = consume_write_entry[1:0];

  // scrubber reads in flight
  logic                        s0_valid;
  logic [ENTRY_ID_W-1:0]       s0_entry;
  logic                        s1_valid;
  logic [ENTRY_ID_W-1:0]       s1_entry;
  logic                        s2_valid;
  logic [ENTRY_ID_W-1:0]       s2_entry;
  logic                        s2_cancel;
  logic                        s2_entry_valid;
  logic [TIME_W-1:0]           s2_send_time;
  logic                        s3_valid;
  logic [ENTRY_ID_W-1:0]       s3_entry;
  logic                        s3_cancel;
  logic                        s3_entry_valid;
  logic [TIME_W-1:0]           s3_age;
  logic                        s3_expired;

  // Ages from 2^24 less the source lag up count as negative: a send time
  // slightly ahead of the shard's time is fresh.
  assign s3_expired = s3_valid & s3_entry_valid & (s3_age > expiry_age) & (s3_age < (TIME_W'(0) - SOURCE_LAG));
  // While records from before a step may still come, their entries look old
  // against the new time, so the scrubber reads on but removes nothing.
  assign pending_push = s3_expired & ~scrub_hold & ~(s3_cancel | (write_insert & (write_insert_entry == s3_entry)));

  // walker
  logic [ENTRY_ID_W-1:0]       walk_entry;
  logic [1:0]                  walk_macro;
  logic                        read_go;

  assign walk_macro = walk_entry[1:0];

  // Four reads in flight and the new one may each still need a place among
  // the pending writes, so the walker stops while three or more wait.
  assign read_go = ~clearing
                 & (pending_count <= (PENDING_POINTER_W + 1)'(PENDING_DEPTH - 5))
                 & ~op_uses[walk_macro]
                 & ~(write_go & (head_macro == walk_macro))
                 & ~(consume_go & (consume_macro == walk_macro));

  // Count the cycles that the walker waits, and report every 64th so that the
  // shard leaves a cycle free of operations.
  logic [5:0] starve_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starve_count <= '0;
      scrub_starved <= 1'b0;
    end else begin
      if (clearing || read_go) begin
        starve_count <= '0;
      end else begin
        starve_count <= starve_count + 1'b1;
      end
      scrub_starved <= ~clearing & ~read_go & (starve_count == '1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_entry <= '0;
      scrub_pass_done <= 1'b0;
      scrub_invalidated <= 1'b0;
    end else begin
      if (read_go) begin
        walk_entry <= walk_entry + 1'b1;
      end
      scrub_pass_done <= read_go & (walk_entry == '1);
      scrub_invalidated <= write_go;
    end
  end

  // SRAM requests: clear, operation, scrubber invalidation, probe
  // invalidation, then walker
  logic [MACROS-1:0]           sram_ce;
  logic [MACROS-1:0]           sram_we;
  logic [MACROS-1:0][7:0]      sram_addr;
  logic [MACROS-1:0]           sram_entry_valid;
  logic [ENTRY_W-2:0]          sram_wdata;
  logic [MACROS-1:0][63:0]     sram_rdata;
  logic                        wdata_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= '0;
      sram_we <= '0;
      write_insert <= 1'b0;
    end else begin
      for (int macro = 0; macro < MACROS; macro++) begin
        sram_ce[macro] <= clearing
                        | op_uses[macro]
                        | (write_go && (int'(head_macro) == macro))
                        | (consume_go && (int'(consume_macro) == macro))
                        | (read_go && (int'(walk_macro) == macro));
        sram_we[macro] <= clearing
                        | (op_uses[macro] & mixed_insert)
                        | (write_go && (int'(head_macro) == macro))
                        | (consume_go && (int'(consume_macro) == macro));
      end
      write_insert <= mixed_valid & mixed_insert;
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < MACROS; macro++) begin
      if (clearing) begin
        sram_addr[macro] <= clear_row;
      end else if (op_uses[macro]) begin
        sram_addr[macro] <= mixed_row;
      end else if (write_go && (int'(head_macro) == macro)) begin
        sram_addr[macro] <= head_entry[ENTRY_ID_W-1:2];
      end else if (consume_go && (int'(consume_macro) == macro)) begin
        sram_addr[macro] <= consume_write_entry[ENTRY_ID_W-1:2];
      end else begin
        sram_addr[macro] <= walk_entry[ENTRY_ID_W-1:2];
      end
    end
    sram_entry_valid <= op_uses;
    write_insert_entry <= {mixed_row, mixed_macro};
    s0_entry <= walk_entry;
  end

  // The data word is shared by the four macros: a clear or an invalidation
  // writes it with its valid bit low, so the other bits do not matter there.
  rtt_clock_gate u_wdata_gate (
    .clk     (clk),
    .enable  (mixed_valid | clearing),
    .scan_en (scan_en),
    .gclk    (wdata_gclk)
  );

  always_ff @(posedge wdata_gclk) begin
    sram_wdata <= clearing ? '0 : {mixed_signature, mixed_timestamp};
  end

  // table macros
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    rtt_sram_sp u_sram (
      .clk   (clk),
      .ce    (sram_ce[macro]),
      .we    (sram_we[macro]),
      .addr  (sram_addr[macro]),
      .wdata ({sram_entry_valid[macro], sram_wdata}),
      .rdata (sram_rdata[macro])
    );
  end

  // scrubber read pipeline
  logic s2_gclk;
  logic s3_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s0_valid <= read_go;
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_entry <= s0_entry;
  end

  rtt_clock_gate u_s2_gate (
    .clk     (clk),
    .enable  (s1_valid),
    .scan_en (scan_en),
    .gclk    (s2_gclk)
  );

  always_ff @(posedge s2_gclk) begin
    s2_entry <= s1_entry;
    s2_cancel <= write_insert & (write_insert_entry == s1_entry);
    s2_entry_valid <= sram_rdata[s1_entry[1:0]][ENTRY_VALID];
    s2_send_time <= sram_rdata[s1_entry[1:0]][ENTRY_TIME_LO +: TIME_W];
  end

  rtt_clock_gate u_s3_gate (
    .clk     (clk),
    .enable  (s2_valid),
    .scan_en (scan_en),
    .gclk    (s3_gclk)
  );

  always_ff @(posedge s3_gclk) begin
    s3_entry <= s2_entry;
    s3_cancel <= s2_cancel | (write_insert & (write_insert_entry == s2_entry));
    s3_entry_valid <= s2_entry_valid;
    s3_age <= stage_now - s2_send_time;
  end

  // pending invalidation queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_write_pointer <= '0;
      pending_read_pointer <= '0;
      pending_count <= '0;
    end else begin
      pending_write_pointer <= pending_write_pointer + PENDING_POINTER_W'(pending_push);
      pending_read_pointer <= pending_read_pointer + PENDING_POINTER_W'(pending_pop);
      pending_count <= pending_count + (PENDING_POINTER_W + 1)'(pending_push) - (PENDING_POINTER_W + 1)'(pending_pop);
    end
  end

  // An insert written after the scrubber read its entry cancels the invalidation.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < PENDING_DEPTH; slot++) begin
      if (pending_push && (int'(pending_write_pointer) == slot)) begin
        pending_entry[slot] <= s3_entry;
        pending_cancel[slot] <= 1'b0;
      end else begin
        pending_cancel[slot] <= pending_cancel[slot] | (write_insert & (write_insert_entry == pending_entry[slot]));
      end
    end
  end

  // probe read pipeline
  logic                        probe_request;
  logic [ENTRY_ID_W-1:0]       probe_request_entry;
  logic                        probe1_valid;
  logic [ENTRY_ID_W-1:0]       probe1_entry;
  logic [ENTRY_W-2:0]          probe1_key;
  logic                        probe2_valid;
  logic [ENTRY_ID_W-1:0]       probe2_entry;
  logic                        probe2_rewritten;
  logic [ENTRY_W-1:0]          probe2_word;
  logic [ENTRY_W-2:0]          probe2_key;
  logic                        match_valid;
  logic [ENTRY_ID_W-1:0]       match_entry;
  logic                        match_rewritten;
  logic                        match_entry_valid;
  logic                        match_equal;
  logic [TIME_W-1:0]           match_age;
  logic [ENTRY_ID_W-1:0]       hit_entry;
  logic                        hit_rewritten;
  logic                        probe1_gclk;
  logic                        probe2_gclk;
  logic                        match_gclk;
  logic                        hit_gclk;

  // An insert written after a probe read its entry replaces what the probe matched.
  function automatic logic rewrites(input logic [ENTRY_ID_W-1:0] entry);
    return write_insert & (write_insert_entry == entry);
  endfunction

  // A probe reading an entry that an earlier probe has matched, but not yet
  // invalidated, must not match it again. The earlier probe either waits in
  // the invalidation places or is still in this pipeline, where its own match
  // is known only a few cycles later, so each such earlier probe is noted
  // here and settled once its result is out.
  logic [ENTRY_ID_W-1:0]       mixed_entry;
  logic                        mixed_probe;
  logic                        mixed_rewritten;
  logic                        taken_waiting;
  logic [4:1]                  taken_ahead;
  logic                        request_taken;
  logic [4:1]                  request_ahead;
  logic                        probe1_taken;
  logic [3:1]                  probe1_ahead;
  logic                        probe2_taken;
  logic [2:1]                  probe2_ahead;
  logic                        match_taken;
  logic                        match_ahead;
  logic                        match_room;

  function automatic logic consume_holds(input logic [ENTRY_ID_W-1:0] entry);
    logic found;
    found = 1'b0;
    for (int slot = 0; slot < CONSUME_DEPTH; slot++) begin
      found = found | (consume_valid[slot] & (consume_entry[slot] == entry));
    end
    return found;
  endfunction

  assign mixed_entry = {mixed_row, mixed_macro};
  assign mixed_probe = mixed_valid & ~mixed_insert;
  assign mixed_rewritten = rewrites(mixed_entry);
  assign taken_waiting = consume_holds(mixed_entry) | (hit & ~hit_rewritten & (hit_entry == mixed_entry));
  assign taken_ahead[4] = match_valid & ~match_rewritten & (match_entry == mixed_entry);
  assign taken_ahead[3] = probe2_valid & ~probe2_rewritten & (probe2_entry == mixed_entry);
  assign taken_ahead[2] = probe1_valid & (probe1_entry == mixed_entry);
  assign taken_ahead[1] = probe_request & (probe_request_entry == mixed_entry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_request <= 1'b0;
      probe1_valid <= 1'b0;
      probe2_valid <= 1'b0;
      match_valid <= 1'b0;
      hit <= 1'b0;
    end else begin
      probe_request <= mixed_probe;
      probe1_valid <= probe_request;
      probe2_valid <= probe1_valid;
      match_valid <= probe2_valid;
      hit <= match_valid & match_entry_valid & match_equal & ~match_age[TIME_W-1] & (match_age[TIME_W-2:0] <= stage_timeout)
           & ~match_taken & ~(match_ahead & hit) & match_room;
    end
  end

  always_ff @(posedge clk) begin
    probe_request_entry <= mixed_entry;
    request_taken <= ~mixed_rewritten & taken_waiting;
    request_ahead <= {4{~mixed_rewritten}} & taken_ahead;
  end

  rtt_clock_gate u_probe1_gate (
    .clk     (clk),
    .enable  (probe_request),
    .scan_en (scan_en),
    .gclk    (probe1_gclk)
  );

  always_ff @(posedge probe1_gclk) begin
    probe1_entry <= probe_request_entry;
    probe1_key <= sram_wdata;
    probe1_taken <= request_taken | (request_ahead[4] & hit);
    probe1_ahead <= request_ahead[3:1];
  end

  // register the macro output before any compare
  rtt_clock_gate u_probe2_gate (
    .clk     (clk),
    .enable  (probe1_valid),
    .scan_en (scan_en),
    .gclk    (probe2_gclk)
  );

  always_ff @(posedge probe2_gclk) begin
    probe2_entry <= probe1_entry;
    probe2_rewritten <= rewrites(probe1_entry);
    probe2_word <= sram_rdata[probe1_entry[1:0]];
    probe2_key <= probe1_key;
    probe2_taken <= probe1_taken | (probe1_ahead[3] & hit);
    probe2_ahead <= probe1_ahead[2:1];
  end

  // compare signatures and take the age
  rtt_clock_gate u_match_gate (
    .clk     (clk),
    .enable  (probe2_valid),
    .scan_en (scan_en),
    .gclk    (match_gclk)
  );

  always_ff @(posedge match_gclk) begin
    match_entry <= probe2_entry;
    match_rewritten <= probe2_rewritten | rewrites(probe2_entry);
    match_entry_valid <= probe2_word[ENTRY_VALID];
    match_equal <= probe2_word[ENTRY_SIGNATURE_LO +: SIGNATURE_W] == probe2_key[ENTRY_SIGNATURE_LO +: SIGNATURE_W];
    match_age <= probe2_key[ENTRY_TIME_LO +: TIME_W] - probe2_word[ENTRY_TIME_LO +: TIME_W];
    match_taken <= probe2_taken | (probe2_ahead[2] & hit);
    match_ahead <= probe2_ahead[1];
  end

  // A match needs a free invalidation place after the one that the probe
  // ahead may take.
  assign match_room = (consume_count + (CONSUME_POINTER_W + 1)'(hit)) < (CONSUME_POINTER_W + 1)'(CONSUME_DEPTH);

  // keep the age and the entry of a hit
  rtt_clock_gate u_hit_gate (
    .clk     (clk),
    .enable  (match_valid),
    .scan_en (scan_en),
    .gclk    (hit_gclk)
  );

  always_ff @(posedge hit_gclk) begin
    hit_age <= match_age;
    hit_entry <= match_entry;
    hit_rewritten <= match_rewritten | rewrites(match_entry);
  end

  // invalidation places
  assign consume_push = hit & ~hit_rewritten & ~rewrites(hit_entry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      consume_valid <= '0;
    end else begin
      for (int slot = 0; slot < CONSUME_DEPTH; slot++) begin
        if (clearing) begin
          consume_valid[slot] <= 1'b0;
        end else if (consume_push && (consume_free_slot == CONSUME_POINTER_W'(slot))) begin
          consume_valid[slot] <= 1'b1;
        end else if (consume_rewritten[slot] || (consume_go && (consume_slot == CONSUME_POINTER_W'(slot)))) begin
          consume_valid[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < CONSUME_DEPTH; slot++) begin
      if (consume_push && (consume_free_slot == CONSUME_POINTER_W'(slot))) begin
        consume_entry[slot] <= hit_entry;
      end
    end
  end

endmodule
