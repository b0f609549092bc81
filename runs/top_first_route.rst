Top to GDS, first pass
======================

The top was taken through its clock tree, global and detailed routing, fill and GDS for the first time, with the routed partition's views, the stitched scan chains and the sample pins moved under the estimator banks.

Clock tree
----------

A first try used the partition's views from its placement, with an ideal clock inside.
Its clock pin then carried the load of all 20,753 register clock pins, so the tree builder drove it with 2.5 ns of slew through 56 levels, and hold repair added about 34,000 buffers.
With the views of the routed partition, whose clock pin feeds one root buffer, the tree has 17 levels and the top's registers are clocked about as late as the partitions' own (about 480 to 580 ps at SS), as the views' insertion delay asks.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Note
   * - placed
     - +20.6
     - 0
     - +20.2 (ideal clock)
     - scan stitched, setup off the scan paths in ``func``
   * - clock tree and repair
     - -167.2
     - -18,630
     - +0.1
     - 10,184 hold buffers in ``func``, 292 more in ``shift``
   * - global routes, before repair
     - -323.9
     - -53,479
     - -70.3
     -
   * - global routes, repaired
     - -164.9
     - -23,527
     - +4.2
     - 11,384 more hold buffers; about 60 gcell edges short of tracks, up to 154% near the centre

After the tree, the worst paths ran from the sample pin registers to the clock gate of the sample outputs, whose enable came at once from the pin register and from a bank about 300 um away (-266 ps).
Moving the sample pins to the east end of the south edge, under the banks, removed those paths from the top of the list, and the worst is now inside the register block (``u_regs.addr_q`` to ``u_regs.top_data_q``, -167 ps), whose flops stand far apart with 82 ps of clock skew between them.

Repair of limits on the top's global routes (``repair_design``) did not finish in 25 minutes on one core, where setup repair on the same routes takes 23 s, so the top leaves limits to the clock tree stage's repair.

Detailed route
--------------

The first try at detailed routing still had about 5,000 violations after 26 minutes and six rounds, falling by a few percent a round, and was stopped.
The top now routes for at most 40 minutes (``ROUTE_TIME_LIMIT``).

The second try stopped on its own after 25 minutes and five rounds, because the count fell too slowly to reach zero (4,935 to 4,908 in 16 passes), and left 7,027 violations: 2,098 metal spacing, 1,794 end-of-line keep-out, 1,400 end-of-line spacing, 878 shorts, 485 corner spacing and 328 cut spacing, two thirds of them on M4.
About 3,000 lie in the first pin channel of each estimator bank (x 640 to 660 um), between the facing columns of flow-table macros, whose 150 pins on a 33.6 um edge sit about 0.23 um apart on M4.
About 2,900 lie where the horizontal channel leaves the cluster centre (x 240 to 300 um), among the shard input pins and the crossbar's east stations.

The extraction refused the layout's 1,281 shorted nets, so a level that keeps its routes without an ECO now extracts through a tool hook that keeps the result.
On those wires, with the partitions timed through their views, the top misses setup by 172.5 ps (TNS -22,925 ps) and meets hold by 5.6 ps.

.. code-block:: text

   Design area 197815 um^2 64% utilization.
   worst slack max -172.50
   worst slack min 5.61
   tns max -22925.14

The same flow at the committed constraints
------------------------------------------

The layout above was built while the functional scan exception still started from the top's scan inputs.
With the exception ending at the partitions' scan pins instead (``6cd3f03`` and ``fcd3267``, which time the same paths), the same flow places and routes differently, and a clean clone gives these figures, the same in the project checks' dry run and in a second build:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - placed
     - -26.6
     - -422
     - +14.0 (ideal clock)
   * - clock tree and repair
     - -290.6
     - -38,091
     - +0.3
   * - global routes, repaired
     - -196.7
     - -26,377
     - +7.8
   * - extracted (top only)
     - -235.9
     - -20,638
     - +10.8

Its detailed route stopped after five rounds with 8,224 violations, and the router named the wires over ``u_partition_1`` as the main cause, where it asks for fewer wires over blocks.
The sign-off run below is on the first layout.

Sign-off
--------

The whole run (``signoff run signoff/rtt_top.toml --record``) on the first layout, with the constraints of ``fcd3267``, gave these lines:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 128 s
   PASS  gatesim      18 of 18 items passed, 286 s
   PASS  crossings    6 of 6 items passed, 2527 s
   FAIL  lvs          6 of 7 items passed, 3969 s
           fail shorts: 426 shorts: clknet_11_0__f_clk to net36610 to net5155 to net6228, ...
   FAIL  drc          3 of 10 items passed, 4244 s
           fail rule/M4.S.2: 434 of 'Min. horizontal spacing between M4 : 40nm' at (215.42, 245.96) in rtt_top, ...
   PASS  power        3 of 3 items passed, 4371 s
   FAIL  electrical   3 of 13 items passed, 5367 s
           fail slew/func/SS: 221 pins over; worst u_estimator.g_bank[0].u_bank.in_ack_q[19]$_DFF_P_/SE 0.983 ns (at most 0.32), ...
   FAIL  slack        30 of 36 items passed, 5375 s
           fail setup/func/SS: -0.176 ns (at least 0), u_parser.g_lane[2].u_station_2.valid_q$_DFF_P_/QN to u_parser.g_lane[2].u_station_3.u_data_gate.u_icg/ENA; 308 of 16514 endpoints miss, by 12.81 ns in all
           fail output_setup/func/SS: -0.018247 ns (at least 0), g_output[0].sample_data_q[67]$_DFF_P_/QN to sample_data[67]; 316 of 421 endpoints miss, by 2.156 ns in all
           fail hold/func/FF: -0.01337 ns (at least 0), reg_addr[2] to u_regs.addr_q[2]$_DFFE_PP_/D; 61 of 26665 endpoints miss, by 0.2457 ns in all
   PASS  grid         7 of 7 items passed, 5785 s
   FAIL  ir           0 of 2 items passed, 7055 s
           fail drop/VDD: 8.0236 % (at most 1.5), 56.2 mV at u_partition_0 (105.276, 127.908)
           fail drop/VSS: 7.6799 % (at most 1.5), 53.8 mV at u_partition_1 (330.252, 127.908)

The shorts, spacing errors and part of the slew misses follow from the unfinished route; the setup and hold misses are the register block, the clock gates of the stations and the register port inputs.
The IR run loads each partition with its own run's power (82.9 mW each), and the drop peaks in the middle of each partition, which the top feeds only through its M6 and M7 straps and the partition's M5 straps: the top's grid over the partitions needs wider or denser straps, or more feed from M8 and M9 there.
The checks of the constraints then passed:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 8026 s
   PASS  clocks       10 of 10 items passed, 8026 s
   PASS  constrained  19 of 19 items passed, 8026 s
   PASS  sdc          20 of 20 items passed, 8033 s

The routing check, which traces the wires tile by tile and had finished nine tiles after two hours and a quarter, and after it the levels and record checks, had not ended when this record was written, so the run has no verdict here and its figures are not in ``runs/signoff.csv``; ``signoff/pending`` lists every failure seen.


What is open
------------

* The global route after the clock tree leaves about 60 gcell edges short of tracks near the cluster centre, where the horizontal channel's pin rows meet the crossbar stations, and the detailed route does not close there in its time.
* About 21,800 hold buffers stand in the channels, most of them on paths between stations and partition pins and on scan paths, where the clock arrives with tens of picoseconds of skew.
* The register block misses setup by 165 ps on global routes: its registers and read multiplexer spread across the die.
* The crossing between the partitions' trees and the top's is timed only through the partitions' views; flat timing is in :doc:`flat_timing`.
