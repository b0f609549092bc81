Partition to GDS and its first whole sign-off
=============================================

The partition was taken through the clock tree, routing, fill and GDS for the first time, and the whole sign-off command was run on it before the scan chains were stitched.

Clock tree
----------

The tree is built from ``clk`` without the SRAM clock pins, and each SRAM then hangs on a buffer of its own, driven from the input of the nearest leaf buffer of the register tree.
Three ways were tried on the same placement.

.. list-table::
   :header-rows: 1

   * - SRAM clock pins
     - SRAM clock against the leaves
     - Slew at the SRAM clock pin
   * - left on the tree
     - not measured
     - 286 ps (the tree builder's warning on four nets)
   * - own buffer halfway between the leaf and the pin
     - about 100 ps late
     - 230 ps, over about 110 um of wire into a 25 fF pin
   * - own buffer beside the pin, lower macros turned over
     - 20 to 40 ps late
     - 36 ps

The clock pin of ``fakeram_256x64`` lies at the top of its pin edge, and no rows stand in the pin channels, so the lower macro of each column is now turned over (MX or R180) and every clock pin lies next to a row at a column end.
A gap of one M4 track between the two macros of a column then gave 22 router violations between their edge shapes, because the turned macro moves by half a track onto the tracks; the gap is now six tracks (0.288 um) and the router reports none there.

Routing and sign-off
--------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - placed, ideal clock
     - +34.0
     - -7.2
     -
   * - clock tree and repair
     - +12.0
     - +6.4
     - latency 365 to 381 ps, skew 16.6 ps; 5,851 hold buffers
   * - global routes, repaired
     - +24.2
     - +12.6
     - 1,737 more hold buffers
   * - extracted, SS and FF
     - +7.2
     - +11.8
     - one router violation, a V4 cut spacing

The run then gave these lines, at the commit that adds this record with its working tree (the routed layout of ``7f661a5`` with the power-free macro views and feed points of ``531fc22``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 437 s
   PASS  lvs          7 of 7 items passed, 482 s
   PASS  drc          3 of 3 items passed, 1140 s
   PASS  ir           2 of 2 items passed, 1708 s
   FAIL  structure    3 of 6 items passed, 50 s
   FAIL  electrical   6 of 13 items passed, 422 s
   FAIL  gatesim      0 of 18 items passed, 953 s
   FAIL  routing      5 of 6 items passed, 1282 s
   FAIL  constrained  17 of 19 items passed, 2181 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL rtt_partition (not signed off): 22 passed; failed: gatesim, structure, routing, electrical, constrained, record

Figures of that run: setup +14.6 ps and hold +8.4 ps over both modes and all three corners, clock skew 34 ps, port skew 24 ps, 82.7 mW, IR drop 0.43% of the supply against the level's 1.5%, 70,051 placed cells at 61.6% utilization.

Each failure and what followed:

* ``structure`` and ``constrained``: the scan inputs were still open (20,753 of them) and the scan outputs tied low, and 23 inputs are unread. The chains are now stitched after the first placement, and the unread inputs (unused TCP flags, the high timestamp bits, the high register write bits) are listed under ``[[allow]]`` with their reasons.
* ``electrical``: the scan enable reached some flops with 460 ps of slew, because only placement repaired the nets that case analysis holds, and three inputs met logic with no buffer. Every repair now includes those nets, and placement buffers every port.
* ``gatesim``: the bench flagged ``reg_ack`` before the first reset had taken effect, which the gate-level runs' random power-up state shows and the RTL runs did not. The bench now checks the outputs from the seventh edge of the first reset, as the specification now says.
* ``routing``: the one V4 cut spacing violation. The run after the changes above routed with none.
* ``record``: no figures were recorded yet; later runs use ``--record``.

Run with the chains stitched
----------------------------

After those changes (the layout of commit ``3e4279a``, with the ``[[allow]]`` entries of ``d720a65``), the partition was routed again and the whole run passed:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 58 s
   PASS  electrical   13 of 13 items passed, 369 s
   PASS  slack        36 of 36 items passed, 386 s
   PASS  lvs          7 of 7 items passed, 511 s
   PASS  gatesim      18 of 18 items passed, 940 s
   PASS  routing      6 of 6 items passed, 1246 s
   PASS  drc          3 of 3 items passed, 1298 s
   PASS  ir           2 of 2 items passed, 1863 s
   PASS  constrained  19 of 19 items passed, 2596 s
   PASS  clocks       10 of 10 items passed, 2596 s
   SIGNOFF PASS rtt_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Setup is +22.8 ps and hold +6.7 ps over both modes and all three corners, the clock reaches the registers after 319 ps at SS with 55 ps of skew and 39 ps at the port registers, the partition draws 82.9 mW in the workload and drops 0.50% (3.5 mV) on each rail, and 70,872 cells stand at 61.8% utilization.
The router left no violation. On the extracted wires the ECO stage added 64 hold buffers (for its own 2 ps margin) and resized 10 cells, routed the 146 nets they touched again, and left no violation either.
