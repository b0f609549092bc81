Macro-grid cuts beside the SRAM pin columns
===========================================

The top's DRC in the release 1.0 run (``runs/release_1_0.rst``) found 8 markers of one rule inside ``u_partition_1``:

.. code-block:: text

   fail rule/M4.S.2: 8 of 'Min. horizontal spacing between M4 : 40nm' at (330.09, 32.61) in rtt_top, (330.06, 32.61) in rtt_top, (330.06, 54.88) in rtt_top and 5 more

Cause
-----

The markers were read from the top's GDS by a short KLayout script that lists every shape near them (a diagnosis only, not a check).
Each marker pair is the gap between two M4 shapes of the partition, 33 nm wide:

* the end of a routed M4 wire that reaches an SRAM's signal pin, at x 104.001 to 104.144 um in the partition (the macro's pin edge is at 104.12 um, and its pins fill the first 24 nm of it), and
* the M4 pad of a single V4 cut at x 104.177 to 104.223 um, 12 nm off the wire's track, which the partition's macro grid puts where the VDD strap at x 104.172 um crosses the end of the SRAM's M4 supply bar (the bar starts 48 nm inside the macro's edge).

The kit's SRAM views have no layout (their GDS is an empty cell), so the pad and the wire are the only shapes there.
The rule's own expression from the kit's deck, run alone on the partition's GDS, found 36 marker edges (18 pairs) on the two SRAMs at x 104.12 um, which every partition instance holds; the sign-off command reported the 8 in ``u_partition_1`` and passed the partition alone, and it runs the deck on a drawn sample of the die's windows (97 of 484 for the partition, as its note says), so that a sample can leave out those pin columns.
All 110 single V4 cuts of the grid stood at x 104.200 um, on the ends of those two SRAMs' bars; at the other pin edges no strap overlaps a bar's end far enough to take a cut.

Fix
---

``flow/rtt_partition/pdn.tcl`` removes, after the grid is built, each macro-grid V4 cut whose M4 pad comes within 40 nm (the rule's spacing) of an SRAM's pin column, measured from the macro's M4 signal pins.
The bars keep the cut arrays of the straps further in, every 5.4 um.

.. code-block:: text

   removed 108 macro grid V4 cut(s) within 40 nm of an SRAM pin column

After
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ``b306bec``
   * - single V4 cuts on SRAM bar ends
     - 110
     - 2 (beyond the pin columns)
   * - M4.S.2 edges of the rule alone in the partition's GDS
     - 36
     - 0


* The same rule expression on the new partition GDS: no markers (commit ``b306bec``, four threads).
* The partition routes with no router violations; setup +17.5 ps and hold +9.3 ps by the flow's extracted timing (``reports/6_final.rpt``), against +22.8 ps and +6.7 ps in release 1.0, since the changed grid moves the placement and the tree.
* The sign-off command's verdicts on this layout are in ``runs/README.rst`` and the README.
