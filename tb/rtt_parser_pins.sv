// Parser pin layout
package rtt_parser_pins;
  import rtt_pkg::*;

  // The parser ports carry the slot fields in record order, so the ports
  // joined from src_addr up give bit i of slot s at bit LANES * i + s.
  function automatic logic [LANES*SLOT_W-1:0] interleave(input logic [SLOT_W-1:0] slots[LANES]);
    logic [LANES*SLOT_W-1:0] pins;
    for (int i = 0; i < SLOT_W; i++) begin
      for (int s = 0; s < LANES; s++) begin
        pins[LANES*i + s] = slots[s][i];
      end
    end
    return pins;
  endfunction

endpackage
