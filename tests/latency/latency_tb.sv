// Fixed-latency bench
`timescale 1ns/1ps

module latency_tb;
  import rtt_pkg::*;

  localparam real PERIOD_NS = 0.66667;
  localparam int SETTLE_CYCLES = 300;
  localparam int RECORD_CYCLES = 60;
  localparam int SEARCH_PORTS = 64;
  localparam int SCAN_CHAINS = 40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // parser ports, one field of all four slots each
  logic [LANES-1:0] parser_valid = '0;
  logic [4*32-1:0] parser_src_addr = '0;
  logic [4*32-1:0] parser_dst_addr = '0;
  logic [4*16-1:0] parser_src_port = '0;
  logic [4*16-1:0] parser_dst_port = '0;
  logic [4*32-1:0] parser_seq = '0;
  logic [4*32-1:0] parser_ack = '0;
  logic [4*9-1:0] parser_flags = '0;
  logic [4*16-1:0] parser_payload_len = '0;
  logic [4*32-1:0] parser_timestamp = '0;

  logic [SHARDS-1:0] sample_valid;
  logic [SHARDS*XSAMPLE_W-1:0] sample_data;
  logic reg_ack;
  logic [31:0] reg_rdata;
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
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(16'h0000),
    .reg_wdata(32'h0000_0000),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in({SCAN_CHAINS{1'b0}}),
    .scan_out(scan_out)
  );

  // probe the lane and shard registers
  logic [LANES-1:0] lane_in;
  logic [SHARDS-1:0] lane_out[LANES];
  logic [LANES-1:0] shard_in[SHARDS];

  assign lane_in[0] = dut.u_partition_0.u_lane.in_valid_q;
  assign lane_in[1] = dut.u_partition_1.u_lane.in_valid_q;
  assign lane_in[2] = dut.u_partition_2.u_lane.in_valid_q;
  assign lane_in[3] = dut.u_partition_3.u_lane.in_valid_q;
  assign lane_out[0] = dut.u_partition_0.u_lane.out_valid;
  assign lane_out[1] = dut.u_partition_1.u_lane.out_valid;
  assign lane_out[2] = dut.u_partition_2.u_lane.out_valid;
  assign lane_out[3] = dut.u_partition_3.u_lane.out_valid;
  assign shard_in[0] = dut.u_partition_0.u_shard.in_valid_q;
  assign shard_in[1] = dut.u_partition_1.u_shard.in_valid_q;
  assign shard_in[2] = dut.u_partition_2.u_shard.in_valid_q;
  assign shard_in[3] = dut.u_partition_3.u_shard.in_valid_q;

  int cycle = 0;
  int passed = 0;
  int failed = 0;
  int parser_limit = 4;
  int crossbar_limit = 4;
  int parser_latency[LANES];
  int crossbar_latency[LANES][SHARDS];

  initial begin
    forever begin
      #(PERIOD_NS / 2.0) clk = ~clk;
    end
  end

  function automatic void mix(inout logic [31:0] a, inout logic [31:0] b, inout logic [31:0] c);
    a = (a - b - c) ^ (c >> 13);
    b = (b - c - a) ^ (a << 8);
    c = (c - a - b) ^ (b >> 13);
    a = (a - b - c) ^ (c >> 12);
    b = (b - c - a) ^ (a << 16);
    c = (c - a - b) ^ (b >> 5);
    a = (a - b - c) ^ (c >> 3);
    b = (b - c - a) ^ (a << 10);
    c = (c - a - b) ^ (b >> 15);
  endfunction

  // shard of a flow, from the lane mix of its ordered endpoints
  function automatic int shard_of(input logic [31:0] src_addr, input logic [31:0] dst_addr,
                                  input logic [15:0] src_port, input logic [15:0] dst_port);
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    if ({src_addr, src_port} <= {dst_addr, dst_port}) begin
      a = GOLDEN_RATIO + src_addr;
      b = GOLDEN_RATIO + dst_addr;
      c = {src_port, dst_port};
    end else begin
      a = GOLDEN_RATIO + dst_addr;
      b = GOLDEN_RATIO + src_addr;
      c = {dst_port, src_port};
    end
    mix(a, b, c);
    return int'(c[FLOW_W-1:ROW_W]);
  endfunction

  task automatic check(input bit ok, input string message);
    if (ok) begin
      passed++;
      $display("PASS %s", message);
    end else begin
      failed++;
      $display("FAIL %s", message);
    end
  endtask

  // move to the drive point after the next rising edge
  task automatic next_cycle();
    @(posedge clk);
    cycle++;
    @(negedge clk);
  endtask

  // drive one record on slot lane, so that the first station samples it at the next edge
  task automatic drive_record(input int lane, input logic [15:0] src_port);
    logic [31:0] src_addr = 32'h0a00_0001;
    logic [31:0] dst_addr = 32'h0a00_0102;
    logic [31:0] seq = 32'h0001_0000;
    logic [31:0] timestamp = 32'(cycle);
    logic [15:0] dst_port = 16'd80;
    logic [15:0] payload_len = 16'd100;
    logic [SLOT_W-1:0] slots[LANES];
    for (int s = 0; s < LANES; s++) begin
      slots[s] = '0;
    end
    slots[lane][SLOT_SRC_ADDR_LO +: 32] = src_addr;
    slots[lane][SLOT_DST_ADDR_LO +: 32] = dst_addr;
    slots[lane][SLOT_SRC_PORT_LO +: 16] = src_port;
    slots[lane][SLOT_DST_PORT_LO +: 16] = dst_port;
    slots[lane][SLOT_SEQ_LO +: 32] = seq;
    slots[lane][SLOT_PAYLOAD_LO +: 16] = payload_len;
    slots[lane][SLOT_TIMESTAMP_LO +: 32] = timestamp;
    {parser_timestamp, parser_payload_len, parser_flags, parser_ack, parser_seq,
     parser_dst_port, parser_src_port, parser_dst_addr, parser_src_addr} = rtt_parser_pins::interleave(slots);
    parser_valid = '0;
    parser_valid[lane] = 1'b1;
  endtask

  task automatic clear_parser();
    parser_valid = '0;
    parser_src_addr = '0;
    parser_dst_addr = '0;
    parser_src_port = '0;
    parser_dst_port = '0;
    parser_seq = '0;
    parser_timestamp = '0;
    parser_payload_len = '0;
  endtask

  // send one record and time it through the lane and the crossbar
  task automatic measure(input int lane, input logic [15:0] src_port, output int shard);
    int pins_edge;
    int lane_in_edge = -1;
    int lane_out_edge = -1;
    int shard_in_edge = -1;
    drive_record(lane, src_port);
    pins_edge = cycle + 1;
    next_cycle();
    clear_parser();
    shard = -1;

    // registers seen at the drive point were loaded at the edge just passed
    for (int wait_cycles = 0; wait_cycles < RECORD_CYCLES; wait_cycles++) begin
      if (lane_in_edge < 0 && lane_in[lane]) begin
        lane_in_edge = cycle;
      end
      if (lane_out_edge < 0 && lane_out[lane] != '0) begin
        lane_out_edge = cycle;
        for (int d = 0; d < SHARDS; d++) begin
          if (lane_out[lane][d]) begin
            shard = d;
          end
        end
      end
      if (shard >= 0 && shard_in_edge < 0 && shard_in[shard][lane]) begin
        shard_in_edge = cycle;
      end
      next_cycle();
    end

    if (lane_in_edge < 0 || lane_out_edge < 0 || shard_in_edge < 0) begin
      check(1'b0, $sformatf("record on slot %0d not seen at lane input %0d, lane output %0d, shard input %0d",
                            lane, lane_in_edge, lane_out_edge, shard_in_edge));
      shard = -1;
      return;
    end
    parser_latency[lane] = lane_in_edge - pins_edge + 1;
    crossbar_latency[lane][shard] = shard_in_edge - lane_out_edge;
    $display("record from slot %0d taken at edge %0d: lane input at %0d, lane output at %0d, shard %0d input at %0d",
             lane, pins_edge, lane_in_edge, lane_out_edge, shard, shard_in_edge);
  endtask

  initial begin : run
    int shard;
    int expected_shard;
    logic [15:0] src_port;
    int reference;
    bit equal;
    void'($value$plusargs("parser_limit=%d", parser_limit));
    void'($value$plusargs("crossbar_limit=%d", crossbar_limit));
    for (int l = 0; l < LANES; l++) begin
      parser_latency[l] = -1;
      for (int d = 0; d < SHARDS; d++) begin
        crossbar_latency[l][d] = -1;
      end
    end

    // reset, then wait out the reset window and the table clear
    @(negedge clk);
    repeat (16) next_cycle();
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) next_cycle();
    $display("reset done at cycle %0d", cycle);

    // send one record from every lane to every shard, choosing its port by the lane mix
    for (int l = 0; l < LANES; l++) begin
      for (int wanted = 0; wanted < SHARDS; wanted++) begin
        for (int t = 0; t < SEARCH_PORTS; t++) begin
          src_port = 16'(1024 + 64 * wanted + t);
          expected_shard = shard_of(32'h0a00_0001, 32'h0a00_0102, src_port, 16'd80);
          if (expected_shard == wanted) begin
            break;
          end
        end
        measure(l, src_port, shard);
        if (shard >= 0 && shard != expected_shard) begin
          $display("note: lane %0d record went to shard %0d, the lane mix gives %0d", l, shard, expected_shard);
        end
      end
    end

    // judge every path
    for (int l = 0; l < LANES; l++) begin
      check(parser_latency[l] >= 1 && parser_latency[l] <= parser_limit,
            $sformatf("parser pins to lane %0d input register: %0d cycles (limit %0d)", l, parser_latency[l], parser_limit));
    end
    reference = crossbar_latency[0][0];
    equal = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      for (int d = 0; d < SHARDS; d++) begin
        check(crossbar_latency[l][d] >= 1 && crossbar_latency[l][d] <= crossbar_limit,
              $sformatf("lane %0d output register to shard %0d input register: %0d cycles (limit %0d)",
                        l, d, crossbar_latency[l][d], crossbar_limit));
        equal = equal && crossbar_latency[l][d] == reference;
      end
    end
    check(equal, $sformatf("all 16 lane-to-shard paths take the same number of cycles (%0d)", reference));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
