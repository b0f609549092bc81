// Lane
module rtt_lane
  import rtt_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              in_valid,
  input  logic [SLOT_W-1:0] in_record,
  output logic [SHARDS-1:0] out_valid,
  output logic [LREC_W-1:0] out_record,
  output logic [31:0]       record_count
);

  localparam int SIDE_W = LREC_W - 96;

  // input register
  logic              in_valid_q;
  // The parser flags other than FIN, SYN and ACK and the top 8 timestamp
  // bits have no use in the lane, so part of this register is left unread.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLOT_W-1:0] in_record_q;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_record_q <= in_record;
  end

  // slot fields
  logic [31:0]       src_addr;
  logic [31:0]       dst_addr;
  logic [15:0]       src_port;
  logic [15:0]       dst_port;
  logic [31:0]       seq;
  logic [31:0]       ack;
  logic [8:0]        flags;
  logic [15:0]       payload_len;
  logic [TIME_W-1:0] timestamp;

  assign src_addr = in_record_q[SLOT_SRC_ADDR_LO +: 32];
  assign dst_addr = in_record_q[SLOT_DST_ADDR_LO +: 32];
  assign src_port = in_record_q[SLOT_SRC_PORT_LO +: 16];
  assign dst_port = in_record_q[SLOT_DST_PORT_LO +: 16];
  assign seq = in_record_q[SLOT_SEQ_LO +: 32];
  assign ack = in_record_q[SLOT_ACK_LO +: 32];
  assign flags = in_record_q[SLOT_FLAGS_LO +: 9];
  assign payload_len = in_record_q[SLOT_PAYLOAD_LO +: 16];
  assign timestamp = in_record_q[SLOT_TIMESTAMP_LO +: TIME_W];

  // order the endpoints and form the keys
  logic keep;

  assign keep = in_valid_q & ((payload_len != 16'd0) | flags[FLAG_SYN] | flags[FLAG_FIN] | flags[FLAG_ACK]);

  logic              order_valid;
  logic              order_direction;
  logic [31:0]       order_src_sum;
  logic [31:0]       order_dst_sum;
  logic [31:0]       order_src_minus_dst;
  logic [31:0]       order_dst_minus_src;
  logic [15:0]       order_src_port;
  logic [15:0]       order_dst_port;
  logic [31:0]       order_key_partial;
  logic              order_fin;
  logic [31:0]       order_ack;
  logic [TIME_W-1:0] order_timestamp;
  logic              order_insert_req;
  logic              order_probe_req;
  logic              order_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_valid <= 1'b0;
    end else begin
      order_valid <= keep;
    end
  end

  rtt_clock_gate u_order_gate (
    .clk     (clk),
    .enable  (keep),
    .scan_en (scan_en),
    .gclk    (order_gclk)
  );

  // The expected ACK is seq + payload_len + SYN + FIN, split over two cycles.
  always_ff @(posedge order_gclk) begin
    order_direction <= {src_addr, src_port} > {dst_addr, dst_port};
    order_src_sum <= GOLDEN_RATIO + src_addr;
    order_dst_sum <= GOLDEN_RATIO + dst_addr;
    order_src_minus_dst <= src_addr - dst_addr;
    order_dst_minus_src <= dst_addr - src_addr;
    order_src_port <= src_port;
    order_dst_port <= dst_port;
    order_key_partial <= seq + {16'd0, payload_len} + {31'd0, flags[FLAG_SYN]};
    order_fin <= flags[FLAG_FIN];
    order_ack <= ack;
    order_timestamp <= timestamp;
    order_insert_req <= (payload_len != 16'd0) | flags[FLAG_SYN] | flags[FLAG_FIN];
    order_probe_req <= flags[FLAG_ACK];
  end

  // mix input register
  logic              mix_valid;
  logic [31:0]       mix_a;
  logic [31:0]       mix_b;
  logic [31:0]       mix_c;
  logic [31:0]       mix_difference;
  logic [SIDE_W-1:0] mix_side;
  logic              start_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mix_valid <= 1'b0;
    end else begin
      mix_valid <= order_valid;
    end
  end

  rtt_clock_gate u_start_gate (
    .clk     (clk),
    .enable  (order_valid),
    .scan_en (scan_en),
    .gclk    (start_gclk)
  );

  // a and b start from the golden ratio plus the low and high address
  always_ff @(posedge start_gclk) begin
    mix_a <= order_direction ? order_dst_sum : order_src_sum;
    mix_b <= order_direction ? order_src_sum : order_dst_sum;
    mix_c <= order_direction ? {order_dst_port, order_src_port} : {order_src_port, order_dst_port};
    mix_difference <= order_direction ? order_dst_minus_src : order_src_minus_dst;
    mix_side <= {order_direction, order_probe_req, order_insert_req, order_timestamp, order_ack, order_key_partial + {31'd0, order_fin}};
  end

  // lane mix, one line per cycle
  logic              mixed_valid;
  logic [31:0]       mixed_a;
  logic [31:0]       mixed_b;
  logic [31:0]       mixed_c;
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

  // output register, one-hot by shard
  logic [SHARDS-1:0] destination;
  logic              out_gclk;

  always_comb begin
    destination = '0;
    destination[mixed_c[FLOW_W-1:ROW_W]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= mixed_valid ? destination : '0;
    end
  end

  rtt_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (mixed_valid),
    .scan_en (scan_en),
    .gclk    (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    out_record <= {mixed_side, mixed_c, mixed_b, mixed_a};
  end

  // records that entered the lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_count <= '0;
    end else begin
      record_count <= record_count + {31'd0, in_valid_q};
    end
  end

endmodule
