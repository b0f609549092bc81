// Estimator bank
module rtt_estimator_bank
  import rtt_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 item_valid,
  input  logic [SSAMPLE_W-1:0] item_sample,
  output logic                 export_valid,
  output logic [XSAMPLE_W-1:0] export_sample,
  output logic                 event_sample,
  output logic                 event_duplicate,
  output logic                 event_tag_update
);

  localparam int MACROS = 8;
  localparam int MACRO_ROW_W = 7;
  localparam int ERROR_W = SRTT_W + 1;

  // Item fields that the update needs, all ready at the operand stage
  typedef struct packed {
    logic [SRTT_W-1:0]  r;
    logic [TAG_W-1:0]   fold;
    logic               direction;
    logic               tag_only;
    logic [SRTT_W-1:0]  r_next;
    logic [ERROR_W-1:0] diff_next;
    logic [ERROR_W-1:0] diff_next_neg;
    logic [ERROR_W-1:0] gain_next;
    logic [ERROR_W-1:0] gain_next_neg;
    logic [TAG_W-1:0]   fold_next;
    logic               direction_next;
  } item_t;

  typedef struct packed {
    logic [FROW_W-1:0]  state;
    logic [ERROR_W-1:0] error;
    logic [ERROR_W-1:0] error_neg;
    logic               duplicate;
    logic               tag_update;
    logic               sample;
    logic               first;
    logic               next_duplicate;
  } outcome_t;

  // Apply one item to a flow-table row. The error passed in is SRTT - R for
  // this item, and the error returned is SRTT' - R for the next pipeline slot,
  // so that slot never needs a second adder when it follows on the same row.
  // The duplicate test is also made a cycle early, and the next slot's test
  // against the new row is returned with it. Every candidate is summed in
  // parallel and picked by one-hot selects from registers.
  function automatic outcome_t update_state(
    input logic [FROW_W-1:0]  state,
    input logic [ERROR_W-1:0] error,
    input logic [ERROR_W-1:0] error_neg,
    input logic               duplicate,
    input item_t              op
  );
    outcome_t            outcome;
    logic                sampled;
    logic [SRTT_W-1:0]   srtt;
    logic [RTTVAR_W-1:0] rttvar;
    logic [TAG_W-1:0]    next_tag;
    logic                keep;
    logic                first;
    logic                later;
    logic                below;
    logic [SRTT_W-1:0]   srtt_update;
    logic [RTTVAR_W-1:0] rttvar_above;
    logic [RTTVAR_W-1:0] rttvar_below;
    logic [ERROR_W-1:0]  error_keep;
    logic [ERROR_W-1:0]  error_keep_neg;
    logic [ERROR_W-1:0]  error_update;
    logic [ERROR_W-1:0]  error_update_neg;

    // Unpack the row
    sampled = state[FROW_VALID];
    srtt = state[FROW_SRTT_LO +: SRTT_W];
    rttvar = state[FROW_RTTVAR_LO +: RTTVAR_W];

    // Classify the item
    keep = duplicate || op.tag_only;
    first = !keep && !sampled;
    later = !keep && sampled;
    below = error[ERROR_W-1];

    // RTTVAR first, from the old SRTT, for either sign of the error
    rttvar_above = rttvar - (rttvar >> 2) + RTTVAR_W'(error >> 2);
    rttvar_below = rttvar - (rttvar >> 2) + RTTVAR_W'(error_neg >> 2);
    srtt_update = srtt - (srtt >> 3) + (op.r >> 3);

    // Error of the next slot against each possible new SRTT
    error_keep = {1'b0, srtt} - {1'b0, op.r_next};
    error_keep_neg = {1'b0, op.r_next} - {1'b0, srtt};
    error_update = {1'b0, srtt} - {1'b0, srtt >> 3} + op.gain_next;
    error_update_neg = {1'b0, srtt >> 3} - {1'b0, srtt} + op.gain_next_neg;

    // Select the new row
    outcome.state[FROW_VALID] = sampled || !keep;
    outcome.state[FROW_SRTT_LO +: SRTT_W] = ({SRTT_W{keep}} & srtt) | ({SRTT_W{first}} & op.r) | ({SRTT_W{later}} & srtt_update);
    outcome.state[FROW_RTTVAR_LO +: RTTVAR_W] = ({RTTVAR_W{keep}} & rttvar) | ({RTTVAR_W{first}} & RTTVAR_W'(op.r >> 1)) | ({RTTVAR_W{later && !below}} & rttvar_above) | ({RTTVAR_W{later && below}} & rttvar_below);
    outcome.state[FROW_TAG0_LO +: TAG_W] = (!duplicate && !op.direction) ? op.fold : state[FROW_TAG0_LO +: TAG_W];
    outcome.state[FROW_TAG1_LO +: TAG_W] = (!duplicate && op.direction) ? op.fold : state[FROW_TAG1_LO +: TAG_W];

    // Select the next slot's error
    outcome.error = ({ERROR_W{keep}} & error_keep) | ({ERROR_W{first}} & op.diff_next) | ({ERROR_W{later}} & error_update);
    outcome.error_neg = ({ERROR_W{keep}} & error_keep_neg) | ({ERROR_W{first}} & op.diff_next_neg) | ({ERROR_W{later}} & error_update_neg);

    // Test the next slot against the new row
    next_tag = op.direction_next ? outcome.state[FROW_TAG1_LO +: TAG_W] : outcome.state[FROW_TAG0_LO +: TAG_W];
    outcome.next_duplicate = outcome.state[FROW_VALID] && next_tag == op.fold_next;

    // Report the events
    outcome.duplicate = duplicate;
    outcome.tag_update = !duplicate && op.tag_only;
    outcome.sample = !keep;
    outcome.first = !sampled;
    return outcome;
  endfunction

  // Register the local reset
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= ~rst_n;
  end

  // Clear the flow table after reset
  logic                   clearing;
  logic [MACRO_ROW_W-1:0] clear_row;

  rtt_clear_timer #(
    .LENGTH (FLOW_CLEAR_CYCLES)
  ) u_clear (
    .clk    (clk),
    .reset  (reset_q),
    .active (clearing),
    .count  (clear_row)
  );

  // Pipeline registers
  logic                   in_valid_q;
  logic [ROW_W-1:0]       in_row_q;
  logic [TIME_W-1:0]      in_rtt_q;
  logic [31:0]            in_ack_q;
  logic                   in_direction_q;
  logic                   in_tag_only_q;

  logic                   read_valid_q;
  logic [ROW_W-1:0]       read_row_q;
  logic [TIME_W-1:0]      read_rtt_q;
  logic [TAG_W-1:0]       read_fold_q;
  logic                   read_direction_q;
  logic                   read_tag_only_q;
  logic                   read_forward_3_q;
  logic                   read_forward_4_q;

  logic                   fetch_valid_q;
  logic [ROW_W-1:0]       fetch_row_q;
  logic [TIME_W-1:0]      fetch_rtt_q;
  logic [TAG_W-1:0]       fetch_fold_q;
  logic                   fetch_direction_q;
  logic                   fetch_tag_only_q;
  logic                   fetch_forward_1_q;
  logic                   fetch_forward_2_q;
  logic [FROW_W-1:0]      fetch_state_q;

  logic                   operand_valid_q;
  logic [ROW_W-1:0]       operand_row_q;
  logic [TIME_W-1:0]      operand_rtt_q;
  logic [TAG_W-1:0]       operand_fold_q;
  logic                   operand_direction_q;
  logic                   operand_tag_only_q;
  logic                   operand_duplicate_q;
  logic [FROW_W-1:0]      operand_state_q;
  logic [ERROR_W-1:0]     operand_error_q;
  logic [ERROR_W-1:0]     operand_error_neg_q;
  logic [SRTT_W-1:0]      operand_r_next_q;
  logic [ERROR_W-1:0]     operand_diff_next_q;
  logic [ERROR_W-1:0]     operand_diff_next_neg_q;
  logic [ERROR_W-1:0]     operand_gain_next_q;
  logic [ERROR_W-1:0]     operand_gain_next_neg_q;

  logic                   result_valid_q;
  logic [ROW_W-1:0]       result_row_q;
  logic [TIME_W-1:0]      result_rtt_q;
  logic                   result_direction_q;
  logic                   result_first_q;
  logic                   result_duplicate_q;
  logic                   result_tag_update_q;
  logic                   result_sample_q;
  logic [FROW_W-1:0]      result_state_q;

  logic [FROW_W-1:0]      retire_state_q;

  // Stage clocks, each loaded only behind a valid item
  logic in_clk;
  logic read_clk;
  logic fetch_clk;
  logic operand_clk;
  logic result_clk;
  logic retire_clk;

  rtt_clock_gate u_in_gate (
    .clk     (clk),
    .enable  (item_valid),
    .scan_en (scan_en),
    .gclk    (in_clk)
  );

  rtt_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (in_valid_q),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  rtt_clock_gate u_fetch_gate (
    .clk     (clk),
    .enable  (read_valid_q),
    .scan_en (scan_en),
    .gclk    (fetch_clk)
  );

  rtt_clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (fetch_valid_q),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  rtt_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (operand_valid_q),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  rtt_clock_gate u_retire_gate (
    .clk     (clk),
    .enable  (result_valid_q),
    .scan_en (scan_en),
    .gclk    (retire_clk)
  );

  // Move the valid bits
  always_ff @(posedge clk) begin
    if (reset_q) begin
      in_valid_q <= 1'b0;
      read_valid_q <= 1'b0;
      fetch_valid_q <= 1'b0;
      operand_valid_q <= 1'b0;
      result_valid_q <= 1'b0;
    end else begin
      in_valid_q <= item_valid & ~clearing;
      read_valid_q <= in_valid_q;
      fetch_valid_q <= read_valid_q;
      operand_valid_q <= fetch_valid_q;
      result_valid_q <= operand_valid_q;
    end
  end

  // Take the item, whose row addresses the flow table
  always_ff @(posedge in_clk) begin
    in_row_q <= item_sample[SSAMPLE_ROW_LO +: ROW_W];
    in_rtt_q <= item_sample[SSAMPLE_RTT_LO +: TIME_W];
    in_ack_q <= item_sample[SSAMPLE_ACK_LO +: 32];
    in_direction_q <= item_sample[SSAMPLE_DIRECTION];
    in_tag_only_q <= item_sample[SSAMPLE_TAG_ONLY];
  end

  // Spread the flow table over eight macros, 3 row bits selecting one
  logic [MACROS-1:0] macro_read;
  logic [MACROS-1:0] macro_write;
  logic [MACRO_ROW_W-1:0] write_row;
  logic [FROW_W-1:0] write_state;
  logic [FROW_W-1:0] macro_data [MACROS];

  assign write_row = clearing ? clear_row : result_row_q[MACRO_ROW_W-1:0];
  assign write_state = clearing ? '0 : result_state_q;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    assign macro_read[m] = in_valid_q && in_row_q[ROW_W-1:MACRO_ROW_W] == 3'(m);
    assign macro_write[m] = clearing ? ~reset_q : result_valid_q && !result_duplicate_q && result_row_q[ROW_W-1:MACRO_ROW_W] == 3'(m);

    rtt_sram_tp u_sram (
      .clk           (clk),
      .read_enable   (macro_read[m]),
      .read_address  (in_row_q[MACRO_ROW_W-1:0]),
      .read_data     (macro_data[m]),
      .write_enable  (macro_write[m]),
      .write_address (write_row),
      .write_data    (write_state)
    );
  end

  // Fold the ACK while the table is read
  logic [TAG_W-1:0] in_fold;

  assign in_fold = in_ack_q[10:0] ^ in_ack_q[21:11] ^ {1'b0, in_ack_q[31:22]};

  // Match the rows that will still be in flight at the fetch
  always_ff @(posedge read_clk) begin
    read_row_q <= in_row_q;
    read_rtt_q <= in_rtt_q;
    read_fold_q <= in_fold;
    read_direction_q <= in_direction_q;
    read_tag_only_q <= in_tag_only_q;
    read_forward_3_q <= operand_valid_q && operand_row_q == in_row_q;
    read_forward_4_q <= result_valid_q && result_row_q == in_row_q;
  end

  // Fetch the row. A write that the table does not show yet wins over the
  // read. Distance 4 is written at the read's own edge, where the macro
  // returns old data.
  logic [FROW_W-1:0] fetch_state;

  always_comb begin
    if (read_forward_3_q)
      fetch_state = result_state_q;
    else if (read_forward_4_q)
      fetch_state = retire_state_q;
    else
      fetch_state = macro_data[read_row_q[ROW_W-1:MACRO_ROW_W]];
  end

  always_ff @(posedge fetch_clk) begin
    fetch_row_q <= read_row_q;
    fetch_rtt_q <= read_rtt_q;
    fetch_fold_q <= read_fold_q;
    fetch_direction_q <= read_direction_q;
    fetch_tag_only_q <= read_tag_only_q;
    fetch_forward_1_q <= fetch_valid_q && fetch_row_q == read_row_q;
    fetch_forward_2_q <= operand_valid_q && operand_row_q == read_row_q;
    fetch_state_q <= fetch_state;
  end

  // Forward distance 2, sum the error and test for a duplicate on the table side
  logic [FROW_W-1:0]  table_state;
  logic [TAG_W-1:0]   table_tag;
  logic [SRTT_W-1:0]  fetch_srtt;
  logic [SRTT_W-1:0]  result_srtt;
  logic [SRTT_W-1:0]  fetch_r;
  logic [SRTT_W-1:0]  read_r;
  logic [ERROR_W-1:0] fetch_error;
  logic [ERROR_W-1:0] fetch_error_neg;
  logic [ERROR_W-1:0] result_error;
  logic [ERROR_W-1:0] result_error_neg;
  logic [ERROR_W-1:0] table_error;
  logic [ERROR_W-1:0] table_error_neg;
  logic               table_duplicate;

  assign table_state = fetch_forward_2_q ? result_state_q : fetch_state_q;
  assign fetch_srtt = fetch_state_q[FROW_SRTT_LO +: SRTT_W];
  assign result_srtt = result_state_q[FROW_SRTT_LO +: SRTT_W];
  assign fetch_r = fetch_rtt_q[TIME_W-1:3];
  assign read_r = read_rtt_q[TIME_W-1:3];
  assign fetch_error = {1'b0, fetch_srtt} - {1'b0, fetch_r};
  assign fetch_error_neg = {1'b0, fetch_r} - {1'b0, fetch_srtt};
  assign result_error = {1'b0, result_srtt} - {1'b0, fetch_r};
  assign result_error_neg = {1'b0, fetch_r} - {1'b0, result_srtt};
  assign table_error = fetch_forward_2_q ? result_error : fetch_error;
  assign table_error_neg = fetch_forward_2_q ? result_error_neg : fetch_error_neg;
  assign table_tag = fetch_direction_q ? table_state[FROW_TAG1_LO +: TAG_W] : table_state[FROW_TAG0_LO +: TAG_W];
  assign table_duplicate = table_state[FROW_VALID] && table_tag == fetch_fold_q;

  // Update the row of the operand stage
  item_t    operand_item;
  outcome_t outcome;

  assign operand_item.r = operand_rtt_q[TIME_W-1:3];
  assign operand_item.fold = operand_fold_q;
  assign operand_item.direction = operand_direction_q;
  assign operand_item.tag_only = operand_tag_only_q;
  assign operand_item.r_next = operand_r_next_q;
  assign operand_item.diff_next = operand_diff_next_q;
  assign operand_item.diff_next_neg = operand_diff_next_neg_q;
  assign operand_item.gain_next = operand_gain_next_q;
  assign operand_item.gain_next_neg = operand_gain_next_neg_q;
  assign operand_item.fold_next = fetch_fold_q;
  assign operand_item.direction_next = fetch_direction_q;

  assign outcome = update_state(operand_state_q, operand_error_q, operand_error_neg_q, operand_duplicate_q, operand_item);

  // Load the next item's operands. The operand registers close the loop: an
  // item right behind one of its row takes the update made in this cycle, and
  // the select, registered a stage early, is the last gate before them.
  always_ff @(posedge operand_clk) begin
    operand_row_q <= fetch_row_q;
    operand_rtt_q <= fetch_rtt_q;
    operand_fold_q <= fetch_fold_q;
    operand_direction_q <= fetch_direction_q;
    operand_tag_only_q <= fetch_tag_only_q;
    operand_state_q <= fetch_forward_1_q ? outcome.state : table_state;
    operand_error_q <= fetch_forward_1_q ? outcome.error : table_error;
    operand_error_neg_q <= fetch_forward_1_q ? outcome.error_neg : table_error_neg;
    operand_duplicate_q <= fetch_forward_1_q ? outcome.next_duplicate : table_duplicate;
    operand_r_next_q <= read_r;
    operand_diff_next_q <= {1'b0, fetch_r} - {1'b0, read_r};
    operand_diff_next_neg_q <= {1'b0, read_r} - {1'b0, fetch_r};
    operand_gain_next_q <= {1'b0, fetch_r >> 3} - {1'b0, read_r};
    operand_gain_next_neg_q <= {1'b0, read_r} - {1'b0, fetch_r >> 3};
  end

  // Keep a copy of the result for the write, the export and distance 2
  always_ff @(posedge result_clk) begin
    result_state_q <= outcome.state;
    result_row_q <= operand_row_q;
    result_rtt_q <= operand_rtt_q;
    result_direction_q <= operand_direction_q;
    result_first_q <= outcome.first;
    result_duplicate_q <= outcome.duplicate;
    result_tag_update_q <= outcome.tag_update;
    result_sample_q <= outcome.sample;
  end

  // Keep the row written at this edge for one more cycle
  always_ff @(posedge retire_clk) begin
    retire_state_q <= result_state_q;
  end

  // Pack the export sample
  logic [SRTT_W-1:0]   export_srtt;
  logic [RTTVAR_W-1:0] export_rttvar;

  assign export_srtt = result_state_q[FROW_SRTT_LO +: SRTT_W];
  assign export_rttvar = result_state_q[FROW_RTTVAR_LO +: RTTVAR_W];

  always_comb begin
    export_sample = '0;
    export_sample[XSAMPLE_FLOW_LO +: FLOW_W] = {2'(BANK), result_row_q};
    export_sample[XSAMPLE_RTT_LO +: TIME_W] = result_rtt_q;
    export_sample[XSAMPLE_SRTT_LO +: TIME_W] = {export_srtt, 3'b000};
    export_sample[XSAMPLE_RTTVAR_LO +: TIME_W] = {1'b0, export_rttvar, 3'b000};
    export_sample[XSAMPLE_FLAGS_LO] = result_first_q;
    export_sample[XSAMPLE_FLAGS_LO + 1] = result_direction_q;
  end

  assign export_valid = result_valid_q & result_sample_q;

  // Flag the counter events
  assign event_sample = result_valid_q & result_sample_q;
  assign event_duplicate = result_valid_q & result_duplicate_q;
  assign event_tag_update = result_valid_q & result_tag_update_q;

endmodule
