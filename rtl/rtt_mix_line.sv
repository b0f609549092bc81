// Mix line
module rtt_mix_line #(
  parameter int TARGET = 0,
  parameter int SHIFT = 13,
  parameter bit LEFT = 1'b0,
  parameter int SIDE_W = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              in_valid,
  input  logic [31:0]       in_a,
  input  logic [31:0]       in_b,
  input  logic [31:0]       in_c,
  input  logic [31:0]       in_difference,
  input  logic [SIDE_W-1:0] in_side,
  output logic              out_valid,
  output logic [31:0]       out_a,
  output logic [31:0]       out_b,
  output logic [31:0]       out_c,
  output logic [31:0]       out_difference,
  output logic [SIDE_W-1:0] out_side
);

  // The line computes x = (x - y - z) ^ (z shifted), where z is the word
  // that the line before wrote. x - y arrives ready in in_difference, so the
  // line holds one adder, and y - z is formed here for the next line.
  logic [31:0] y;
  logic [31:0] z;
  logic [31:0] shifted;
  logic [31:0] result;
  logic [31:0] next_difference;
  logic        gclk;

  // pick operands: TARGET 0 updates a, 1 updates b, 2 updates c
  assign y = (TARGET == 0) ? in_b : (TARGET == 1) ? in_c : in_a;
  assign z = (TARGET == 0) ? in_c : (TARGET == 1) ? in_a : in_b;

  assign shifted = LEFT ? (z << SHIFT) : (z >> SHIFT);
  assign result = (in_difference - z) ^ shifted;
  assign next_difference = y - z;

  // register the valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // register the state and side-band only for valid work
  rtt_clock_gate u_gate (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    out_a <= (TARGET == 0) ? result : in_a;
    out_b <= (TARGET == 1) ? result : in_b;
    out_c <= (TARGET == 2) ? result : in_c;
    out_difference <= next_difference;
    out_side <= in_side;
  end

endmodule
