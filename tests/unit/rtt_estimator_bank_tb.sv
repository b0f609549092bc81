// Estimator bank unit bench
module rtt_estimator_bank_tb;
  import rtt_pkg::*;

  localparam int BANK = 2;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 item_valid = 1'b0;
  logic [SSAMPLE_W-1:0] item_sample = '0;
  logic                 export_valid;
  logic [XSAMPLE_W-1:0] export_sample;
  logic                 event_sample;
  logic                 event_duplicate;
  logic                 event_tag_update;

  rtt_estimator_bank #(
    .BANK (BANK)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .item_valid       (item_valid),
    .item_sample      (item_sample),
    .export_valid     (export_valid),
    .export_sample    (export_sample),
    .event_sample     (event_sample),
    .event_duplicate  (event_duplicate),
    .event_tag_update (event_tag_update)
  );

  always #1 clk = ~clk;

  // Reference: the rows and the expected exports, applied in order
  logic [FROW_W-1:0]    model_row [1024];
  logic [XSAMPLE_W-1:0] expected [$];
  int                   model_samples;
  int                   model_duplicates;
  int                   model_tag_updates;
  int                   seen_samples;
  int                   seen_duplicates;
  int                   seen_tag_updates;
  int                   mismatches;
  int                   case_start;

  function automatic void model_apply(
    input int          row,
    input int unsigned rtt,
    input int unsigned ack,
    input bit          direction,
    input bit          tag_only
  );
    logic [FROW_W-1:0] state;
    int                fold;
    int                tag;
    int                srtt;
    int                rttvar;
    int                r;
    int                error;
    bit                first;
    logic [XSAMPLE_W-1:0] sample;

    state = model_row[row];
    fold = (ack & 'h7ff) ^ ((ack >> 11) & 'h7ff) ^ ((ack >> 22) & 'h3ff);
    tag = direction ? int'(state[FROW_TAG1_LO +: TAG_W]) : int'(state[FROW_TAG0_LO +: TAG_W]);
    srtt = int'(state[FROW_SRTT_LO +: SRTT_W]);
    rttvar = int'(state[FROW_RTTVAR_LO +: RTTVAR_W]);
    r = int'(rtt >> 3);
    first = !state[FROW_VALID];

    if (state[FROW_VALID] && tag == fold) begin
      model_duplicates++;
      return;
    end
    if (direction)
      state[FROW_TAG1_LO +: TAG_W] = TAG_W'(fold);
    else
      state[FROW_TAG0_LO +: TAG_W] = TAG_W'(fold);
    if (tag_only) begin
      model_tag_updates++;
      model_row[row] = state;
      return;
    end

    if (first) begin
      srtt = r;
      rttvar = r / 2;
    end else begin
      error = srtt - r;
      if (error < 0)
        error = -error;
      rttvar = (rttvar - rttvar / 4 + error / 4) % (1 << RTTVAR_W);
      srtt = srtt - srtt / 8 + r / 8;
    end
    state[FROW_VALID] = 1'b1;
    state[FROW_SRTT_LO +: SRTT_W] = SRTT_W'(srtt);
    state[FROW_RTTVAR_LO +: RTTVAR_W] = RTTVAR_W'(rttvar);
    model_row[row] = state;
    model_samples++;

    sample = '0;
    sample[XSAMPLE_FLOW_LO +: FLOW_W] = FLOW_W'(BANK * 1024 + row);
    sample[XSAMPLE_RTT_LO +: TIME_W] = TIME_W'(rtt);
    sample[XSAMPLE_SRTT_LO +: TIME_W] = TIME_W'(srtt * 8);
    sample[XSAMPLE_RTTVAR_LO +: TIME_W] = TIME_W'(rttvar * 8);
    sample[XSAMPLE_FLAGS_LO] = first;
    sample[XSAMPLE_FLAGS_LO + 1] = direction;
    expected.push_back(sample);
  endfunction

  // Drive one item for one cycle and apply it to the reference
  task automatic send(
    input int          row,
    input int unsigned rtt,
    input int unsigned ack,
    input bit          direction,
    input bit          tag_only
  );
    item_sample = '0;
    item_sample[SSAMPLE_ROW_LO +: ROW_W] = ROW_W'(row);
    item_sample[SSAMPLE_RTT_LO +: TIME_W] = TIME_W'(rtt);
    item_sample[SSAMPLE_ACK_LO +: 32] = ack;
    item_sample[SSAMPLE_DIRECTION] = direction;
    item_sample[SSAMPLE_TAG_ONLY] = tag_only;
    item_valid = 1'b1;
    model_apply(row, rtt, ack, direction, tag_only);
    @(posedge clk);
    #0.5;
    item_valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
    #0.5;
  endtask

  // Compare every export with the reference, in order
  always @(posedge clk) begin
    if (rst_n && export_valid) begin
      if (expected.size() == 0) begin
        $display("unexpected export %h", export_sample);
        mismatches++;
      end else begin
        if (export_sample !== expected[0]) begin
          $display("export %h, expected %h", export_sample, expected[0]);
          mismatches++;
        end
        void'(expected.pop_front());
      end
    end
    if (rst_n) begin
      seen_samples += int'(event_sample);
      seen_duplicates += int'(event_duplicate);
      seen_tag_updates += int'(event_tag_update);
    end
  end

  task automatic check(input string name);
    idle(12);
    if (expected.size() != 0) begin
      $display("%0d exports missing", expected.size());
      mismatches++;
      expected.delete();
    end
    if (seen_samples != model_samples || seen_duplicates != model_duplicates || seen_tag_updates != model_tag_updates) begin
      $display("events %0d/%0d/%0d, expected %0d/%0d/%0d", seen_samples, seen_duplicates, seen_tag_updates, model_samples, model_duplicates, model_tag_updates);
      mismatches++;
    end
    $display("%s: %s", name, mismatches == case_start ? "ok" : "FAILED");
    case_start = mismatches;
  endtask

  // Same-row items at a given distance, the middle one a duplicate when asked
  task automatic distance_case(input int row, input int distance, input bit middle_duplicate);
    send(row, 24'd80_000, 32'h1000_0000 + distance, 1'b0, 1'b0);
    idle(distance - 1);
    send(row, 24'd40_000, 32'h2000_0000 + distance, 1'b0, 1'b0);
    idle(distance - 1);
    send(row, 24'd120_000, middle_duplicate ? 32'h2000_0000 + distance : 32'h3000_0000 + distance, 1'b0, 1'b0);
    idle(distance - 1);
    send(row, 24'd8_000, 32'h4000_0000 + distance, 1'b0, 1'b0);
  endtask

  int unsigned rtt;
  int          row;
  int          gap;
  int unsigned ack;

  initial begin
    for (int i = 0; i < 1024; i++)
      model_row[i] = '0;

    // Reset, then wait out the flow-table clear
    $display("estimator bank %0d: reset and clear", BANK);
    idle(10);
    rst_n = 1'b1;
    idle(140);

    send(5, 24'd100_000, 32'h0000_1234, 1'b0, 1'b0);
    send(6, 24'd7, 32'h0000_1234, 1'b1, 1'b0);
    check("first samples");

    send(200, 24'd50_000, 32'h0000_0001, 1'b0, 1'b1);
    send(900, 24'd50_000, 32'h0000_0002, 1'b1, 1'b1);
    idle(3);
    send(200, 24'd60_000, 32'h0000_0001, 1'b0, 1'b0);
    send(200, 24'd60_000, 32'h0000_0001, 1'b0, 1'b0);
    send(200, 24'd70_000, 32'h0000_0001, 1'b0, 1'b1);
    send(200, 24'd70_000, 32'h0000_0003, 1'b0, 1'b1);
    send(200, 24'd70_000, 32'h0000_0001, 1'b0, 1'b0);
    check("tag-only and duplicate");

    for (int distance = 1; distance <= 6; distance++)
      distance_case(300 + distance, distance, 1'b0);
    check("same row at distances 1 to 6");

    for (int distance = 1; distance <= 6; distance++)
      distance_case(400 + distance, distance, 1'b1);
    check("duplicate at distances 1 to 6");

    // Rows of one macro and of others between the same-row items
    send(10, 24'd30_000, 32'h10, 1'b0, 1'b0);
    send(11, 24'd31_000, 32'h11, 1'b0, 1'b0);
    send(10, 24'd32_000, 32'h12, 1'b1, 1'b0);
    send(138, 24'd33_000, 32'h13, 1'b0, 1'b0);
    send(10, 24'd34_000, 32'h14, 1'b0, 1'b0);
    send(11, 24'd35_000, 32'h15, 1'b0, 1'b0);
    send(10, 24'd36_000, 32'h12, 1'b1, 1'b0);
    idle(1);
    send(10, 24'd37_000, 32'h16, 1'b1, 1'b0);
    check("interleaved rows");

    // Fresh rows, each taking a short burst at random distances
    for (int burst = 0; burst < 300; burst++) begin
      row = 500 + burst;
      repeat ($urandom_range(2, 4)) begin
        rtt = $urandom_range(0, (1 << 20) - 1);
        ack = $urandom_range(0, 3) * 32'h0040_0401;
        send(row, rtt, ack, 1'($urandom_range(0, 1)), $urandom_range(0, 5) == 0);
        idle($urandom_range(0, 4));
      end
    end
    check("first samples in bursts");

    // Random items on a few rows, with duplicates and tag-only updates
    for (int i = 0; i < 4000; i++) begin
      row = $urandom_range(0, 5);
      row = (row < 3) ? row * 128 + 17 : row + 700;
      rtt = $urandom_range(0, (1 << 23) - 1);
      if ($urandom_range(0, 3) == 0)
        rtt = rtt >> 12;
      ack = $urandom_range(0, 7) * 32'h0100_0801;
      gap = $urandom_range(0, 3) == 0 ? $urandom_range(1, 6) : 0;
      send(row, rtt, ack, 1'($urandom_range(0, 1)), $urandom_range(0, 4) == 0);
      idle(gap);
    end
    check("random same-row traffic");

    // Reset in mid-traffic clears the table
    for (int i = 0; i < 4; i++)
      send(17, 24'd9_000, 32'h77, 1'b0, 1'b0);
    rst_n = 1'b0;
    expected.delete();
    idle(10);
    for (int i = 0; i < 1024; i++)
      model_row[i] = '0;
    model_samples = 0;
    model_duplicates = 0;
    model_tag_updates = 0;
    seen_samples = 0;
    seen_duplicates = 0;
    seen_tag_updates = 0;
    rst_n = 1'b1;
    idle(140);
    send(17, 24'd9_000, 32'h77, 1'b0, 1'b0);
    check("reset in mid-traffic");

    if (mismatches != 0)
      $fatal(1, "estimator bank: %0d mismatches", mismatches);
    $display("estimator bank: all cases passed");
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $fatal(1, "estimator bank: watchdog");
  end

endmodule
