Timing-driven placement from scratch
====================================

The top was placed with a timing-driven global placement from scratch, in place of a wire-length placement followed by an incremental timing-driven one.
Its report was kept.

.. code-block:: text

   after timing-driven placement   worst slack max -802.80   tns max -120996.92
   after repair                    worst slack max -312.89   tns max  -11346.25
   u_regs.pending_q[2] -> u_regs.rdata_q[17]   -312.89

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Area (um2)
   * - wire length, then incremental timing-driven
     - -194
     - -4,483
     - 163,936
   * - timing-driven from scratch
     - -313
     - -11,346
     - 163,982

The register read path stayed the worst, 118 ps worse than with the two-step placement.
Hold was -7.2 ps before the clock tree.
The try was dropped, and the flow keeps the wire-length placement, whose result the scan chains are to be stitched from, followed by the incremental timing-driven one.
