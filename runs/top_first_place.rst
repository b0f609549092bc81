First top placement
===================

The top was placed for the first time at commit ``ae54117``.
The outline followed from the partition's abstract: a 2 x 2 cluster with 12 um channels over a 20 um south band, and a 190 um east strip with the 32 flow-table macros in four banks.
The placer alone placed every cell, with a wire-length pass, a timing-driven pass, limit repair and one pass of setup repair.

Placed setup at SS missed by 96 ps, led by the register read path (``u_regs``), where the select logic ran into the long wires to the register port pins.
The TNS, the area and the path list of this run were not kept.

The next run (:doc:`top_two_pass_repair`) repaired setup twice on the same placement.
