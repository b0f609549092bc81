// Ashtabula-RTT top-level testbench
`timescale 1ns/1ps

module rtt_tb;
  import rtt_pkg::*;

  // slot field widths
  localparam int SRC_ADDR_W = SLOT_DST_ADDR_LO - SLOT_SRC_ADDR_LO;
  localparam int DST_ADDR_W = SLOT_SRC_PORT_LO - SLOT_DST_ADDR_LO;
  localparam int SRC_PORT_W = SLOT_DST_PORT_LO - SLOT_SRC_PORT_LO;
  localparam int DST_PORT_W = SLOT_SEQ_LO - SLOT_DST_PORT_LO;
  localparam int SEQ_W = SLOT_ACK_LO - SLOT_SEQ_LO;
  localparam int ACK_W = SLOT_FLAGS_LO - SLOT_ACK_LO;
  localparam int FLAGS_W = SLOT_PAYLOAD_LO - SLOT_FLAGS_LO;
  localparam int PAYLOAD_W = SLOT_TIMESTAMP_LO - SLOT_PAYLOAD_LO;
  localparam int TIMESTAMP_W = SLOT_W - SLOT_TIMESTAMP_LO;
  localparam int SCAN_CHAINS = 40;

  // reset windows in edges
  localparam int RISE_EDGES = 5;
  localparam int FALL_EDGES = 6;

  // register access limits in cycles
  localparam int TOP_ACCESS_CYCLES = 4;
  localparam int PARTITION_ACCESS_CYCLES = 10;
  localparam int ACCESS_BUDGET = 12;

  // run limits in cycles
  localparam int END_TIMEOUT_CYCLES = 3000;
  localparam int END_QUIET_CYCLES = 300;
  localparam int SCRUB_IDLE_CYCLES = 2100;
  localparam int ERROR_LIMIT = 10;

  // register map
  localparam logic [15:0] ADDR_TIMEOUT = 16'h0001;
  localparam logic [15:0] ADDR_PARSER_RECORDS = 16'h0010;
  localparam logic [15:0] ADDR_EST_SAMPLES = 16'h0012;
  localparam logic [15:0] ADDR_EST_DUPLICATES = 16'h0013;
  localparam logic [15:0] ADDR_EST_TAG_UPDATES = 16'h0014;
  localparam logic [15:0] ADDR_PARTITION = 16'h0100;
  localparam int PARTITION_STRIDE = 'h40;
  localparam int INDEX_LANE_RECORDS = 'h01;
  localparam int INDEX_OPS_INSERT = 'h02;
  localparam int INDEX_OPS_PROBE = 'h03;
  localparam int INDEX_PROBE_MISSES = 'h04;
  localparam int INDEX_PROBE_SAMPLES = 'h05;
  localparam int INDEX_PROBE_RETRANSMISSIONS = 'h06;
  localparam int INDEX_SCRUB_INVALIDATIONS = 'h07;
  localparam int INDEX_SCRUB_PASSES = 'h0c;
  localparam int COUNTER_READS = 4 + 6 * SHARDS;
  localparam int FIGURE_READS = 2 * SHARDS;

  typedef struct {
    bit write;
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    bit ranged;
    logic [31:0] high;
    int line;
    int figure_batch;
    int figure_index;
    bit capture;
    int scrub_floor;
    bit alike;
    logic [15:0] alike_addr;
  } access_t;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real period_ns = 0.66667;
  realtime high_time;
  realtime low_time;
  realtime sample_offset;

  // parser
  logic [LANES-1:0] parser_valid = '0;
  logic [LANES*SRC_ADDR_W-1:0] parser_src_addr = '0;
  logic [LANES*DST_ADDR_W-1:0] parser_dst_addr = '0;
  logic [LANES*SRC_PORT_W-1:0] parser_src_port = '0;
  logic [LANES*DST_PORT_W-1:0] parser_dst_port = '0;
  logic [LANES*SEQ_W-1:0] parser_seq = '0;
  logic [LANES*ACK_W-1:0] parser_ack = '0;
  logic [LANES*FLAGS_W-1:0] parser_flags = '0;
  logic [LANES*PAYLOAD_W-1:0] parser_payload_len = '0;
  logic [LANES*TIMESTAMP_W-1:0] parser_timestamp = '0;

  // samples
  logic [SHARDS-1:0] sample_valid;
  logic [SHARDS*XSAMPLE_W-1:0] sample_data;

  // register port
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // scan
  logic [SCAN_CHAINS-1:0] scan_out;

  rtt_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .parser_valid(parser_valid),
    .parser_src_addr(parser_src_addr),
    .parser_dst_addr(parser_dst_addr),
    .parser_src_port(parser_src_port),
    .parser_dst_port(parser_dst_port),
    .parser_seq(parser_seq),
    .parser_ack(parser_ack),
    .parser_flags(parser_flags),
    .parser_payload_len(parser_payload_len),
    .parser_timestamp(parser_timestamp),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in({SCAN_CHAINS{1'b0}}),
    .scan_out(scan_out)
  );

  // run state
  string test_name = "workload";
  string vector_dir = "tb/vectors";
  string stim_lines[$];
  int stim_numbers[$];
  int cycle = 0;
  int errors = 0;
  int watchdog_cycles = 200000;
  bit finished = 1'b0;

  // reset state at the coming edge
  int high_edges = 0;
  int low_edges = 0;
  bit reset_done = 1'b0;
  bit reset_taken = 1'b0;

  // expected samples
  logic [XSAMPLE_W-1:0] expected[SHARDS][$];
  int expected_total[SHARDS];
  int sample_count[SHARDS];
  int samples_since_reset = 0;

  // register driver
  access_t access_queue[$];
  access_t current;
  bit access_busy = 1'b0;
  bit access_sampled = 1'b0;
  bit access_lost = 1'b0;
  int access_sampled_edge = 0;
  int last_ack_edge = -10;
  int latency_of[int];
  logic [31:0] captured[logic [15:0]];
  int captured_edge[logic [15:0]];

  // workload figure
  int marker_offset[string];
  int marker_barriers[string];
  int window_length = 0;
  bit window_started = 1'b0;
  int second_batch_edge = -1;
  int figure_reads_done[2];
  int figure_edge[2][FIGURE_READS];
  logic [31:0] figure_value[2][FIGURE_READS];
  bit figure_printed = 1'b0;

  // generate the clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));

    // round the high phase to the picosecond so that the two phases add up to the period
    high_time = real'($rtoi(period_ns * 500.0)) / 1000.0;
    low_time = period_ns - high_time;
    sample_offset = low_time - period_ns / 10.0;
    forever begin
      #(low_time) clk = 1'b1;
      #(high_time) clk = 1'b0;
    end
  end

  // stop a run that hangs
  always @(posedge clk) begin
    if (cycle > watchdog_cycles && !finished) begin
      $display("ERROR cycle %0d: watchdog, run still going after %0d cycles", cycle, watchdog_cycles);
      $display("BENCH FAIL");
      $error("watchdog");
      $finish;
    end
  end

  task automatic finish_run();
    finished = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("test %s failed with %0d errors", test_name, errors);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  endtask

  // drive one cycle of parser records
  task automatic drive_parser(input logic [LANES-1:0] valid, input logic [SLOT_W-1:0] slots[LANES]);
    parser_valid = valid;
    {parser_timestamp, parser_payload_len, parser_flags, parser_ack, parser_seq,
     parser_dst_port, parser_src_port, parser_dst_addr, parser_src_addr} = rtt_parser_pins::interleave(slots);
  endtask

  task automatic drive_idle();
    parser_valid = '0;
    parser_src_addr = '0;
    parser_dst_addr = '0;
    parser_src_port = '0;
    parser_dst_port = '0;
    parser_seq = '0;
    parser_ack = '0;
    parser_flags = '0;
    parser_payload_len = '0;
    parser_timestamp = '0;
  endtask

  function automatic string describe(input access_t access);
    if (access.write) begin
      return $sformatf("write 0x%04h = 0x%08h (line %0d)", access.addr, access.data, access.line);
    end
    return $sformatf("read 0x%04h (line %0d)", access.addr, access.line);
  endfunction

  function automatic int access_limit(input access_t access);
    bit top_register = access.addr <= 16'h0002 || (access.addr >= 16'h0010 && access.addr <= 16'h0014);
    if (top_register && !(access.write && access.addr == ADDR_TIMEOUT)) begin
      return TOP_ACCESS_CYCLES;
    end
    return PARTITION_ACCESS_CYCLES;
  endfunction

  function automatic logic [15:0] partition_addr(input int partition, input int index);
    return ADDR_PARTITION + 16'(PARTITION_STRIDE * partition + index);
  endfunction

  function automatic logic [15:0] figure_addr(input int index);
    return partition_addr(index / 2, (index % 2 == 0) ? INDEX_OPS_INSERT : INDEX_OPS_PROBE);
  endfunction

  // build a read that checks nothing by itself
  function automatic access_t plain_read(input logic [15:0] addr);
    access_t access;
    access.write = 1'b0;
    access.addr = addr;
    access.data = '0;
    access.mask = '0;
    access.ranged = 1'b0;
    access.high = '0;
    access.line = 0;
    access.figure_batch = -1;
    access.figure_index = 0;
    access.capture = 1'b0;
    access.scrub_floor = -1;
    access.alike = 1'b0;
    access.alike_addr = '0;
    return access;
  endfunction

  // queue one batch of operation counter reads ahead of the stimulus accesses
  task automatic queue_figure_batch(input int batch);
    access_t access;
    for (int i = FIGURE_READS - 1; i >= 0; i--) begin
      access = plain_read(figure_addr(i));
      access.figure_batch = batch;
      access.figure_index = i;
      access_queue.push_front(access);
    end
  endtask

  task automatic release_register_port();
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  // drive the register port for the coming edge
  task automatic drive_register();
    if (second_batch_edge == cycle + 1) begin
      if (access_busy) begin
        fail("register port busy when the second counter batch is due");
      end
      queue_figure_batch(1);
    end

    // drop the access in flight when rst_n falls, and start none while it is low
    if (!rst_n) begin
      if (access_busy) begin
        $display("note cycle %0d: %s lost to reset", cycle + 1, describe(current));
        if (current.figure_batch >= 0) begin
          fail("a reset interrupted the counter reads of the workload window");
        end
        access_busy = 1'b0;
        access_lost = 1'b1;
      end
      release_register_port();
      return;
    end

    if (access_busy) begin
      return;
    end
    if (access_queue.size() == 0) begin
      release_register_port();
      return;
    end
    current = access_queue.pop_front();
    access_busy = 1'b1;
    access_sampled = 1'b0;
    reg_req = 1'b1;
    reg_write = current.write;
    reg_addr = current.addr;
    reg_wdata = current.write ? current.data : '0;
  endtask

  task automatic finish_figure();
    int width = figure_edge[1][0] - figure_edge[0][0];
    longint unsigned operations = 0;
    int skew;
    real rate;
    for (int i = 0; i < FIGURE_READS; i++) begin
      if (figure_edge[1][i] - figure_edge[0][i] != width) begin
        fail($sformatf("counter 0x%04h read again after %0d cycles, not %0d",
                       figure_addr(i), figure_edge[1][i] - figure_edge[0][i], width));
      end
      operations += 64'(figure_value[1][i] - figure_value[0][i]);
    end
    for (int p = 0; p < SHARDS; p++) begin
      $display("shard %0d: %0d inserts and %0d probes in %0d cycles", p,
               figure_value[1][2*p] - figure_value[0][2*p], figure_value[1][2*p+1] - figure_value[0][2*p+1], width);
    end
    rate = real'(operations) / real'(width);

    // report the error that comes from reading the two counters of a shard at different edges
    skew = 0;
    for (int p = 0; p < SHARDS; p++) begin
      skew += figure_edge[0][2*p+1] - figure_edge[0][2*p];
    end
    $display("note: the two counters of a shard are read up to %0d cycles apart, so the rate may be off by %0.3f",
             skew / SHARDS, real'(skew) / real'(width));
    $display("FIGURE ops_per_cycle %0.3f", rate);
    figure_printed = 1'b1;
  endtask

  task automatic record_figure_read(input int edge_number);
    int batch = current.figure_batch;
    int duration;
    int width;
    figure_value[batch][current.figure_index] = reg_rdata;
    figure_edge[batch][current.figure_index] = access_sampled_edge;
    figure_reads_done[batch]++;
    if (figure_reads_done[batch] != FIGURE_READS) begin
      return;
    end
    if (batch == 1) begin
      finish_figure();
      return;
    end

    // place the second batch so that it ends in the last cycle of the window
    duration = edge_number - figure_edge[0][0] + 1;
    width = window_length - duration;
    if (width < duration) begin
      fail($sformatf("workload window of %0d cycles is too short for two counter batches of %0d cycles",
                     window_length, duration));
    end else begin
      second_batch_edge = figure_edge[0][0] + width;
    end
  endtask

  // A second counted pass means that every stage has walked all its entries
  // since the end of its first pass, so the entries expired before then are gone.
  task automatic check_scrub_floor(input logic [31:0] invalidations);
    int partition = (int'(current.addr) - int'(ADDR_PARTITION)) / PARTITION_STRIDE;
    logic [31:0] passes = captured[partition_addr(partition, INDEX_SCRUB_PASSES)];
    $display("shard %0d: %0d scrub passes, then %0d invalidations against a floor of %0d",
             partition, passes, invalidations, current.scrub_floor);
    if (passes >= 2 && invalidations < 32'(current.scrub_floor)) begin
      fail($sformatf("shard %0d counts %0d scrub passes but only %0d of %0d expired entries are invalidated",
                     partition, passes, invalidations, current.scrub_floor));
    end
  endtask

  // check an acknowledged access
  task automatic complete_access(input int edge_number);
    int latency = edge_number - access_sampled_edge;
    int key = current.write ? 32'h10000 + int'(current.addr) : int'(current.addr);
    if (latency > access_limit(current)) begin
      fail($sformatf("%s took %0d cycles, more than %0d", describe(current), latency, access_limit(current)));
    end
    if (latency_of.exists(key) && latency_of[key] != latency) begin
      fail($sformatf("%s took %0d cycles, earlier %0d", describe(current), latency, latency_of[key]));
    end
    latency_of[key] = latency;

    if (!current.write && $isunknown(reg_rdata)) begin
      fail($sformatf("%s returned unknown bits %h", describe(current), reg_rdata));
    end else if (!current.write && current.ranged && (reg_rdata < current.data || reg_rdata > current.high)) begin
      fail($sformatf("%s returned 0x%08h, expected 0x%08h to 0x%08h",
                     describe(current), reg_rdata, current.data, current.high));
    end else if (!current.write && ((reg_rdata ^ current.data) & current.mask) != 0) begin
      fail($sformatf("%s returned 0x%08h, expected 0x%08h under mask 0x%08h",
                     describe(current), reg_rdata, current.data, current.mask));
    end
    if (current.figure_batch >= 0) begin
      record_figure_read(edge_number);
    end
    if (current.capture) begin
      captured[current.addr] = reg_rdata;
      captured_edge[current.addr] = access_sampled_edge;
    end
    if (current.scrub_floor >= 0) begin
      check_scrub_floor(reg_rdata);
    end
    if (current.alike && reg_rdata != captured[current.alike_addr]) begin
      fail($sformatf("%s returned 0x%08h, but 0x%04h read 0x%08h just before",
                     describe(current), reg_rdata, current.alike_addr, captured[current.alike_addr]));
    end
    access_busy = 1'b0;
  endtask

  // check the register port at the coming edge
  task automatic check_register(input int edge_number);
    if (!rst_n && low_edges > FALL_EDGES) begin
      access_lost = 1'b0;
    end
    if ($isunknown(reg_ack)) begin
      if (reset_done) begin
        fail("reg_ack is unknown");
      end
      return;
    end

    if (reg_ack) begin
      if (last_ack_edge == edge_number - 1) begin
        fail("reg_ack high for more than one cycle");
      end
      if (!rst_n && low_edges > FALL_EDGES) begin
        fail("reg_ack high while the block is in reset");
      end else if (rst_n && high_edges <= RISE_EDGES) begin
        fail($sformatf("reg_ack high at edge %0d after reset", high_edges));
      end else if (access_busy && access_sampled) begin
        complete_access(edge_number);
      end else if (access_lost) begin
        access_lost = 1'b0;
      end else if (access_busy) begin
        fail($sformatf("reg_ack for %s before its request was sampled", describe(current)));
      end else begin
        fail("reg_ack without a request");
      end
      last_ack_edge = edge_number;
      return;
    end

    // take the request at the first edge after the reset window, then time it
    if (!access_busy || !rst_n || high_edges <= RISE_EDGES) begin
      return;
    end
    if (!access_sampled) begin
      access_sampled = 1'b1;
      access_sampled_edge = edge_number;
    end else if (edge_number - access_sampled_edge >= access_limit(current)) begin
      fail($sformatf("%s not acknowledged within %0d cycles", describe(current), access_limit(current)));
      access_busy = 1'b0;
    end
  endtask

  function automatic string describe_sample(input logic [XSAMPLE_W-1:0] sample);
    return $sformatf("flow %03h rtt %0d srtt %0d rttvar %0d first %0d direction %0d upper %h",
                     sample[XSAMPLE_FLOW_LO +: FLOW_W], sample[XSAMPLE_RTT_LO +: 24], sample[XSAMPLE_SRTT_LO +: 24],
                     sample[XSAMPLE_RTTVAR_LO +: 24], sample[XSAMPLE_FLAGS_LO], sample[XSAMPLE_FLAGS_LO + 1],
                     sample[XSAMPLE_W-1:XSAMPLE_FLAGS_LO + 2]);
  endfunction

  // check the sample slots at the coming edge
  task automatic check_samples();
    for (int k = 0; k < SHARDS; k++) begin
      logic valid = sample_valid[k];
      logic [XSAMPLE_W-1:0] sample = sample_data[XSAMPLE_W*k +: XSAMPLE_W];
      logic [XSAMPLE_W-1:0] wanted;
      if ($isunknown(valid)) begin
        if (reset_done) begin
          fail($sformatf("sample_valid[%0d] is unknown", k));
        end
        continue;
      end
      if (!valid) begin
        continue;
      end
      if ((!rst_n && low_edges > FALL_EDGES) || (rst_n && high_edges <= RISE_EDGES)) begin
        fail($sformatf("bank %0d exports a sample in reset", k));
        continue;
      end
      if ($isunknown(sample)) begin
        fail($sformatf("bank %0d exports a sample with unknown bits: %h", k, sample));
        continue;
      end

      // take a sample that leaves as rst_n falls only if it is the next one expected
      if (!rst_n) begin
        if (expected[k].size() != 0 && expected[k][0] == sample) begin
          void'(expected[k].pop_front());
          sample_count[k]++;
        end else begin
          $display("note cycle %0d: bank %0d sample not judged as rst_n falls: %s", cycle + 1, k, describe_sample(sample));
        end
        continue;
      end

      sample_count[k]++;
      samples_since_reset++;
      if (expected[k].size() == 0) begin
        fail($sformatf("bank %0d exports an extra sample: %s", k, describe_sample(sample)));
        continue;
      end
      wanted = expected[k].pop_front();
      if (wanted != sample) begin
        fail($sformatf("bank %0d sample %0d differs\n  got      %h %s\n  expected %h %s", k, sample_count[k],
                       sample, describe_sample(sample), wanted, describe_sample(wanted)));
      end
    end
  endtask

  task automatic check_edge();
    if (rst_n) begin
      high_edges++;
      low_edges = 0;
      reset_done = reset_done || cycle > 0;
    end else begin
      low_edges++;
      high_edges = 0;
    end

    // The outputs hold whatever the registers powered up with until the first reset has taken
    // effect, so they are checked from then on
    reset_taken = reset_taken || (!rst_n && low_edges > FALL_EDGES);
    if (!reset_taken) begin
      return;
    end
    check_register(cycle + 1);
    check_samples();
  endtask

  // drive at the falling edge, check just before the rising edge
  task automatic step();
    drive_register();
    #(sample_offset);
    check_edge();
    @(posedge clk);
    cycle++;
    @(negedge clk);
  endtask

  task automatic idle_cycle();
    drive_idle();
    step();
  endtask

  // read the stimulus, and note the input cycle of every marker
  task automatic read_stimulus(input string path);
    int file;
    int number = 0;
    int offset = 0;
    int barriers = 0;
    int accesses = 0;
    int count;
    string line;
    string word;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
    end
    while ($fgets(line, file) != 0) begin
      number++;
      if ($sscanf(line, "%s", word) != 1 || word[0] == "#") begin
        continue;
      end
      stim_lines.push_back(line);
      stim_numbers.push_back(number);
      case (word)
        "C", "D", "T": begin
          void'($sscanf(line, "%s %h", word, count));
          offset += count;
        end
        "P": offset++;
        "B": barriers++;
        "R", "Q", "W": accesses++;
        "A": accesses += 2;
        "V": accesses += 2 * SHARDS;
        "M": begin
          void'($sscanf(line, "M %s", word));
          marker_offset[word] = offset;
          marker_barriers[word] = barriers;
        end
        default: ;
      endcase
    end
    $fclose(file);
    watchdog_cycles = offset + ACCESS_BUDGET * (accesses + 2 * FIGURE_READS + COUNTER_READS + 2 * SHARDS)
                      + SCRUB_IDLE_CYCLES + END_TIMEOUT_CYCLES + END_QUIET_CYCLES + 1000;
    $display("read %0d stimulus lines from %s, %0d cycles of input", stim_lines.size(), path, offset);
  endtask

  task automatic read_expected(input string path);
    int file;
    int number = 0;
    int total = 0;
    int bank;
    int count;
    string line;
    string word;
    logic [XSAMPLE_W-1:0] sample;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
    end
    while ($fgets(line, file) != 0) begin
      number++;
      if ($sscanf(line, "%s", word) != 1 || word[0] == "#") begin
        continue;
      end
      if (word == "S" && $sscanf(line, "S %h %h", bank, sample) == 2 && bank < SHARDS) begin
        expected[bank].push_back(sample);
        total++;
      end else if (word == "N" && $sscanf(line, "N %h %h", bank, count) == 2 && bank < SHARDS) begin
        expected_total[bank] = count;
      end else begin
        fail($sformatf("%s line %0d not understood: %s", path, number, line));
      end
    end
    $fclose(file);
    $display("read %0d expected samples from %s", total, path);
  endtask

  // start the counter reads of the workload window
  task automatic start_window();
    if (!marker_offset.exists("window_end")) begin
      fail("marker window_start has no window_end");
      return;
    end
    if (marker_barriers["window_end"] != marker_barriers["window_start"]) begin
      fail("a barrier inside the workload window leaves its length open");
      return;
    end
    window_length = marker_offset["window_end"] - marker_offset["window_start"];
    window_started = 1'b1;
    queue_figure_batch(0);
  endtask

  task automatic run_line(input string line, input int number);
    string word;
    int count;
    logic [LANES-1:0] valid;
    logic [SLOT_W-1:0] slots[LANES];
    access_t access;
    void'($sscanf(line, "%s", word));
    case (word)
      "C", "D": begin
        void'($sscanf(line, "%s %h", word, count));
        repeat (count) idle_cycle();
      end
      "P": begin
        if ($sscanf(line, "P %h %h %h %h %h", valid, slots[0], slots[1], slots[2], slots[3]) != 5) begin
          fail($sformatf("stimulus line %0d not understood", number));
        end
        drive_parser(valid, slots);
        step();
      end
      "W", "R", "Q": begin
        access = plain_read('0);
        access.write = word == "W";
        access.ranged = word == "Q";
        access.line = number;
        if (access.write ? $sscanf(line, "W %h %h", access.addr, access.data) != 2
            : access.ranged ? $sscanf(line, "Q %h %h %h", access.addr, access.data, access.high) != 3
            : $sscanf(line, "R %h %h %h", access.addr, access.data, access.mask) != 3) begin
          fail($sformatf("stimulus line %0d not understood", number));
        end
        access_queue.push_back(access);
      end
      "A": begin
        access_t second;
        access = plain_read('0);
        access.ranged = 1'b1;
        access.capture = 1'b1;
        access.line = number;
        second = access;
        second.capture = 1'b0;
        if ($sscanf(line, "A %h %h %h %h %h %h", access.addr, access.data, access.high,
                    second.addr, second.data, second.high) != 6) begin
          fail($sformatf("stimulus line %0d not understood", number));
        end
        second.alike = 1'b1;
        second.alike_addr = access.addr;
        access_queue.push_back(access);
        access_queue.push_back(second);
      end
      "V": begin
        int floors[SHARDS];
        logic [31:0] low[SHARDS];
        logic [31:0] high[SHARDS];
        if ($sscanf(line, "V %h %h %h %h %h %h %h %h %h %h %h %h", floors[0], floors[1], floors[2], floors[3],
                    low[0], high[0], low[1], high[1], low[2], high[2], low[3], high[3]) != 3 * SHARDS) begin
          fail($sformatf("stimulus line %0d not understood", number));
        end
        for (int p = 0; p < SHARDS; p++) begin
          queue_capture(partition_addr(p, INDEX_SCRUB_PASSES));
          access_queue[access_queue.size() - 1].ranged = 1'b1;
          access_queue[access_queue.size() - 1].data = low[p];
          access_queue[access_queue.size() - 1].high = high[p];
          access_queue[access_queue.size() - 1].line = number;
        end
        for (int p = 0; p < SHARDS; p++) begin
          queue_scrub_floor(p, floors[p]);
        end
      end
      "B": begin
        while (access_busy || access_queue.size() != 0) begin
          idle_cycle();
        end
      end
      "T": begin
        void'($sscanf(line, "T %h", count));
        $display("reset for %0d cycles from cycle %0d", count, cycle + 1);
        rst_n = 1'b0;
        samples_since_reset = 0;
        repeat (count) idle_cycle();
        rst_n = 1'b1;
      end
      "M": begin
        void'($sscanf(line, "M %s", word));
        $display("MARK %s %0d", word, cycle + 1);
        if (word == "window_start") begin
          start_window();
        end
      end
      default: fail($sformatf("stimulus line %0d not understood: %s", number, line));
    endcase
  endtask

  task automatic queue_capture(input logic [15:0] addr);
    access_t access;
    access = plain_read(addr);
    access.capture = 1'b1;
    access_queue.push_back(access);
  endtask

  // read SCRUB_INVALIDATIONS and hold it to a floor once two passes are counted
  task automatic queue_scrub_floor(input int partition, input int floor);
    access_t access;
    access = plain_read(partition_addr(partition, INDEX_SCRUB_INVALIDATIONS));
    access.scrub_floor = floor;
    access_queue.push_back(access);
  endtask

  task automatic wait_for_register_port();
    while (access_busy || access_queue.size() != 0) begin
      idle_cycle();
    end
  endtask

  // check the relations that the counters keep once the block is quiet
  task automatic check_counters();
    logic [31:0] lane_records = '0;
    logic [31:0] shard_outcomes = '0;
    logic [31:0] estimator_outcomes;
    logic [31:0] probe_outcomes;
    queue_capture(ADDR_PARSER_RECORDS);
    queue_capture(ADDR_EST_SAMPLES);
    queue_capture(ADDR_EST_DUPLICATES);
    queue_capture(ADDR_EST_TAG_UPDATES);
    for (int p = 0; p < SHARDS; p++) begin
      queue_capture(partition_addr(p, INDEX_LANE_RECORDS));
      queue_capture(partition_addr(p, INDEX_OPS_PROBE));
      queue_capture(partition_addr(p, INDEX_PROBE_MISSES));
      queue_capture(partition_addr(p, INDEX_PROBE_SAMPLES));
      queue_capture(partition_addr(p, INDEX_PROBE_RETRANSMISSIONS));
    end
    wait_for_register_port();

    // every probe has one outcome, and every sample or tag-only update one estimator outcome
    for (int p = 0; p < SHARDS; p++) begin
      lane_records += captured[partition_addr(p, INDEX_LANE_RECORDS)];
      probe_outcomes = captured[partition_addr(p, INDEX_PROBE_MISSES)] + captured[partition_addr(p, INDEX_PROBE_SAMPLES)]
                       + captured[partition_addr(p, INDEX_PROBE_RETRANSMISSIONS)];
      shard_outcomes += captured[partition_addr(p, INDEX_PROBE_SAMPLES)]
                        + captured[partition_addr(p, INDEX_PROBE_RETRANSMISSIONS)];
      if (probe_outcomes != captured[partition_addr(p, INDEX_OPS_PROBE)]) begin
        fail($sformatf("shard %0d issued %0d probes but counts %0d outcomes", p,
                       captured[partition_addr(p, INDEX_OPS_PROBE)], probe_outcomes));
      end
    end
    estimator_outcomes = captured[ADDR_EST_SAMPLES] + captured[ADDR_EST_DUPLICATES] + captured[ADDR_EST_TAG_UPDATES];
    $display("counters: %0d parser records, %0d lane records, %0d shard samples and updates, %0d estimator outcomes",
             captured[ADDR_PARSER_RECORDS], lane_records, shard_outcomes, estimator_outcomes);
    if (captured[ADDR_PARSER_RECORDS] != lane_records) begin
      fail($sformatf("PARSER_RECORDS is %0d but the lanes count %0d", captured[ADDR_PARSER_RECORDS], lane_records));
    end
    if (shard_outcomes != estimator_outcomes) begin
      fail($sformatf("shards sent %0d samples and updates but the estimator counts %0d", shard_outcomes, estimator_outcomes));
    end
    if (captured[ADDR_EST_SAMPLES] != 32'(samples_since_reset)) begin
      fail($sformatf("EST_SAMPLES is %0d but %0d samples left since reset", captured[ADDR_EST_SAMPLES], samples_since_reset));
    end
  endtask

  // check that an idle block completes scrub passes at the idle rate
  task automatic check_scrub_passes();
    logic [31:0] start_passes[SHARDS];
    int start_edge[SHARDS];
    int width;
    int passes;
    for (int p = 0; p < SHARDS; p++) begin
      queue_capture(partition_addr(p, INDEX_SCRUB_PASSES));
    end
    wait_for_register_port();
    for (int p = 0; p < SHARDS; p++) begin
      start_passes[p] = captured[partition_addr(p, INDEX_SCRUB_PASSES)];
      start_edge[p] = captured_edge[partition_addr(p, INDEX_SCRUB_PASSES)];
    end
    repeat (SCRUB_IDLE_CYCLES) idle_cycle();
    for (int p = 0; p < SHARDS; p++) begin
      queue_capture(partition_addr(p, INDEX_SCRUB_PASSES));
    end
    wait_for_register_port();

    // a pass takes 1,024 cycles when idle, and never more than the 1,400 of full load
    for (int p = 0; p < SHARDS; p++) begin
      width = captured_edge[partition_addr(p, INDEX_SCRUB_PASSES)] - start_edge[p];
      passes = int'(captured[partition_addr(p, INDEX_SCRUB_PASSES)] - start_passes[p]);
      $display("shard %0d: %0d scrub passes in %0d idle cycles", p, passes, width);
      if (passes < width / 1400 || passes > (width + 1023) / 1024) begin
        fail($sformatf("shard %0d completed %0d scrub passes in %0d idle cycles", p, passes, width));
      end
    end
  endtask

  // wait for every expected sample and access, then watch for extra samples
  task automatic finish_stimulus();
    int pending;
    for (int waited = 0; waited < END_TIMEOUT_CYCLES; waited++) begin
      pending = access_queue.size() + int'(access_busy);
      for (int k = 0; k < SHARDS; k++) begin
        pending += expected[k].size();
      end
      if (pending == 0) begin
        break;
      end
      idle_cycle();
    end
    repeat (END_QUIET_CYCLES) idle_cycle();
    check_counters();

    // leave the idle scrub check out of the workload run, whose activity gives the power figure
    if (!window_started) begin
      check_scrub_passes();
    end

    for (int k = 0; k < SHARDS; k++) begin
      $display("bank %0d: %0d samples", k, sample_count[k]);
      if (expected[k].size() != 0) begin
        fail($sformatf("bank %0d: %0d samples missing, next expected %h %s", k, expected[k].size(),
                       expected[k][0], describe_sample(expected[k][0])));
      end
      if (expected_total[k] >= 0 && sample_count[k] != expected_total[k]) begin
        fail($sformatf("bank %0d exported %0d samples, expected %0d", k, sample_count[k], expected_total[k]));
      end
    end
    if (access_busy || access_queue.size() != 0) begin
      fail($sformatf("%0d register accesses left undone", access_queue.size() + int'(access_busy)));
    end
    if (window_started && !figure_printed) begin
      fail("workload window gave no figure");
    end
  endtask

  initial begin : run
    string word;
    int index;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("vectors=%s", vector_dir));
    for (int k = 0; k < SHARDS; k++) begin
      expected_total[k] = -1;
      sample_count[k] = 0;
    end
    figure_reads_done[0] = 0;
    figure_reads_done[1] = 0;
    $display("test %s, clock period %0.5f ns", test_name, period_ns);

    read_stimulus({vector_dir, "/", test_name, ".stim"});
    read_expected({vector_dir, "/", test_name, ".exp"});

    // hold rst_n low until the first stimulus line
    @(negedge clk);
    for (index = 0; index < stim_lines.size(); index++) begin
      void'($sscanf(stim_lines[index], "%s", word));
      if (word == "E") begin
        break;
      end
      if (cycle == 0 && (word == "C" || word == "P" || word == "D")) begin
        fail("stimulus does not begin with a reset");
        finish_run();
      end
      run_line(stim_lines[index], stim_numbers[index]);
    end
    if (index == stim_lines.size()) begin
      fail("stimulus has no end line");
    end
    finish_stimulus();
    finish_run();
  end

endmodule
