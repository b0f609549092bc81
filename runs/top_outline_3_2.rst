Outline 3:2 and the global-route check
======================================

The east strip was widened from 190 to 230 um (commit ``75eb264``), which makes the die 627.5 x 418.0 um (1.50) in place of 587.5 x 418.0 um (1.41).
The floorplan check now asks for 1.45 to 1.55; it failed the old outline (``FAIL: die 587.5 x 418.0 um, about 3:2 (1.41)``) and passes the new one.
The partition's views were then written without the driving cell (``20260cc``), which leaves them unchanged at placement because the clock is ideal there.

This is the current state of the flow, run with ``make place``, ``make check-floorplan``, ``make equiv`` and ``make route-estimate`` at four threads.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed WNS (ps)
     - Placed TNS (ps)
     - Global-route WNS (ps)
     - Global-route TNS (ps)
     - Over capacity
   * - ``rtt_partition``
     - +33.0
     - 0
     - +28.7
     - 0
     - none reported
   * - ``rtt_top``, 190 um strip (``96e1a49``)
     - +17.4
     - 0
     - -240
     - -19,453
     - 7% of the die
   * - ``rtt_top``, 230 um strip
     - +15.2
     - 0
     - -299
     - -25,586
     - 7% of the die, up to 353%

The placed worst paths of the top stay inside the estimator loop.
On global routes the top misses because of the cluster centre, where the global router found 7% of the die asking for more tracks than detailed routing can fill, up to 353% near (208.6, 210.9) um.

Every lane's crossbar wires meet the partitions' pin corners there, together with the shard output and register bus pins of all four partitions and the parser wires of lanes 2 and 3.
On the routes the capacitance of the buses also comes out two to four times that of the placement estimate, so the buffers that repair chose at placement are too weak for them.
The global-route figure is recorded, not gated: the gate figure is the placed one.
The congestion at the centre is the next problem for the bus plan and for routing, and it was not solved here.

Hold (-6.7 ps at placement, -6.8 ps on routes, at the parser's input registers) waits for the clock tree.
No detailed route was run, so there is no DRC count.
