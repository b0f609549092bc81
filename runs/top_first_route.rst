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

Sign-off
--------

TOPSIGNOFF

What is open
------------

* The global route after the clock tree leaves about 60 gcell edges short of tracks near the cluster centre, where the horizontal channel's pin rows meet the crossbar stations, and the detailed route does not close there in its time.
* About 21,800 hold buffers stand in the channels, most of them on paths between stations and partition pins and on scan paths, where the clock arrives with tens of picoseconds of skew.
* The register block misses setup by 165 ps on global routes: its registers and read multiplexer spread across the die.
* The crossing between the partitions' trees and the top's is timed only through the partitions' views; flat timing is in :doc:`flat_timing`.
