// Estimator, four banks and their counters
module rtt_estimator
  import rtt_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [SHARDS-1:0]                  item_valid,
  input  logic [SHARDS-1:0][SSAMPLE_W-1:0]   item_sample,
  output logic [SHARDS-1:0]                  export_valid,
  output logic [SHARDS-1:0][XSAMPLE_W-1:0]   export_sample,
  output logic [31:0]                        samples,
  output logic [31:0]                        duplicates,
  output logic [31:0]                        tag_updates
);

  logic [SHARDS-1:0] event_sample;
  logic [SHARDS-1:0] event_duplicate;
  logic [SHARDS-1:0] event_tag_update;

  // Build one bank a shard
  for (genvar k = 0; k < SHARDS; k++) begin : g_bank
    rtt_estimator_bank #(
      .BANK (k)
    ) u_bank (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .item_valid       (item_valid[k]),
      .item_sample      (item_sample[k]),
      .export_valid     (export_valid[k]),
      .export_sample    (export_sample[k]),
      .event_sample     (event_sample[k]),
      .event_duplicate  (event_duplicate[k]),
      .event_tag_update (event_tag_update[k])
    );
  end

  // Register the local reset
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= ~rst_n;
  end

  // Collect the events beside the counters
  logic [SHARDS-1:0] sample_q;
  logic [SHARDS-1:0] duplicate_q;
  logic [SHARDS-1:0] tag_update_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      sample_q <= '0;
      duplicate_q <= '0;
      tag_update_q <= '0;
    end else begin
      sample_q <= event_sample;
      duplicate_q <= event_duplicate;
      tag_update_q <= event_tag_update;
    end
  end

  // Count the events of all banks
  function automatic logic [31:0] count_events(input logic [SHARDS-1:0] events);
    logic [31:0] total;
    total = '0;
    for (int k = 0; k < SHARDS; k++)
      total = total + 32'(events[k]);
    return total;
  endfunction

  logic [31:0] samples_q;
  logic [31:0] duplicates_q;
  logic [31:0] tag_updates_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      samples_q <= '0;
      duplicates_q <= '0;
      tag_updates_q <= '0;
    end else begin
      samples_q <= samples_q + count_events(sample_q);
      duplicates_q <= duplicates_q + count_events(duplicate_q);
      tag_updates_q <= tag_updates_q + count_events(tag_update_q);
    end
  end

  assign samples = samples_q;
  assign duplicates = duplicates_q;
  assign tag_updates = tag_updates_q;

endmodule
