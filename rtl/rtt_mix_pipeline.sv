// Mix pipeline
module rtt_mix_pipeline
  import rtt_pkg::*;
#(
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
  output logic [SIDE_W-1:0] out_side
);

  logic [MIX_LINES:0]             line_valid;
  logic [MIX_LINES:0][31:0]       line_a;
  logic [MIX_LINES:0][31:0]       line_b;
  logic [MIX_LINES:0][31:0]       line_c;
  // The difference out of the last line has no reader.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [MIX_LINES:0][31:0]       line_difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [MIX_LINES:0][SIDE_W-1:0] line_side;

  assign line_valid[0] = in_valid;
  assign line_a[0] = in_a;
  assign line_b[0] = in_b;
  assign line_c[0] = in_c;
  assign line_difference[0] = in_difference;
  assign line_side[0] = in_side;

  // one line per cycle
  for (genvar line = 0; line < MIX_LINES; line++) begin : g_line
    rtt_mix_line #(
      .TARGET (line % 3),
      .SHIFT  (MIX_SHIFT[line]),
      .LEFT   (MIX_LEFT[line]),
      .SIDE_W (SIDE_W)
    ) u_mix_line (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .in_valid       (line_valid[line]),
      .in_a           (line_a[line]),
      .in_b           (line_b[line]),
      .in_c           (line_c[line]),
      .in_difference  (line_difference[line]),
      .in_side        (line_side[line]),
      .out_valid      (line_valid[line+1]),
      .out_a          (line_a[line+1]),
      .out_b          (line_b[line+1]),
      .out_c          (line_c[line+1]),
      .out_difference (line_difference[line+1]),
      .out_side       (line_side[line+1])
    );
  end

  assign out_valid = line_valid[MIX_LINES];
  assign out_a = line_a[MIX_LINES];
  assign out_b = line_b[MIX_LINES];
  assign out_c = line_c[MIX_LINES];
  assign out_side = line_side[MIX_LINES];

endmodule
