// Round-robin arbiter
module rtt_arbiter #(
  parameter int REQUESTERS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  enable,
  input  logic [REQUESTERS-1:0] request,
  output logic [REQUESTERS-1:0] grant
);

  localparam int POINTER_W = $clog2(REQUESTERS);

  logic [POINTER_W-1:0] pointer;
  logic [POINTER_W-1:0] candidate;
  logic [POINTER_W-1:0] granted;

  // Grant the first request at or after the pointer. The requester count is
  // a power of two, so the candidate index wraps by itself.
  always_comb begin
    grant = '0;
    granted = pointer;
    for (int step = REQUESTERS - 1; step >= 0; step--) begin
      candidate = pointer + POINTER_W'(step);
      if (enable && request[candidate]) begin
        grant = '0;
        grant[candidate] = 1'b1;
        granted = candidate;
      end
    end
  end

  // move the pointer past the granted requester
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (grant != '0) begin
      pointer <= granted + 1'b1;
    end
  end

endmodule
