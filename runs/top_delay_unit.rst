Clock delay unit and small later ECO rounds
===========================================

The layout of ``a0b4253``, the first with the shard's highest-timestamp rule, ended the top's ECO with setup at -186.9 ps, on the register-bus hop from ``g_csr[2].u_request_station`` into ``u_partition_2/csr_wdata[13]``.
A clean checkout built at eight threads and the CI build at four gave the same figure.
The partition's layout met its own timing (+13.9 ps setup, +7.9 ps hold in the flow's final report).
The top's stages up to the route read much as in the release of ``8621655``, and the ECO is where they part:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``8621655``
     - ``a0b4253``
   * - placed
     - +43.4
     - +46.7
   * - clock tree
     - +0.1
     - -0.1
   * - global route, setup and hold
     - -21.9, -44.0
     - -38.4, -41.6
   * - routed, before the ECO
     - -15.0, -8.1
     - -29.6, -1.5
   * - after the ECO
     - +3.7, +9.3
     - -186.9, +6.7

Causes
------

The paths, the clock paths and the ECO log of ``a0b4253`` were read; nothing else was varied.

* The clock balance put 12 delay buffers on the branches clocked before the partitions' registers (568.1 ps at SS), two BUFx4 of them at the root of the east strip's branch, counted at 20 ps each.
  As routed the two added 74.5 ps: 44.5 ps for the first, which drives the second, and 30.0 ps for the second.
  The request stations' clock went from 567.7 ps at the route to 640.7 ps, and their registers' mean arrival (midway between the derated times) to 602 ps, 34 ps after the partitions' registers.
* The first repair round then ended at -47.4 ps, the second at -32.8 ps.
  The third ran the full setup repair on global routes: 735 buffers and 1,796 resized cells on the register-bus hops for 4 ps on estimates, and the 5,449 nets that it routed again through the crowded cluster centre came out at -181.1 ps.
  One leg of the worst hop then took 202 ps, where a BUFx12f drove 64.9 fF of a detour.
  The repair on routed wires kept two rounds (-178.3 ps) and took back the third, and the wire split of 9 slews ended at -186.9 ps with 4 pins still over their limit.

Trials
------

Each trial ran the top from synthesis at eight threads, with the partition of ``a0b4253``, to the end of the ECO.

.. list-table::
   :header-rows: 1

   * - Change
     - Delay buffers
     - Round 1
     - Round 2
     - Round 3
     - After the split
   * - unit 35 ps
     - 5
     - -19.2, -1.8
     - -116.3, +8.4: 1,038 buffers and 1,225 resized cells, 5,551 nets routed again
     - stopped
     - not reached
   * - unit 35 ps, two rounds
     - 5
     - -19.2, -1.8
     - -116.3, +8.4
     - not run
     - stopped before the repair on routed wires
   * - unit 35 ps, later rounds ``-few_cells``
     - 5
     - -19.2, -1.8
     - -25.7, +8.4
     - +1.8, +8.4
     - +3.12, +8.41; 5 wires split, no pin over its limit
   * - unit 35 ps, later rounds ``-skip_buffering``
     - 5
     - -19.2, -1.8
     - -4.2, +8.4
     - +2.9, +8.4
     - +3.08, +8.41; 7 wires split, one pin still over its limit

The unit of 35 ps is the mean of the measured pair, and row R35 of :doc:`../doc/design_review` had measured 39.6 ps for one such buffer; with it the balance leaves the east strip's branch one buffer and the first round ends 28 ps better.
Of the two ways to keep the later rounds small, ``-few_cells`` left no slew over its limit and was taken (``860ca2d``).
The first runs of both trials stopped in the wire split, where a partition's output drove one of the pins and the split took the driver's cell for its buffer; the split now takes the level's split cell there, and places its buffer between the pins rather than between the cells' origins.
With ``-skip_buffering`` a partition's output pin was itself over its limit, which the split now cures with a buffer beside the pin; the second run of that trial shows it working (``slew_split74208`` beside ``u_partition_2/shard_out_sample[53]``).
