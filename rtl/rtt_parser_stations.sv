// Parser stations
module rtt_parser_stations
  import rtt_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [LANES-1:0]              parser_valid,
  input  logic [LANES*32-1:0]           parser_src_addr,
  input  logic [LANES*32-1:0]           parser_dst_addr,
  input  logic [LANES*16-1:0]           parser_src_port,
  input  logic [LANES*16-1:0]           parser_dst_port,
  input  logic [LANES*32-1:0]           parser_seq,
  input  logic [LANES*32-1:0]           parser_ack,
  input  logic [LANES*9-1:0]            parser_flags,
  input  logic [LANES*16-1:0]           parser_payload_len,
  input  logic [LANES*32-1:0]           parser_timestamp,
  output logic [LANES-1:0]              lane_valid,
  output logic [LANES-1:0][SLOT_W-1:0]  lane_record,
  output logic                          clearing,
  output logic [31:0]                   records,
  output logic [31:0]                   clear_drops
);

  // Register the local reset
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= ~rst_n;
  end

  // Station 1 takes every data pin and loads every cycle, because the enable
  // would come straight from a pin that already spends 267 ps outside. The
  // valid pins skip it and go on to the gate of station 2, a cycle ahead of
  // the data.
  logic [LANES*32-1:0] pin_src_addr_q;
  logic [LANES*32-1:0] pin_dst_addr_q;
  logic [LANES*16-1:0] pin_src_port_q;
  logic [LANES*16-1:0] pin_dst_port_q;
  logic [LANES*32-1:0] pin_seq_q;
  logic [LANES*32-1:0] pin_ack_q;
  logic [LANES*9-1:0]  pin_flags_q;
  logic [LANES*16-1:0] pin_payload_len_q;
  logic [LANES*32-1:0] pin_timestamp_q;

  always_ff @(posedge clk) begin
    pin_src_addr_q <= parser_src_addr;
    pin_dst_addr_q <= parser_dst_addr;
    pin_src_port_q <= parser_src_port;
    pin_dst_port_q <= parser_dst_port;
    pin_seq_q <= parser_seq;
    pin_ack_q <= parser_ack;
    pin_flags_q <= parser_flags;
    pin_payload_len_q <= parser_payload_len;
    pin_timestamp_q <= parser_timestamp;
  end

  // Time the table clear. The flag stays up one cycle longer than the
  // clear, since it judges records that station 1 took at the edge before.
  logic clear_window;

  // Only the flag is needed here, so the count is left open
  /* verilator lint_off PINCONNECTEMPTY */
  rtt_clear_timer #(
    .LENGTH (TABLE_CLEAR_CYCLES + 1)
  ) u_clear (
    .clk    (clk),
    .reset  (reset_q),
    .active (clear_window),
    .count  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign clearing = clear_window;

  // Regroup the interleaved fields into one slot record a lane
  logic [LANES-1:0][SLOT_W-1:0] slot_record;

  for (genvar s = 0; s < LANES; s++) begin : g_slot
    for (genvar i = 0; i < 32; i++) begin : g_word
      assign slot_record[s][SLOT_SRC_ADDR_LO + i] = pin_src_addr_q[LANES * i + s];
      assign slot_record[s][SLOT_DST_ADDR_LO + i] = pin_dst_addr_q[LANES * i + s];
      assign slot_record[s][SLOT_SEQ_LO + i] = pin_seq_q[LANES * i + s];
      assign slot_record[s][SLOT_ACK_LO + i] = pin_ack_q[LANES * i + s];
      assign slot_record[s][SLOT_TIMESTAMP_LO + i] = pin_timestamp_q[LANES * i + s];
    end
    for (genvar i = 0; i < 16; i++) begin : g_half
      assign slot_record[s][SLOT_SRC_PORT_LO + i] = pin_src_port_q[LANES * i + s];
      assign slot_record[s][SLOT_DST_PORT_LO + i] = pin_dst_port_q[LANES * i + s];
      assign slot_record[s][SLOT_PAYLOAD_LO + i] = pin_payload_len_q[LANES * i + s];
    end
    for (genvar i = 0; i < 9; i++) begin : g_flag
      assign slot_record[s][SLOT_FLAGS_LO + i] = pin_flags_q[LANES * i + s];
    end
  end

  // Pass stations 2 and 3 on the way to the lanes. Station 2 holds the valid
  // of the record in station 1, and the clear drops it on the way to station 3.
  logic [LANES-1:0]             taken;
  logic [LANES-1:0]             accepted;
  logic [LANES-1:0]             dropped;
  logic [LANES-1:0][SLOT_W-1:0] middle_record;

  for (genvar s = 0; s < LANES; s++) begin : g_lane
    rtt_station #(
      .VALID_W (1),
      .DATA_W  (SLOT_W)
    ) u_station_2 (
      .clk       (clk),
      .reset     (reset_q),
      .scan_en   (scan_en),
      .valid_in  (parser_valid[s]),
      .data_in   (slot_record[s]),
      .valid_out (taken[s]),
      .data_out  (middle_record[s])
    );

    assign accepted[s] = taken[s] & ~clear_window;
    assign dropped[s] = taken[s] & clear_window;

    rtt_station #(
      .VALID_W (1),
      .DATA_W  (SLOT_W),
      .LAST    (1'b1)
    ) u_station_3 (
      .clk       (clk),
      .reset     (reset_q),
      .scan_en   (scan_en),
      .valid_in  (accepted[s]),
      .data_in   (middle_record[s]),
      .valid_out (lane_valid[s]),
      .data_out  (lane_record[s])
    );
  end

  // Count records passed on and dropped
  function automatic logic [31:0] count_bits(input logic [LANES-1:0] bits);
    logic [31:0] total;
    total = '0;
    for (int s = 0; s < LANES; s++)
      total = total + 32'(bits[s]);
    return total;
  endfunction

  logic [LANES-1:0] accepted_q;
  logic [LANES-1:0] dropped_q;
  logic [31:0]      records_q;
  logic [31:0]      clear_drops_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      accepted_q <= '0;
      dropped_q <= '0;
      records_q <= '0;
      clear_drops_q <= '0;
    end else begin
      accepted_q <= accepted;
      dropped_q <= dropped;
      records_q <= records_q + count_bits(accepted_q);
      clear_drops_q <= clear_drops_q + count_bits(dropped_q);
    end
  end

  assign records = records_q;
  assign clear_drops = clear_drops_q;

endmodule
