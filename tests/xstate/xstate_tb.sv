// Four-state reset bench
`timescale 1ns/1ps

module xstate_tb;
  import rtt_pkg::*;

  localparam real PERIOD_NS = 0.66667;
  localparam int UNKNOWN_CYCLES = 4;
  localparam int RISE_EDGES = 5;
  localparam int SETTLE_CYCLES = 300;
  localparam int TRAFFIC_CYCLES = 200;
  localparam int SCAN_CHAINS = 40;

  logic clk = 1'b0;
  logic rst_n = 1'bx;

  // parser ports, one field of all four slots each
  logic [LANES-1:0] parser_valid = 'x;
  logic [4*32-1:0] parser_src_addr = 'x;
  logic [4*32-1:0] parser_dst_addr = 'x;
  logic [4*16-1:0] parser_src_port = 'x;
  logic [4*16-1:0] parser_dst_port = 'x;
  logic [4*32-1:0] parser_seq = 'x;
  logic [4*32-1:0] parser_ack = 'x;
  logic [4*9-1:0] parser_flags = 'x;
  logic [4*16-1:0] parser_payload_len = 'x;
  logic [4*32-1:0] parser_timestamp = 'x;

  logic [SHARDS-1:0] sample_valid;
  logic [SHARDS*XSAMPLE_W-1:0] sample_data;
  logic reg_req = 1'bx;
  logic reg_write = 1'bx;
  logic [15:0] reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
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

  // gather the partition control outputs
  logic [SHARDS-1:0] lane_out_valid[LANES];
  logic [LANES-1:0] shard_out_valid;
  logic [LANES-1:0] csr_ack;

  assign lane_out_valid[0] = dut.u_partition_0.lane_out_valid;
  assign lane_out_valid[1] = dut.u_partition_1.lane_out_valid;
  assign lane_out_valid[2] = dut.u_partition_2.lane_out_valid;
  assign lane_out_valid[3] = dut.u_partition_3.lane_out_valid;
  assign shard_out_valid[0] = dut.u_partition_0.shard_out_valid;
  assign shard_out_valid[1] = dut.u_partition_1.shard_out_valid;
  assign shard_out_valid[2] = dut.u_partition_2.shard_out_valid;
  assign shard_out_valid[3] = dut.u_partition_3.shard_out_valid;
  assign csr_ack[0] = dut.u_partition_0.csr_ack;
  assign csr_ack[1] = dut.u_partition_1.csr_ack;
  assign csr_ack[2] = dut.u_partition_2.csr_ack;
  assign csr_ack[3] = dut.u_partition_3.csr_ack;

  int cycle = 0;
  int high_edges = 0;
  int checked_cycles = 0;
  int unknown_cycles = 0;
  int samples = 0;
  int acks = 0;
  string first_unknown = "";
  int passed = 0;
  int failed = 0;
  int reset_cycles = 16;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0) clk = ~clk;
    end
  end

  function automatic string unknown_outputs();
    string found = "";
    if ($isunknown(sample_valid)) begin
      found = {found, " sample_valid"};
    end
    if ($isunknown(reg_ack)) begin
      found = {found, " reg_ack"};
    end
    for (int k = 0; k < SHARDS; k++) begin
      if (sample_valid[k] === 1'b1 && $isunknown(sample_data[XSAMPLE_W*k +: XSAMPLE_W])) begin
        found = {found, $sformatf(" sample_data[%0d]", k)};
      end
    end
    if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
      found = {found, " reg_rdata"};
    end
    if (high_edges <= RISE_EDGES) begin
      return found;
    end
    for (int p = 0; p < LANES; p++) begin
      if ($isunknown(lane_out_valid[p])) begin
        found = {found, $sformatf(" u_partition_%0d.lane_out_valid", p)};
      end
      if ($isunknown(shard_out_valid[p])) begin
        found = {found, $sformatf(" u_partition_%0d.shard_out_valid", p)};
      end
      if ($isunknown(csr_ack[p])) begin
        found = {found, $sformatf(" u_partition_%0d.csr_ack", p)};
      end
    end
    return found;
  endfunction

  // check the outputs just before every edge once rst_n has risen
  always @(negedge clk) begin
    string found;
    #(PERIOD_NS / 2.5);
    if (rst_n === 1'b1) begin
      high_edges++;
      found = unknown_outputs();
      checked_cycles++;
      samples += $countones(sample_valid);
      acks += int'(reg_ack === 1'b1);
      if (found != "") begin
        unknown_cycles++;
        if (first_unknown == "") begin
          first_unknown = $sformatf("edge %0d after reset:%s", high_edges, found);
        end
      end
    end
  end

  task automatic next_cycle();
    @(posedge clk);
    cycle++;
    @(negedge clk);
  endtask

  task automatic clear_parser();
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

  // place one segment on slot lane
  task automatic drive_segment(input int lane, input logic [31:0] src_addr, input logic [31:0] dst_addr,
                               input logic [15:0] src_port, input logic [15:0] dst_port, input logic [31:0] seq,
                               input logic [31:0] ack, input logic [8:0] flags, input logic [15:0] payload_len);
    logic [31:0] timestamp = 32'(cycle * 2 / 3);
    logic [SLOT_W-1:0] slots[LANES];
    for (int s = 0; s < LANES; s++) begin
      slots[s] = '0;
    end
    slots[lane][SLOT_SRC_ADDR_LO +: 32] = src_addr;
    slots[lane][SLOT_DST_ADDR_LO +: 32] = dst_addr;
    slots[lane][SLOT_SRC_PORT_LO +: 16] = src_port;
    slots[lane][SLOT_DST_PORT_LO +: 16] = dst_port;
    slots[lane][SLOT_SEQ_LO +: 32] = seq;
    slots[lane][SLOT_ACK_LO +: 32] = ack;
    slots[lane][SLOT_FLAGS_LO +: 9] = flags;
    slots[lane][SLOT_PAYLOAD_LO +: 16] = payload_len;
    slots[lane][SLOT_TIMESTAMP_LO +: 32] = timestamp;
    {parser_timestamp, parser_payload_len, parser_flags, parser_ack, parser_seq,
     parser_dst_port, parser_src_port, parser_dst_addr, parser_src_addr} = rtt_parser_pins::interleave(slots);
    parser_valid[lane] = 1'b1;
  endtask

  // hold the request until it is acknowledged, then release the port
  task automatic read_register(input logic [15:0] addr);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = addr;
    reg_wdata = '0;
    for (int i = 0; i < 20; i++) begin
      next_cycle();
      if (reg_ack === 1'b1) begin
        break;
      end
    end
    reg_req = 1'b0;
    next_cycle();
  endtask

  initial begin : run

    // start from unknown inputs and state, then reset
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    repeat (UNKNOWN_CYCLES) next_cycle();
    rst_n = 1'b0;
    clear_parser();
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    repeat (reset_cycles) next_cycle();
    rst_n = 1'b1;
    $display("reset released at cycle %0d", cycle);
    repeat (SETTLE_CYCLES) next_cycle();

    // send data one way and its acknowledgment back, on every lane
    for (int t = 0; t < TRAFFIC_CYCLES; t++) begin
      clear_parser();
      if (t < 64) begin
        drive_segment(t % LANES, 32'h0a00_0001, 32'h0a00_0200 + t, 16'd4000, 16'd80, 32'h1000 * t, 32'h0,
                      9'h018, 16'd100);
      end else if (t >= 96 && t < 160) begin
        drive_segment(t % LANES, 32'h0a00_0200 + t - 96, 32'h0a00_0001, 16'd80, 16'd4000, 32'h0,
                      32'h1000 * (t - 96) + 100, 9'h010, 16'd0);
      end
      next_cycle();
    end
    clear_parser();
    read_register(16'h0012);
    read_register(16'h0102);
    repeat (100) next_cycle();

    $display("checked %0d cycles, %0d samples and %0d acknowledges seen", checked_cycles, samples, acks);
    if (unknown_cycles == 0 && checked_cycles > 0) begin
      passed++;
      $display("PASS no control output unknown after reset");
    end else begin
      failed++;
      $display("FAIL %0d cycles with unknown control outputs, first at %s", unknown_cycles, first_unknown);
    end
    if (samples > 0 && acks > 0) begin
      passed++;
      $display("PASS traffic reached the sample and register ports");
    end else begin
      failed++;
      $display("FAIL traffic reached no sample or no acknowledge");
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule
