Scan chains stitched by placement
=================================

Each level now has eight scan chains of its own, stitched by location during placement.
The partition stitches right after its first global placement.
The top stitches after its station placement, because that step moves 7,024 of the top's 9,998 flops and reads what each flop drives.
Chains stitched on the first placement of the top had 36 mm of flop-to-flop distance there, and 134 mm once the stations stood.

The scan pins of each level sit together on one edge, so the flops are cut into eight sectors of equal count around them.
Each chain walks out through one half of its sector and back through the other, one clock branch after another, from each flop to the nearest one left.
The flops nearest the pins start and end the chains, because the scan ports are timed in functional mode as well.
A register whose D comes straight from an input port, through buffers at most, may be a synchronizer's first stage and never ends a chain.
At the top that rule covers ``u_reset_tree.u_sync.stage_1_q`` and the parser's pin registers.
A DLLx1 lockup latch, clocked by the launching flop's clock, joins each change of clock branch.
The chain order goes to ``build/LEVEL/3_scan_chains.txt``.

.. list-table::
   :header-rows: 1

   * - Level
     - Chain lengths (flops)
     - Lockup latches
     - Flop-to-flop distance
     - Chain ends from the pins
     - scan_en tree
   * - ``rtt_partition``
     - 2,594 (seven), 2,595 (one)
     - 388
     - 41.7 mm
     - 12 to 16 um
     - 20,909 pins, 15 levels, at most 49 loads a net
   * - ``rtt_top``
     - 1,249 (two), 1,250 (six)
     - 149
     - 25.7 mm
     - 21 to 31 um
     - 10,066 pins, 56 levels, at most 34 loads a net

The later ``repair_design -case_ports`` buffers ``scan_en`` without any further setting.
In shift mode the last enable pin is reached 1.6 ns after the partition's port and 3.3 ns after the top's, and setup holds with 4.05 and 2.64 ns to spare at 100 MHz.

Checks
------

``make check-floorplan`` traces every chain from ``scan_out`` back to ``scan_in`` in ``3_place.def`` and passed at both levels.
``tests/scan/run.sh`` shifts a random pattern through every chain of the placed netlist, reads each flop once the chains are loaded, and compares ``scan_out`` a chain length later.
The partition's 8 chains passed in 5 s, and the top's 8 chains with the partitions' 32 passed in 11 s.
``make equiv`` proved both placed netlists equivalent, the partition in 22 s and the top in 9 s.
It first stopped on the partition with no answer after 331 s, because a lockup latch had no partner in the RTL, so the equivalence copy now bypasses the latches.

``tests/cases/scan/swap_scan_inputs.tcl`` swaps the scan inputs of the 100th and 200th flops of chain 0.
On the partition's netlist the simulation failed:

.. code-block:: text

   FAIL: chain 0, 2594 flops: 1290 flops hold the wrong bit (first at position 99, u_lane.g_line[8].u_mix_line.out_b[10]$_DFF_P_), 1284 wrong bits at scan_out[0] (first in cycle 2595)
   7 passed, 1 failed

On the partition's DEF, checked with ``BUILD`` pointing at the changed copy, the floorplan check failed:

.. code-block:: text

   FAIL: chains balanced within one flop (2494, 2594, 2594, 2594, 2594, 2594, 2594, 2595)
   FAIL: every one of 20753 scan flops on a chain (20653 chained) ...
   FAIL: a lockup latch at each change of clock branch (387 of 388 latches used) ...
   rtt_partition 3_place: 3 check(s) failed

Timing
------

.. list-table:: Placed timing at SS, functional mode, four threads
   :header-rows: 1

   * - Level
     - Chains
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Area (um2)
   * - ``rtt_partition``
     - none
     - +50.8
     - 0
     - -7.2
     - 25,618
   * - ``rtt_partition``
     - stitched
     - +11.5
     - 0
     - -7.8
     - 25,680
   * - ``rtt_top``
     - none
     - -15.6
     - -158
     - -6.7
     - 193,679
   * - ``rtt_top``
     - stitched
     - -827.6
     - -42,407
     - -6.7
     - 193,558

The partition's worst paths now end at ``scan_out``, whose budget of 533 ps leaves 114 ps inside the partition:

.. code-block:: text

   u_lane.out_record[181]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)     63.11
   scan_out_buffer_5/Y (BUFx6f_ASAP7_75t_L)                   97.16
   scan_out[5] (out)                                         101.27
   slack (MET)                                                12.40

Its worst path between registers has 24.8 ps of slack, against 50.8 ps without chains.

At the top the worst paths run between the top's scan pins and the scan pins of ``u_partition_2`` and ``u_partition_3``.
The partition's floorplan puts its scan pins at the south end of its east edge, away from the pin corner, and the mirrored copies in the north half carry them to the north edge of the cluster, about 700 um of wire from the top's pins.
Before stitching those pins reached no flop, so the partition's timing views had no arcs on them.
``scan_in[34]`` now arrives at ``u_partition_3/scan_in[2]`` at 1,448 ps against a required 621 ps.
The setup check of a scan flop's SI pin has no condition in the library, so it is timed with ``scan_en`` held low, and the check from a lockup latch gets half a cycle.
The top's worst path between registers fell to -147.9 ps, and its worst latch-to-SI path to -135.5 ps.

The following runs were made on copies of the repository and left uncommitted, to find what the top needs:

.. list-table::
   :header-rows: 1

   * - Change against the stitched flow
     - Partition WNS (ps)
     - Top WNS (ps)
     - Top TNS (ps)
     - Top's worst path
   * - partition scan pins at the pin corner (earlier stitch, latches beside the launching flop)
     - +11.4
     - -588.2
     - -37,420
     - ``u_partition_3/scan_out[4]`` to ``scan_out[36]``, 800 ps through 30 buffers
   * - functional false paths from ``scan_in*`` and to ``scan_out*`` (same earlier stitch)
     - +42.0
     - -101.4
     - -200
     - lockup latch to a station's SI pin
   * - these false paths and a false path to every SI pin
     - +46.9
     - -87.8
     - -7,518
     - ``u_parser.accepted_q`` to ``records_q``
   * - the same, with the chains stitched after the timing-driven placement
     - +27.1
     - -68.9
     - -3,046
     - ``u_parser.dropped_q`` to ``clear_drops_q``

Moving the pins alone does not close the top, because the wire from the cluster centre to the scan pins takes about 800 ps as repair buffers it.
The top needs its functional-mode constraints to leave the scan paths out, which is a change to the constraints that this run does not make.
Even then the top stays 50 to 70 ps below its unstitched placement.

Not run or not checked
----------------------

The global route, the clock tree and hold repair were not run with the chains, so hold on the scan paths rests on the ideal-clock figures above.
Sign-off was not run.
The lockup latches and the port-fed rule were judged at placement only, and the ``crossings`` check of sign-off, which judges a chain end on a synchronizer's first stage, was not run.
