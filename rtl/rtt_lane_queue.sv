// Lane queue
module rtt_lane_queue
  import rtt_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              push_valid,
  input  logic [LREC_W-1:0] push_record,
  input  logic              push_step,
  input  logic              push_lagging,
  input  logic              grant,
  input  logic              clear_steps,
  output logic              head_valid,
  output logic              head_probe,
  output logic [LREC_W-1:0] head_record,
  output logic              head_step,
  output logic              head_lagging,
  output logic              drop
);

  localparam int POINTER_W = $clog2(QUEUE_DEPTH);

  logic [QUEUE_DEPTH-1:0][LREC_W:0]   storage;
  logic [POINTER_W-1:0]               write_pointer;
  logic [POINTER_W-1:0]               read_pointer;
  logic [POINTER_W-1:0]               next_pointer;
  logic [POINTER_W:0]                 count;
  logic                               probe_done;
  logic                               full;
  logic                               pop;
  logic                               accept;

  // The head is kept in a register of its own beside the storage, so the
  // issue multiplexer in the shard starts from flip-flops.
  assign head_valid = count != '0;
  assign head_probe = head_record[LREC_PROBE_REQ] & ~probe_done;

  // A record with both requests stays for a second grant, which issues its insert.
  assign pop = grant & ~(head_probe & head_record[LREC_INSERT_REQ]);

  // The place freed by this cycle's pop is open to this cycle's arrival.
  assign full = count == (POINTER_W + 1)'(QUEUE_DEPTH);
  assign accept = push_valid & (~full | pop);

  // pointers, count and drops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      next_pointer <= POINTER_W'(1);
      count <= '0;
      probe_done <= 1'b0;
      drop <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_W'(accept);
      read_pointer <= read_pointer + POINTER_W'(pop);
      next_pointer <= next_pointer + POINTER_W'(pop);
      count <= count + (POINTER_W + 1)'(accept) - (POINTER_W + 1)'(pop);
      if (grant) begin
        probe_done <= ~pop;
      end
      drop <= push_valid & ~accept;
    end
  end

  // The head register takes the arrival while the queue holds one record or
  // none, and the next entry otherwise. The choice rests on the count alone,
  // so the late grant reaches only the clock gate.
  logic head_load;
  logic head_from_push;
  logic head_gclk;

  assign head_from_push = count <= (POINTER_W + 1)'(1);
  assign head_load = pop | (accept & (count == '0));

  rtt_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_gclk)
  );

  always_ff @(posedge head_gclk) begin
    {head_lagging, head_record} <= head_from_push ? {push_lagging, push_record} : storage[next_pointer];
  end

  // Step marks, kept apart from the gated words so that the end of a table
  // flush can clear them all. The head's mark is low whenever the queue is empty.
  logic [QUEUE_DEPTH-1:0] step_marks;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_marks <= '0;
      head_step <= 1'b0;
    end else begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        if (accept && (write_pointer == POINTER_W'(entry))) begin
          step_marks[entry] <= push_step;
        end else if (clear_steps) begin
          step_marks[entry] <= 1'b0;
        end
      end
      if (head_load) begin
        head_step <= head_from_push ? (accept & push_step) : step_marks[next_pointer];
      end else if (clear_steps) begin
        head_step <= 1'b0;
      end
    end
  end

  // storage, one gated clock per entry
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic              entry_gclk;
    logic [LREC_W:0]   word;

    rtt_clock_gate u_gate (
      .clk     (clk),
      .enable  (accept && (write_pointer == POINTER_W'(entry))),
      .scan_en (scan_en),
      .gclk    (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      word <= {push_lagging, push_record};
    end

    assign storage[entry] = word;
  end

endmodule
