# Give the output csr_ack a combinational arc from the input csr_req
/^    pin("csr_ack") {/a\
      timing() {\
        related_pin : "csr_req";\
        timing_sense : positive_unate;\
        timing_type : combinational;\
        cell_rise(scalar) { values("20"); }\
        cell_fall(scalar) { values("20"); }\
        rise_transition(scalar) { values("10"); }\
        fall_transition(scalar) { values("10"); }\
      }
