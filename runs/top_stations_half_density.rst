Stations at half density
========================

This run placed the stations as the flow now does, on the same RTL as :doc:`top_placer_alone`.

.. list-table::
   :header-rows: 1

   * - Group
     - Place
   * - port registers of the parser, samples and register port
     - over their own pins in the south band
   * - parser stations 2, parser reset, clear timer and event registers
     - array at the foot of the vertical channel, in the band
   * - parser stations 3
     - each flop beside its lane input pin
   * - crossbar stations 1
     - each flop beside its lane output pin
   * - crossbar stations 2
     - arrays in the horizontal channel next to the centre, on the side and in the half of their partition
   * - crossbar stations 3 (west and east)
     - each flop between the shard input pins of its two partitions
   * - sample and register bus stations
     - arrays where the horizontal channel meets the strip, the last sample station level with its bank

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Failing ends
   * - placer alone
     - -212.2
     - -7,779
     - many
   * - first cut
     - -295.4
     - -22,833
     - many
   * - half density
     - +22.7
     - 0
     - 0

The worst paths are now inside the estimator loop (``operand_state_q`` to ``operand_error_neg_q``, +22.7 ps), and no port or station path is within 25 ps.
Hold was -6.7 ps before the clock tree and area 164,152 um2.

On global routes (the steps of ``make route-estimate``) the same placement gave -267 ps with 7% of the die over capacity, up to 362% at the cluster centre.
That figure was not improved by this run, and the placed figure is the one used for the gate.
