# Swap every RVT cell to its SLVT twin
s/^\(    - [^ ]* [A-Za-z0-9]*_ASAP7_75t_\)R + /\1SL + /

# Join the output csr_ack to the input csr_req by a wire
s/^\(    - csr_ack + NET \)csr_ack /\1csr_req /
s/^\(    - csr_ack \)( PIN csr_ack ) /\1/
s/^\(    - csr_req ( PIN csr_req ) \)/\1( PIN csr_ack ) /
