// Mix line and lane unit bench
`timescale 1ns / 1ps

module rtt_mix_line_tb;
  import rtt_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   passed = 0;
  int   failed = 0;

  always #0.333 clk = ~clk;

  // nine mix lines in a row
  logic [MIX_LINES:0]       line_valid;
  logic [MIX_LINES:0][31:0] line_a;
  logic [MIX_LINES:0][31:0] line_b;
  logic [MIX_LINES:0][31:0] line_c;
  logic [MIX_LINES:0][31:0] line_difference;
  logic [MIX_LINES:0][7:0]  line_tag;

  for (genvar line = 0; line < MIX_LINES; line++) begin : g_line
    rtt_mix_line #(
      .TARGET (line % 3),
      .SHIFT  (MIX_SHIFT[line]),
      .LEFT   (MIX_LEFT[line]),
      .SIDE_W (8)
    ) u_mix_line (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (1'b0),
      .in_valid       (line_valid[line]),
      .in_a           (line_a[line]),
      .in_b           (line_b[line]),
      .in_c           (line_c[line]),
      .in_difference  (line_difference[line]),
      .in_side        (line_tag[line]),
      .out_valid      (line_valid[line+1]),
      .out_a          (line_a[line+1]),
      .out_b          (line_b[line+1]),
      .out_c          (line_c[line+1]),
      .out_difference (line_difference[line+1]),
      .out_side       (line_tag[line+1])
    );
  end

  // lane
  logic              lane_in_valid;
  logic [SLOT_W-1:0] lane_in_record;
  logic [SHARDS-1:0] lane_out_valid;
  logic [LREC_W-1:0] lane_out_record;
  logic [31:0]       lane_record_count;

  rtt_lane u_lane (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .in_valid     (lane_in_valid),
    .in_record    (lane_in_record),
    .out_valid    (lane_out_valid),
    .out_record   (lane_out_record),
    .record_count (lane_record_count)
  );

  // mix vectors, worked out once in software from the mix as specified
  localparam int MIX_VECTORS = 4;
  logic [95:0] mix_in [MIX_VECTORS] = '{
    {32'h0000_0000, 32'h9e37_79b9, 32'h9e37_79b9},
    {32'h0fed_cba9, 32'h9abc_def0, 32'h1234_5678},
    {32'h8000_0000, 32'h0000_0001, 32'hffff_ffff},
    {32'h01bb_1f90, 32'hcafe_f00d, 32'hdead_beef}
  };
  logic [95:0] mix_out [MIX_VECTORS] = '{
    {32'hbd49_d10d, 32'hdb2b_69ae, 32'h9b2e_c03d},
    {32'h06ed_b17f, 32'h9a28_a8af, 32'h7cc7_465f},
    {32'h8813_7309, 32'hf0fd_07fb, 32'hf6d7_b8ea},
    {32'h174b_0632, 32'h1077_cc04, 32'h88e2_2285}
  };

  // slot vectors: src_addr, dst_addr, src_port, dst_port, seq, ack, flags, payload, timestamp
  localparam int SLOT_VECTORS = 5;
  logic [SLOT_W-1:0] slot_in [SLOT_VECTORS] = '{
    {32'h1234_5678, 16'h0000, 9'h002, 32'h0000_0000, 32'h0000_03e8, 16'h01bb, 16'h9c40, 32'h0a00_0002, 32'h0a00_0001},
    {32'h1234_5700, 16'h0000, 9'h012, 32'h0000_03e9, 32'h0000_1388, 16'h9c40, 16'h01bb, 32'h0a00_0001, 32'h0a00_0002},
    {32'hfedc_ba98, 16'h0064, 9'h019, 32'h1111_1111, 32'hffff_fff0, 16'h004f, 16'h0050, 32'hc0a8_0101, 32'hc0a8_0101},
    {32'h0000_0001, 16'h0000, 9'h000, 32'h0000_0058, 32'h0000_004d, 16'h162e, 16'h04d2, 32'h0506_0708, 32'h0102_0304},
    {32'h0000_0001, 16'h0000, 9'h010, 32'h0000_0058, 32'h0000_004d, 16'h162e, 16'h04d2, 32'h0506_0708, 32'h0102_0304}
  };
  // the fourth slot asks for nothing and must not come out
  localparam int LANE_OUTPUTS = 4;
  logic [LREC_W-1:0] lane_expected [LANE_OUTPUTS] = '{
    {1'b0, 1'b0, 1'b1, 24'h34_5678, 32'h0000_0000, 32'h0000_03e9, 32'he090_602f, 32'he1a3_4eb8, 32'h2d43_fc50},
    {1'b1, 1'b1, 1'b1, 24'h34_5700, 32'h0000_03e9, 32'h0000_1389, 32'he090_602f, 32'he1a3_4eb8, 32'h2d43_fc50},
    {1'b1, 1'b1, 1'b1, 24'hdc_ba98, 32'h1111_1111, 32'h0000_0055, 32'h4ac0_569f, 32'he876_7dab, 32'he886_dafb},
    {1'b0, 1'b1, 1'b0, 24'h00_0001, 32'h0000_0058, 32'h0000_004d, 32'h0e20_f95b, 32'hdad3_e404, 32'h5f1f_b20b}
  };
  logic [SHARDS-1:0] lane_destination [LANE_OUTPUTS] = '{4'b0001, 4'b0001, 4'b0010, 4'b0100};

  task automatic check(input string what, input logic [LREC_W-1:0] seen, input logic [LREC_W-1:0] expected);
    if (seen === expected) begin
      passed++;
    end else begin
      failed++;
      $error("%s: got %h, expected %h", what, seen, expected);
    end
  endtask

  // collect mix results
  int mix_seen = 0;
  always @(posedge clk) begin
    if (rst_n && line_valid[MIX_LINES]) begin
      check($sformatf("mix vector %0d", line_tag[MIX_LINES]), LREC_W'({line_c[MIX_LINES], line_b[MIX_LINES], line_a[MIX_LINES]}), LREC_W'(mix_out[line_tag[MIX_LINES]]));
      mix_seen++;
    end
  end

  // collect lane records
  int lane_seen = 0;
  always @(posedge clk) begin
    if (rst_n && (lane_out_valid != '0)) begin
      if (lane_seen < LANE_OUTPUTS) begin
        check($sformatf("lane record %0d", lane_seen), lane_out_record, lane_expected[lane_seen]);
        check($sformatf("lane destination %0d", lane_seen), LREC_W'(lane_out_valid), LREC_W'(lane_destination[lane_seen]));
      end else begin
        failed++;
        $error("lane: unexpected record %h", lane_out_record);
      end
      lane_seen++;
    end
  end

  initial begin
    line_valid[0] = 1'b0;
    lane_in_valid = 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // drive mix vectors back to back, then with gaps
    $display("mix: %0d vectors back to back", MIX_VECTORS);
    for (int index = 0; index < MIX_VECTORS; index++) begin
      line_valid[0] <= 1'b1;
      {line_c[0], line_b[0], line_a[0]} <= mix_in[index];
      line_difference[0] <= mix_in[index][31:0] - mix_in[index][63:32];
      line_tag[0] <= 8'(index);
      @(posedge clk);
    end
    line_valid[0] <= 1'b0;
    $display("mix: %0d vectors with gaps", MIX_VECTORS);
    for (int index = 0; index < MIX_VECTORS; index++) begin
      line_valid[0] <= 1'b1;
      {line_c[0], line_b[0], line_a[0]} <= mix_in[index];
      line_difference[0] <= mix_in[index][31:0] - mix_in[index][63:32];
      line_tag[0] <= 8'(index);
      @(posedge clk);
      line_valid[0] <= 1'b0;
      {line_c[0], line_b[0], line_a[0]} <= 96'd0;
      line_difference[0] <= 32'd0;
      repeat (index + 1) @(posedge clk);
    end

    // drive slot records into the lane
    $display("lane: %0d slot records", SLOT_VECTORS);
    for (int index = 0; index < SLOT_VECTORS; index++) begin
      lane_in_valid <= 1'b1;
      lane_in_record <= slot_in[index];
      @(posedge clk);
    end
    lane_in_valid <= 1'b0;
    repeat (20) @(posedge clk);

    if (mix_seen != 2 * MIX_VECTORS) begin
      failed++;
      $error("mix: %0d results, expected %0d", mix_seen, 2 * MIX_VECTORS);
    end
    if (lane_seen != LANE_OUTPUTS) begin
      failed++;
      $error("lane: %0d records, expected %0d", lane_seen, LANE_OUTPUTS);
    end
    check("lane record count", LREC_W'(lane_record_count), LREC_W'(SLOT_VECTORS));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2000;
    $error("watchdog: bench did not finish");
    $finish;
  end

endmodule
