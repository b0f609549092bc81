// Top reset window bench
module rtt_top_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [3:0]   parser_valid = '0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [3:0]   sample_valid;
  logic [383:0] sample_data;
  logic [39:0]  scan_out;

  // Records with no payload and no ACK flag ask for no operation
  logic [127:0] parser_src_addr = {32{4'h1}};
  logic [127:0] parser_dst_addr = {32{4'h2}};
  logic [63:0]  parser_src_port = {16{4'h3}};
  logic [63:0]  parser_dst_port = {16{4'h4}};
  logic [127:0] parser_seq = '0;
  logic [127:0] parser_ack = '0;
  logic [35:0]  parser_flags = '0;
  logic [63:0]  parser_payload_len = '0;
  logic [127:0] parser_timestamp = '0;

  rtt_top dut (
    .parser_valid       (parser_valid),
    .parser_src_addr    (parser_src_addr),
    .parser_dst_addr    (parser_dst_addr),
    .parser_src_port    (parser_src_port),
    .parser_dst_port    (parser_dst_port),
    .parser_seq         (parser_seq),
    .parser_ack         (parser_ack),
    .parser_flags       (parser_flags),
    .parser_payload_len (parser_payload_len),
    .parser_timestamp   (parser_timestamp),
    .clk                (clk),
    .rst_n              (rst_n),
    .sample_valid       (sample_valid),
    .sample_data        (sample_data),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .scan_en            (1'b0),
    .scan_in            ('0),
    .scan_out           (scan_out)
  );

  always #1 clk = ~clk;

  // Edges since rst_n rose; edge 1 samples it high
  int edge_count;
  int errors;
  int case_start;

  always @(posedge clk) begin
    if (!rst_n)
      edge_count <= 0;
    else
      edge_count <= edge_count + 1;
  end

  // Nothing may leave the block in the reset window, and no output is unknown after it
  always @(posedge clk) begin
    if (rst_n && edge_count < 5 && (reg_ack !== 1'b0 || sample_valid !== 4'b0)) begin
      $display("edge %0d: reg_ack %b, sample_valid %b", edge_count + 1, reg_ack, sample_valid);
      errors++;
    end
    if (rst_n && edge_count >= 5 && $isunknown({reg_ack, reg_rdata, sample_valid, sample_data, scan_out})) begin
      $display("edge %0d: an output is unknown", edge_count + 1);
      errors++;
    end
  end

  task automatic report(input string name);
    $display("%s: %s", name, errors == case_start ? "ok" : "FAILED");
    case_start = errors;
  endtask

  task automatic reset_block();
    #0.5;
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Move to just after edge n, where n counts from the rising rst_n
  task automatic after_edge(input int n);
    while (edge_count < n) begin
      @(posedge clk);
      #0.1;
    end
    #0.4;
  endtask

  // Read with the request sampled at the next edge
  task automatic read(input logic [15:0] addr, output logic [31:0] value, output int sampled_at, output int acked_at);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = addr;
    @(posedge clk);
    sampled_at = edge_count + 1;
    while (!reg_ack)
      @(posedge clk);
    acked_at = edge_count + 1;
    value = reg_rdata;
    #0.5;
    reg_req = 1'b0;
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    int          sampled_at;
    int          acked_at;
    read(addr, value, sampled_at, acked_at);
    if (value !== expected) begin
      $display("read %h sampled at edge %0d: %h, expected %h", addr, sampled_at, value, expected);
      errors++;
    end
    @(posedge clk);
    #0.5;
  endtask

  // Scatter one record into slot 0; bit 4i of a field port is bit i of slot 0
  task automatic drive_slot_0(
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
    parser_src_addr = '0;
    parser_dst_addr = '0;
    parser_src_port = '0;
    parser_dst_port = '0;
    parser_seq = '0;
    parser_ack = '0;
    parser_flags = '0;
    parser_payload_len = '0;
    parser_timestamp = '0;
    for (int i = 0; i < 32; i++) begin
      parser_src_addr[4 * i] = src_addr[i];
      parser_dst_addr[4 * i] = dst_addr[i];
      parser_seq[4 * i] = seq[i];
      parser_ack[4 * i] = ack[i];
      parser_timestamp[4 * i] = timestamp[i];
    end
    for (int i = 0; i < 16; i++) begin
      parser_src_port[4 * i] = src_port[i];
      parser_dst_port[4 * i] = dst_port[i];
      parser_payload_len[4 * i] = payload_len[i];
    end
    for (int i = 0; i < 9; i++)
      parser_flags[4 * i] = flags[i];
    parser_valid = 4'b0001;
    @(posedge clk);
    #0.5;
    parser_valid = '0;
  endtask

  // Access latency from the edge that samples the request to the edge that samples reg_ack
  task automatic expect_latency(input bit write, input logic [15:0] addr, input logic [31:0] wdata, input int expected);
    int sampled_at;
    int acked_at;
    reg_write = write;
    reg_wdata = wdata;
    reg_req = 1'b1;
    reg_addr = addr;
    @(posedge clk);
    sampled_at = edge_count + 1;
    while (!reg_ack)
      @(posedge clk);
    acked_at = edge_count + 1;
    #0.5;
    reg_req = 1'b0;
    reg_write = 1'b0;
    if (acked_at - sampled_at != expected) begin
      $display("%s %h: %0d cycles, expected %0d", write ? "write" : "read", addr, acked_at - sampled_at, expected);
      errors++;
    end
    @(posedge clk);
    #0.5;
  endtask

  // Edges at which each shard output and each sample output were high
  int shard_edge [4];
  int sample_edge [4];
  logic [95:0] sample_seen [4];

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (sample_valid[k]) begin
        sample_edge[k] = edge_count + 1;
        sample_seen[k] = sample_data[96 * k +: 96];
      end
    end
    if (dut.u_partition_0.shard_out_valid)
      shard_edge[0] = edge_count + 1;
    if (dut.u_partition_1.shard_out_valid)
      shard_edge[1] = edge_count + 1;
    if (dut.u_partition_2.shard_out_valid)
      shard_edge[2] = edge_count + 1;
    if (dut.u_partition_3.shard_out_valid)
      shard_edge[3] = edge_count + 1;
  end

  logic [31:0] value;
  int          sampled_at;
  int          acked_at;
  int          bank;

  initial begin
    $display("top: reset window");
    repeat (4) @(posedge clk);

    // Hold a request and every parser slot from before the rise of rst_n
    reg_req = 1'b1;
    reg_addr = 16'h0000;
    parser_valid = 4'hf;
    reset_block();
    for (int n = 1; n <= 5; n++) begin
      @(posedge clk);
      #0.1;
      if (dut.u_partition_0.rst_n !== (n >= 4)) begin
        $display("after edge %0d: partition rst_n %b", n, dut.u_partition_0.rst_n);
        errors++;
      end
    end
    report("partition rst_n rises after edge 4");

    while (!reg_ack)
      @(posedge clk);
    if (edge_count + 1 != 10 || reg_rdata !== 32'h5254_0501) begin
      $display("first acknowledge at edge %0d with %h", edge_count + 1, reg_rdata);
      errors++;
    end
    #0.5;
    reg_req = 1'b0;
    report("first request taken at edge 6");

    // Parser slots stay valid through edge 300
    after_edge(300);
    parser_valid = '0;
    repeat (60) @(posedge clk);
    #0.5;
    expect_read(16'h0011, 32'd1024);
    expect_read(16'h0010, 32'd156);
    expect_read(16'h0101, 32'd39);
    expect_read(16'h01c1, 32'd39);
    report("records at edges 6 to 261 dropped and counted");

    // STATUS with the request sampled at edge 261, and after another reset at 262
    reset_block();
    after_edge(260);
    read(16'h0002, value, sampled_at, acked_at);
    if (sampled_at != 261 || value !== 32'd1) begin
      $display("STATUS sampled at edge %0d: %h", sampled_at, value);
      errors++;
    end
    reset_block();
    after_edge(261);
    read(16'h0002, value, sampled_at, acked_at);
    if (sampled_at != 262 || value !== 32'd0) begin
      $display("STATUS sampled at edge %0d: %h", sampled_at, value);
      errors++;
    end
    report("STATUS.clearing falls after edge 261");

    after_edge(300);
    expect_latency(1'b0, 16'h0000, '0, 4);
    expect_latency(1'b0, 16'h0014, '0, 4);
    expect_latency(1'b1, 16'h0003, '0, 4);
    expect_latency(1'b0, 16'h0103, '0, 10);
    expect_latency(1'b0, 16'h01cc, '0, 10);
    expect_latency(1'b1, 16'h0141, 32'h1, 10);
    expect_latency(1'b1, 16'h0001, 32'd5_000, 10);
    expect_read(16'h0181, 32'd0);
    expect_read(16'h0180, 32'd5_000);
    report("access latencies of 4 and 10 cycles");

    // Cut a partition read in its stations, and hold it into the first cycle after reset
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = 16'h0180;
    repeat (4) @(posedge clk);
    reset_block();
    while (!reg_ack)
      @(posedge clk);
    if (edge_count + 1 != 16 || reg_rdata !== 32'd1_000_000) begin
      $display("partition read after reset acknowledged at edge %0d with %h", edge_count + 1, reg_rdata);
      errors++;
    end
    #0.5;
    reg_req = 1'b0;
    after_edge(300);
    report("partition read cut by reset, then taken at edge 6");

    // Data from A to B on slot 0, then its acknowledgment from B to A
    for (int k = 0; k < 4; k++) begin
      shard_edge[k] = 0;
      sample_edge[k] = 0;
    end
    drive_slot_0(32'h0a00_0001, 32'h0a00_0002, 16'd1000, 16'd80, 32'd7_000, 32'd0, 9'h000, 16'd100, 32'd20_000);
    repeat (5) @(posedge clk);
    #0.5;
    drive_slot_0(32'h0a00_0002, 32'h0a00_0001, 16'd80, 16'd1000, 32'd0, 32'd7_100, 9'h010, 16'd0, 32'd24_000);
    repeat (100) @(posedge clk);
    #0.5;
    bank = -1;
    for (int k = 0; k < 4; k++)
      if (sample_edge[k] != 0)
        bank = k;
    if (bank < 0) begin
      $display("no sample came out");
      errors++;
    end else begin
      if (sample_edge[bank] - shard_edge[bank] != 9) begin
        $display("bank %0d: shard output at edge %0d, sample at edge %0d", bank, shard_edge[bank], sample_edge[bank]);
        errors++;
      end
      if (sample_seen[bank][35:12] != 24'd4_000 || sample_seen[bank][59:36] != 24'd4_000 || sample_seen[bank][83:60] != 24'd2_000 || sample_seen[bank][84] != 1'b1) begin
        $display("bank %0d: sample %h", bank, sample_seen[bank]);
        errors++;
      end
    end
    report("shard output to sample output in 9 cycles");

    if (errors != 0)
      $fatal(1, "top: %0d errors", errors);
    $display("top: all cases passed");
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $fatal(1, "top: watchdog");
  end

endmodule
