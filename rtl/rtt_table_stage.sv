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
  output logic                 hit,
  output logic [TIME_W-1:0]    hit_age,
  output logic                 scrub_invalidated,
  output logic                 scrub_pass_done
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_timeout <= TIMEOUT_RESET;
    end else begin
      stage_timeout <= timeout;
    end
  end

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

  assign s3_expired = s3_valid & s3_entry_valid & ~s3_age[TIME_W-1] & (s3_age[TIME_W-2:0] > stage_timeout);
  assign pending_push = s3_expired & ~(s3_cancel | (write_insert & (write_insert_entry == s3_entry)));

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
                 & ~(write_go & (head_macro == walk_macro));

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

  // SRAM requests: clear, operation, invalidation, then walker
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
                        | (read_go && (int'(walk_macro) == macro));
        sram_we[macro] <= clearing
                        | (op_uses[macro] & mixed_insert)
                        | (write_go && (int'(head_macro) == macro));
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
  logic [1:0]                  probe_request_macro;
  logic                        probe1_valid;
  logic [1:0]                  probe1_macro;
  logic [ENTRY_W-2:0]          probe1_key;
  logic                        probe2_valid;
  logic [ENTRY_W-1:0]          probe2_word;
  logic [ENTRY_W-2:0]          probe2_key;
  logic                        match_valid;
  logic                        match_entry_valid;
  logic                        match_equal;
  logic [TIME_W-1:0]           match_age;
  logic                        probe1_gclk;
  logic                        probe2_gclk;
  logic                        match_gclk;
  logic                        hit_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_request <= 1'b0;
      probe1_valid <= 1'b0;
      probe2_valid <= 1'b0;
      match_valid <= 1'b0;
      hit <= 1'b0;
    end else begin
      probe_request <= mixed_valid & ~mixed_insert;
      probe1_valid <= probe_request;
      probe2_valid <= probe1_valid;
      match_valid <= probe2_valid;
      hit <= match_valid & match_entry_valid & match_equal & ~match_age[TIME_W-1] & (match_age[TIME_W-2:0] <= stage_timeout);
    end
  end

  always_ff @(posedge clk) begin
    probe_request_macro <= mixed_macro;
  end

  rtt_clock_gate u_probe1_gate (
    .clk     (clk),
    .enable  (probe_request),
    .scan_en (scan_en),
    .gclk    (probe1_gclk)
  );

  always_ff @(posedge probe1_gclk) begin
    probe1_macro <= probe_request_macro;
    probe1_key <= sram_wdata;
  end

  // register the macro output before any compare
  rtt_clock_gate u_probe2_gate (
    .clk     (clk),
    .enable  (probe1_valid),
    .scan_en (scan_en),
    .gclk    (probe2_gclk)
  );

  always_ff @(posedge probe2_gclk) begin
    probe2_word <= sram_rdata[probe1_macro];
    probe2_key <= probe1_key;
  end

  // compare signatures and take the age
  rtt_clock_gate u_match_gate (
    .clk     (clk),
    .enable  (probe2_valid),
    .scan_en (scan_en),
    .gclk    (match_gclk)
  );

  always_ff @(posedge match_gclk) begin
    match_entry_valid <= probe2_word[ENTRY_VALID];
    match_equal <= probe2_word[ENTRY_SIGNATURE_LO +: SIGNATURE_W] == probe2_key[ENTRY_SIGNATURE_LO +: SIGNATURE_W];
    match_age <= probe2_key[ENTRY_TIME_LO +: TIME_W] - probe2_word[ENTRY_TIME_LO +: TIME_W];
  end

  // keep the age of a hit
  rtt_clock_gate u_hit_gate (
    .clk     (clk),
    .enable  (match_valid),
    .scan_en (scan_en),
    .gclk    (hit_gclk)
  );

  always_ff @(posedge hit_gclk) begin
    hit_age <= match_age;
  end

endmodule
