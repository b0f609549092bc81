// Scan shift testbench
`timescale 1ns/1ps

module scan_tb;

  // Chain table and the task that reads every flop, written from the chain files
  `include "scan_chains.svh"

  logic                  clk = 1'b0;
  logic                  scan_en = 1'b1;
  logic [`SCAN_BITS-1:0] scan_in = '0;
  wire  [`SCAN_BITS-1:0] scan_out;

  // Leave every other input open; with scan_en high no flop loads from them
  `DUT dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift at 100 MHz
  always #5 clk = ~clk;

  localparam int CYCLES = 2 * MAX_LENGTH + 2;

  bit   pattern [CHAINS][CYCLES];
  logic observed [CHAINS][MAX_LENGTH];
  string names [CHAINS][MAX_LENGTH];
  int   state_errors [CHAINS];
  int   shift_errors [CHAINS];
  int   first_state_error [CHAINS];
  int   first_shift_error [CHAINS];

  function automatic void observe(int chain, int position, logic value, string name);
    observed[chain][position] = value;
    names[chain][position] = name;
  endfunction

  // A flop holds its scan input as the complement of its QN, so each flop inverts the chain. After
  // `cycles` edges, the flop at `position` holds bit cycles-1-position, inverted once for every
  // flop before it.
  function automatic logic expected_qn(int chain, int position, int cycles);
    return ~(pattern[chain][cycles - 1 - position] ^ position[0]);
  endfunction

  initial begin
    int passed;
    int failed;

    // Draw one pattern a chain
    foreach (pattern[chain, cycle]) begin
      pattern[chain][cycle] = $urandom_range(1);
    end
    foreach (state_errors[chain]) begin
      state_errors[chain] = 0;
      shift_errors[chain] = 0;
      first_state_error[chain] = -1;
      first_shift_error[chain] = -1;
    end
    $display("shifting %0d chains of up to %0d flops for %0d cycles", CHAINS, MAX_LENGTH, CYCLES);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // Compare each scan_out with the bit that went in a chain length ago
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          if (scan_out[OUT_BIT[chain]] !== (pattern[chain][cycle - LENGTH[chain]] ^ LENGTH[chain][0])) begin
            if (shift_errors[chain] == 0) begin
              first_shift_error[chain] = cycle;
            end
            shift_errors[chain]++;
          end
        end
      end

      // Read every flop once the longest chain is loaded
      if (cycle == MAX_LENGTH) begin
        $display("loaded after %0d cycles, reading every flop", cycle);
        read_chains();
        for (int chain = 0; chain < CHAINS; chain++) begin
          for (int position = 0; position < LENGTH[chain]; position++) begin
            if (observed[chain][position] !== expected_qn(chain, position, cycle)) begin
              if (state_errors[chain] == 0) begin
                first_state_error[chain] = position;
              end
              state_errors[chain]++;
            end
          end
        end
        $display("shifting out");
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[IN_BIT[chain]] = pattern[chain][cycle];
      end
      @(posedge clk);
      #1;
      if (cycle % 1000 == 999) begin
        $display("cycle %0d", cycle + 1);
      end
    end

    // Report each chain
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (state_errors[chain] == 0 && shift_errors[chain] == 0) begin
        passed++;
        $display("pass: %s, %0d flops from scan_in[%0d] to scan_out[%0d]", LABEL[chain], LENGTH[chain], IN_BIT[chain], OUT_BIT[chain]);
      end else begin
        failed++;
        $display("FAIL: %s, %0d flops: %0d flops hold the wrong bit (first at position %0d, %s), %0d wrong bits at scan_out[%0d] (first in cycle %0d)",
                 LABEL[chain], LENGTH[chain], state_errors[chain], first_state_error[chain],
                 first_state_error[chain] < 0 ? "none" : names[chain][first_state_error[chain]],
                 shift_errors[chain], OUT_BIT[chain], first_shift_error[chain]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
