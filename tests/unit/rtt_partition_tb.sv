// Partition unit bench
`timescale 1ns / 1ps

module rtt_partition_tb;
  import rtt_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   passed = 0;
  int   failed = 0;
  int   edges = 0;
  int   release_edge = 0;

  always #0.5 clk = ~clk;

  // The bench drives and samples at the falling edge, where edges holds the
  // number of the rising edge just gone. Edges are numbered as at the top:
  // rst_n rises after edge 4.
  always @(posedge clk) begin
    edges <= edges + 1;
  end

  function automatic int edge_number();
    return edges - release_edge + 4;
  endfunction

  logic                    lane_in_valid = 1'b0;
  logic [SLOT_W-1:0]       lane_in_record = '0;
  logic [SHARDS-1:0]       lane_out_valid;
  logic [LREC_W-1:0]       lane_out_record;
  logic [LANES-1:0]        shard_in_valid = '0;
  logic [LANES*LREC_W-1:0] shard_in_record = '0;
  logic                    shard_out_valid;
  logic [SSAMPLE_W-1:0]    shard_out_sample;
  logic                    csr_req = 1'b0;
  logic                    csr_write = 1'b0;
  logic [7:0]              csr_addr = '0;
  logic [31:0]             csr_wdata = '0;
  logic                    csr_ack;
  logic [31:0]             csr_rdata;
  logic [7:0]              scan_out;

  rtt_partition dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .lane_in_valid    (lane_in_valid),
    .lane_in_record   (lane_in_record),
    .lane_out_valid   (lane_out_valid),
    .lane_out_record  (lane_out_record),
    .shard_in_valid   (shard_in_valid),
    .shard_in_record  (shard_in_record),
    .shard_out_valid  (shard_out_valid),
    .shard_out_sample (shard_out_sample),
    .csr_req          (csr_req),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata),
    .scan_en          (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out)
  );

  task automatic check(input string what, input logic [63:0] seen, input logic [63:0] expected);
    if (seen === expected) begin
      passed++;
    end else begin
      failed++;
      $error("%s: got %0h, expected %0h", what, seen, expected);
    end
  endtask

  // loop every lane record back into shard input 0 after a fixed delay
  localparam int LOOP_DELAY = 4;
  logic [LOOP_DELAY-1:0]             loop_valid = '0;
  logic [LOOP_DELAY-1:0][LREC_W-1:0] loop_record;

  always @(posedge clk) begin
    loop_valid <= {loop_valid[LOOP_DELAY-2:0], |lane_out_valid};
    loop_record <= {loop_record[LOOP_DELAY-2:0], lane_out_record};
    shard_in_valid <= {{(LANES - 1){1'b0}}, loop_valid[LOOP_DELAY-1]};
    shard_in_record <= {{(LANES - 1) * LREC_W{1'b0}}, loop_record[LOOP_DELAY-1]};
  end

  // samples and acknowledges seen
  logic [SSAMPLE_W-1:0] samples [$];
  int                   ack_count = 0;
  int                   ack_edge = 0;

  int                   clear_end = 0;

  always @(negedge clk) begin
    if (rst_n && (clear_end == 0) && (dut.u_shard.clearing === 1'b0)) begin
      clear_end = edge_number();
    end
    if (shard_out_valid === 1'b1) begin
      samples.push_back(shard_out_sample);
    end
    if (csr_ack === 1'b1) begin
      ack_count++;
      ack_edge = edge_number() + 1;
    end
  end

  // Access by a master that samples ack on the rising edge and drops req
  // LAG cycles later. The latency runs from the edge that samples the
  // request to the edge that samples ack.
  task automatic access(input logic write, input logic [7:0] addr, input logic [31:0] wdata, input int lag, output logic [31:0] rdata, output int latency);
    int start;
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = addr;
    csr_wdata = wdata;
    start = edge_number() + 1;
    @(negedge clk);
    while (csr_ack !== 1'b1) begin
      @(negedge clk);
    end
    rdata = csr_rdata;
    latency = edge_number() + 1 - start;
    repeat (lag + 1) @(negedge clk);
    csr_req = 1'b0;
    @(negedge clk);
  endtask

  // Keep clear of the quiet time after the previous acknowledge.
  task automatic read_register(input string name, input logic [7:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    int          latency;
    repeat (4) @(negedge clk);
    access(1'b0, addr, 32'd0, 0, value, latency);
    check({name, " read"}, 64'(value), 64'(expected));
    check({name, " latency"}, 64'(latency), 64'd2);
  endtask

  function automatic logic [SLOT_W-1:0] make_slot(
    input logic [31:0] src_addr,
    input logic [31:0] dst_addr,
    input logic [15:0] src_port,
    input logic [15:0] dst_port,
    input logic [31:0] seq,
    input logic [31:0] ack,
    input logic [8:0]  flags,
    input logic [15:0] payload_len,
    input logic [31:0] timestamp
  );
    return {timestamp, payload_len, flags, ack, seq, dst_port, src_port, dst_addr, src_addr};
  endfunction

  initial begin
    logic [31:0] value;
    int          latency;
    int          lane_in_edge;
    int          lane_out_edge;
    int          shard_in_edge;
    int          shard_out_edge;
    int          acks_before;

    // hold a read of LANE_RECORDS from reset on
    csr_req = 1'b1;
    csr_addr = 8'h01;
    repeat (10) @(negedge clk);
    release_edge = edges;
    rst_n = 1'b1;

    $display("partition: reset window and first register access");
    while (ack_count == 0) begin
      @(negedge clk);
    end
    check("edge that samples the first ack", 64'(ack_edge), 64'd8);
    check("first read data", 64'(csr_rdata), 64'd0);
    csr_req = 1'b0;
    repeat (8) @(negedge clk);
    check("single ack for a held request", 64'(ack_count), 64'd1);

    $display("partition: registers");
    read_register("TIMEOUT", 8'h00, 32'(TIMEOUT_RESET));
    repeat (4) @(negedge clk);
    access(1'b1, 8'h00, 32'd5000, 0, value, latency);
    check("TIMEOUT write latency", 64'(latency), 64'd2);
    read_register("TIMEOUT after write", 8'h00, 32'd5000);
    repeat (4) @(negedge clk);
    access(1'b1, 8'h05, 32'd77, 0, value, latency);
    read_register("write to a counter ignored", 8'h05, 32'd0);
    read_register("unused index", 8'h40, 32'd0);
    check("scan out", 64'(scan_out), 64'd0);

    $display("partition: a request held through the station delay is taken once");
    for (int lag = 0; lag <= 3; lag++) begin
      acks_before = ack_count;
      access(1'b0, 8'h00, 32'd0, lag, value, latency);
      repeat (10) @(negedge clk);
      check($sformatf("acks with lag %0d", lag), 64'(ack_count - acks_before), 64'd1);
    end

    $display("partition: a request right after an acknowledge waits out the quiet time");
    repeat (4) @(negedge clk);
    acks_before = ack_count;
    access(1'b0, 8'h00, 32'd0, 0, value, latency);
    access(1'b0, 8'h00, 32'd0, 0, value, latency);
    check("second access latency", 64'(latency), 64'd4);
    repeat (10) @(negedge clk);
    check("acks for two accesses", 64'(ack_count - acks_before), 64'd2);

    // wait for the end of the table clear
    while (dut.u_shard.clearing) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
    check("edge that ends the table clear", 64'(clear_end), 64'd261);

    $display("partition: data segment and its ACK");
    lane_in_record = make_slot(32'h0a00_0001, 32'h0a00_0002, 16'd40000, 16'd443, 32'd1000, 32'd0, 9'h008, 16'd100, 32'd10_000);
    lane_in_valid = 1'b1;
    @(negedge clk);
    lane_in_valid = 1'b0;
    lane_in_edge = edge_number();
    check("lane input register", 64'(dut.u_lane.in_valid_q), 64'd1);
    while (lane_out_valid == '0) begin
      @(negedge clk);
    end
    lane_out_edge = edge_number();
    check("lane input to output register, cycles", 64'(lane_out_edge - lane_in_edge), 64'd12);
    repeat (30) @(negedge clk);

    lane_in_record = make_slot(32'h0a00_0002, 32'h0a00_0001, 16'd443, 16'd40000, 32'd9000, 32'd1100, 9'h010, 16'd0, 32'd10_300);
    lane_in_valid = 1'b1;
    @(negedge clk);
    lane_in_valid = 1'b0;
    while (dut.u_shard.in_valid_q == '0) begin
      @(negedge clk);
    end
    shard_in_edge = edge_number();
    while (shard_out_valid !== 1'b1) begin
      @(negedge clk);
    end
    shard_out_edge = edge_number();
    check("shard input register to sample, cycles", 64'(shard_out_edge - shard_in_edge), 64'd19);
    repeat (4) @(negedge clk);
    check("samples", 64'(samples.size()), 64'd1);
    if (samples.size() == 1) begin
      check("sample RTT", 64'(samples[0][SSAMPLE_RTT_LO +: TIME_W]), 64'd300);
      check("sample ACK", 64'(samples[0][SSAMPLE_ACK_LO +: 32]), 64'd1100);
      check("sample direction", 64'(samples[0][SSAMPLE_DIRECTION]), 64'd0);
      check("sample tag-only", 64'(samples[0][SSAMPLE_TAG_ONLY]), 64'd0);
    end

    $display("partition: counters");
    read_register("LANE_RECORDS", 8'h01, 32'd2);
    read_register("OPS_INSERT", 8'h02, 32'd1);
    read_register("OPS_PROBE", 8'h03, 32'd1);
    read_register("PROBE_MISSES", 8'h04, 32'd0);
    read_register("PROBE_SAMPLES", 8'h05, 32'd1);
    read_register("PROBE_RETRANSMISSIONS", 8'h06, 32'd0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20_000;
    $error("watchdog: bench did not finish");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
