Clock across the levels
=======================

Flat timing of the first routed pass (:doc:`flat_timing`) showed the top's boundary registers clocked about 85 ps after the partitions' port registers at SS and 50 ps after at FF, 7,429 boundary registers more than 30 ps from their mean, a hold miss of 360 ps at FF and a setup miss of 634.6 ps at SS.
This record takes the two causes apart and gives the figures after each fix.
The layout is the top's flow at commit ``204069a`` on the partition layout of its passing sign-off, routed with the router's 40-minute limit (9,059 violations left), and timed flat from the sign-off command's extraction of both levels.

Port budgets in flat timing
---------------------------

The flat script read the top's constraints without the flag that marks the tree as built, so ``at_mean_arrival`` returned the bare clock and every port budget counted from the clock edge at the pin instead of the registers' mean arrival.
Every path from an input port then lost the whole insertion delay on hold, and every path to an output port lost it on setup.

.. code-block:: text

   0.0    0.0 v input external delay
   ...
   158.4   data arrival time
   345.7  345.7   clock network delay (propagated)
   -200.1   slack (VIOLATED)     scan_in[9] to u_partition_0/u_lane.out_record[175]$_DFF_P_/SI

The miss from ``scan_in`` into the partition chains was this offset, not a fault of the chain entries, so no retiming register or lockup latch is added there.
With the flag set (``f139eb1``) the same layouts gave setup -176.0 ps at SS, the top's own station clock-gate path, and hold -58.8 ps at FF.

Insertion delay of the partition views
--------------------------------------

The partition's timing model gave the tree's longest path as the clock pin's insertion delay (367 ps at SS), and the top's tree builder balances its registers to it.
The partition's port registers, which are the only ones that talk to the top, arrive early in the partition's tree, so the top's registers came out late by about the spread of that tree.
The abstract stage now finds the port registers (every register that a data input reaches or that drives a data output, 1,283 of them) and writes their arrival into the views' clock-tree path tables, keeping each table's slope over input slew (``33b15df``).

.. list-table:: Port-register clock arrival published in the views
   :header-rows: 1

   * - Corner
     - Earliest (ps)
     - Latest (ps)
     - Mean (ps)
     - Longest tree path before (ps)
   * - SS
     - 300.7
     - 320.6
     - 308.8
     - 366.9
   * - TT
     - 227.3
     - 244.2
     - 235.7
     - not kept
   * - FF
     - 185.6
     - 201.4
     - 194.5
     - not kept

Results
-------

.. list-table:: Flat timing, extracted parasitics of both levels
   :header-rows: 1

   * - Figure
     - First pass (``99eeb49``)
     - Budgets fixed
     - Views fixed (``204069a``)
   * - Setup WNS at SS, ``func``
     - -634.6 ps
     - -176.0 ps
     - -143.9 ps
   * - Setup TNS at SS, ``func``
     - -272.8 ns
     - -42.8 ns
     - -10.8 ns
   * - Worst setup across the boundary
     - -164.2 ps
     - -164.2 ps
     - -110.8 ps
   * - Hold WNS at FF, ``func`` and ``shift``
     - -360.0 ps
     - -58.8 ps
     - +3.2 ps
   * - Top registers' mean arrival, SS
     - 588.4 ps
     - 588.4 ps
     - 545.7 ps
   * - Partition registers' mean arrival, SS
     - 499.0 to 503.6 ps
     - the same
     - 545.7 to 546.8 ps
   * - Boundary registers beyond 30 ps of their mean, SS
     - 7,429
     - 7,429
     - 114
   * - Boundary registers beyond 30 ps of their mean, FF
     - 1,537
     - 1,537
     - 8

The remaining registers outside the bar are the reset tree's second stage (62 ps at SS), the parser stations 3's valid registers (pair skew -67 ps) and a few register-bus stations, each on a short branch of its own that the tree builder balanced coarsely.
The worst setup path is a parser station 2 valid register into the clock gate of its station 3: the gate is clocked 174 ps before the registers it gates, and the enable crosses a whole hop.

Hold buffers
------------

``flow/hold_buffers.tcl`` counts the top's hold buffers by where their paths start and end.
The clock tree stage repairs hold on placement estimates, which came within a few ps of the extracted tree here (top registers 535 ps at SS after the tree, 531 ps extracted by the flow).
The global-route stage times the clock on its global routes, which put the tree's nets at up to twice their placed capacitance, the top registers at about 625 ps and the partition pins at 287 ps, so it saw the top clocked some 30 ps after the port registers and added about 7,000 boundary buffers that extracted timing does not need.

.. list-table:: Hold buffers of the top, by class
   :header-rows: 1

   * - Class
     - First pass, tree
     - First pass, routed
     - Views fixed, tree
     - Views fixed, routed
   * - Input ports
     - 5,142
     - 5,453
     - 3,893
     - 4,374
   * - Partition boundary
     - 1,869
     - 7,709
     - 1,185
     - 8,043
   * - Output ports
     - 2
     - 2,082
     - 95
     - 1,284
   * - Top register to register
     - 390
     - 1,438
     - 520
     - 1,255
   * - Scan
     - 64
     - 97
     - 54
     - 79
   * - All
     - 7,467
     - 16,779
     - 5,747
     - 15,035

Hold on the global-route stage is now timed with the clock as placed (``f790986``), and setup still on the global routes.
Routed again from the same tree, the top then carries 7,213 hold buffers where it carried 15,035, 2,545 of them on the boundary, and its extracted hold at FF in the flow's own report is -0.3 ps, which the ECO stage covers.
With the channels freer, the router's 40-minute limit left 6,330 violations against 9,059, and the top's extracted setup in the flow rose from -152.6 to -104.4 ps (TNS -12.7 to -4.6 ns).

.. list-table:: The same tree, routed with hold timed two ways on the global-route stage
   :header-rows: 1

   * - Figure
     - Clock on global routes
     - Clock as placed
   * - Hold buffers after global route
     - 15,035
     - 7,213
   * - Of them on the boundary
     - 8,043
     - 2,545
   * - Router violations at the limit
     - 9,059
     - 6,330
   * - Extracted setup WNS, top alone
     - -152.6 ps
     - -104.4 ps
   * - Extracted hold WNS at FF, top alone
     - +1.9 ps
     - -0.3 ps

The input-port class follows the budgets: every input has a minimum delay of 0 against registers at the mean arrival, so each of its paths needs the hold time and 8 ps of uncertainty padded at FF.

What was not run: sign-off on this layout, since its route did not close; the figures above are flat timing and the flow's own reports.
