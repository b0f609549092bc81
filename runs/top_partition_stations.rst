Stations beside the partition pins
==================================

Flat timing at SS in ``func`` on the extracted wires of both levels (:doc:`clock_across_levels`) and the measured bus plan put the worst misses across the partition boundary on the register bus and the shard samples:

.. code-block:: text

   g_csr[0].u_request_station.data_q[35] to u_partition_0/csr_addr_q[3]                  -110.8 ps
   u_partition_0/u_shard.out_sample[49] to g_shard[0].u_sample_station_1.data_q[49]      -65.1 ps (-85.0 and -90.9 on partitions 3 and 2)
   register request   station to partitions         span 268 um   345 ps   slack -79.2 ps
   register response  partitions to station         span 259 um   402 ps   slack -77.5 ps
   shard samples      shard outputs to station 1    span 289 um   372 ps   slack -63.2 ps

The partition's port budgets give the top 250 ps from its clock to an input pin and 200 ps for the hop from an output pin, which assume a station beside the pins and a hop of about 131 ps.
The request and response stations and the sample stations 1 stand where the horizontal channel meets the east strip, 260 to 290 um from the pin corners, so these hops cannot meet the budgets.

The change was tried on a line of its own, kept in the history by the merge of the trial, and not taken into the layout, for the reason that the figures below give.

Fix
---

Each of these buses gets one more station beside each partition's pins (``6fc17c6``): ``g_shard[k].u_sample_pin_station`` between the shard outputs and sample station 1, ``g_csr[p].u_request_pin_station`` between the request station and the partition, and ``g_csr[p].u_response_pin_station`` between the partition and the response station.
Their valid comes from a partition or from a station a whole hop away, so they load every cycle (``rtt_ungated_station``) and reset with the stations they extend.
The long hop between the channel end and the pin corner gets a whole cycle to itself, and the hop that the partition's budgets time is a few microns long.

What you see at the ports moves by whole cycles only.
A partition register access or a ``TIMEOUT`` write takes 10 cycles instead of 8, which is the specification's bound, and a shard sample reaches ``sample_valid`` 9 cycles after ``shard_out_valid`` instead of 8.
Sample order and content are unchanged, so the model, the vectors and :doc:`../doc/interface` stand as they are, and the latencies table of :doc:`../doc/plan` gives the new figures.
A register access has no room left for a further station.

``flow/rtt_top/stations.tcl`` places the pin stations by the partition pins that they reach, as crossbar stations 3 are placed beside the shard input pins, and keeps sample stations 1 and the request and response stations at the channel end (``a0ed885``).
That layout placed with -2.5 ps on the parser's drop counter, whose 32-bit adder the placer had stretched between the event registers in the south band and the register block at the channel end.
The same class of path was the worst after the clock tree before the change (``u_parser.accepted_q[1]`` to ``u_parser.records_q[8]``, -76.4 ps).
The record counters now stand with their event registers at the foot of the vertical channel, so only the counted value crosses to the register block's read multiplexer (``c9304e6``).

Figures
-------

Each row is ``make place``, ``cts`` and ``grt`` at four threads on cores shared with other work.
The first row rebuilds ``b7abba4`` in a build folder of its own and gives the same reports as the main build of that commit.
Timing is at SS with the partitions through their views, on placement estimates up to the clock tree and on global routes after it.
Overflow is the count of gcell edges short of free tracks after the global route's repair, with the peak.

.. list-table::
   :header-rows: 1

   * - Commit
     - Placed WNS / TNS (ps)
     - Clock tree WNS / TNS (ps)
     - Global route WNS / TNS (ps)
     - Hold, global route (ps)
     - Overflow
     - Area, global route (um2)
   * - ``b7abba4``
     - +36.4 / 0
     - -76.4 / -6,136
     - -125.8 / -8,355
     - +0.1
     - 44, 153%
     - 197,667
   * - ``a0ed885``, pin stations
     - -2.5 / -4
     - -179.9 / -18,099
     - not run
     - not run
     - not run
     - not run
   * - ``c9304e6``, counters beside their events
     - +39.6 / 0
     - -169.3 / -7,896
     - -292.2 / -33,292
     - -34.4
     - 1,811, 234%
     - 197,926

The hops below were timed by a query of the stored stages: the clock-tree stage with the stage's own settings, and the global-route stage routed again in one session.
The query's worst slack comes within 10 ps of the clock-tree stage's report (-160.0 ps for ``c9304e6``, -69.2 ps for ``b7abba4``), but a second global route differs from the flow's (-242.0 ps and -27.7 ns for ``c9304e6``, -276.4 ps and -17.5 ns for ``b7abba4``), so compare the global-route columns only with each other.
A slack into or out of a partition is against its port budget, and the distance is from each station register to the partition pin of its bit.

.. list-table:: Hops of the sample and register buses (slack in ps)
   :header-rows: 1

   * - Hop, ``b7abba4``
     - Clock tree
     - Global route
     - Hop, ``c9304e6``
     - Clock tree
     - Global route
   * - shard outputs to station 1 (233 um mean, 288 um at most)
     - +128.6
     - -29.2
     - shard outputs to pin station (2.5 um mean, 4.5 um at most)
     - +286.5
     - +187.7
   * -
     -
     -
     - pin station to station 1
     - +94.4
     - -239.4
   * -
     -
     -
     - request station to pin station
     - +71.0
     - -6.8
   * - request station to partitions (232 um mean, 268 um at most)
     - +14.0
     - -276.4
     - pin station to partitions (2.5 um mean, 4.1 um at most)
     - +221.2
     - +53.9
   * - partitions to response station (233 um mean, 261 um at most)
     - +119.7
     - +28.1
     - partitions to pin station (2.5 um mean, 4.2 um at most)
     - +372.3
     - +184.7
   * -
     -
     -
     - pin station to response station
     - -49.4
     - -242.0

The hops into and out of the partitions now keep their budgets on global routes, where the request hop missed by 276 ps before in the same kind of route (125.8 ps in the flow's own report).
The cost has moved to the new whole-cycle hops from the pin stations to the channel end, and the global route of the cluster centre is far fuller:

.. code-block:: text

   c9304e6 global route   1,811 gcell edges short of free tracks, up to 234% near (272.5, 245.1) um
   b7abba4 global route      44 gcell edges short of free tracks, up to 153% near (165.3, 247.4) um

   g_shard[1].u_sample_pin_station.data_q[65]$_DFF_P_   clock 843.0 ps, QN into 26.5 fF, slew 414 ps
   g_shard[1].u_sample_station_1.data_q[65]$_DFF_P_     clock 576.7 ps (+666.7)          -292.16 slack (5_1_grt.rpt)

The short edges lie in the rows along the north edge of ``u_partition_1`` and ``u_partition_3``, at the east end of their pin stations (x 258 to 262 um) and at x 294 um, where the crossbar's east stations 3 already stand beside the shard input pins.
Before the global route's repair the same database already had 1,751 short edges (49 for ``b7abba4``), so the crowding comes from the placed layout and not from repair.
Of the 27 nets that the congestion report names in one of the fullest gcells, at (258.2, 234.8) um, 15 belong to the pin stations (the first repeaters of their whole-cycle hops and the hold buffers on their inputs), 11 join repeaters or gates passing through, and one feeds a crossbar station 3.
In the east arm of the channel (x 225 to 320 um) the cells cover 778 um2 against 704 um2 after the clock tree.
The global route's hold repair then put about 2,100 buffers into the centre (x 170 to 320 um) on the hops from the partition outputs to the pin stations, five to seven on every bit, where the old layout has 4 hold buffers in all.
On the global routes the pin stations are clocked 266 ps after sample station 1, which gives the worst path above.

The hold miss on the global routes (-34.4 ps) is on the parser's pin registers (``parser_src_addr[20]`` to ``u_parser.pin_src_addr_q[20]``), not on the stations.

Two changes to the station placement were tried on ``c9304e6`` and dropped.
Holding the register block's own registers at the west edge of the strip left the clock-tree WNS at -168.6 ps.
Placing each pin station as a row array 1 to 4 um into the channel, with a gap beside each flop, gave 2,494 short edges up to 229% at the first global route, worse than placing each flop at its pin.

After the clock tree, the worst paths lie in the register block's decode from the pin registers to ``timeout_q``, ``pending_q``, ``select_q`` and ``csr_req_q`` (-160 ps in the query against -29.7 ps in ``b7abba4``), which the stations do not touch.
Its wire runs up the vertical channel and east across ``u_partition_1``, where no repeater can stand, and one 215 um stretch over the partition takes 168 ps.
The clock-tree stage reads its timing again after the tree, which resets the signal wires from the M6 and M7 values that placement used to the platform's default, about 2.7 times the resistance of M6, so this stage's figures penalize every long wire over a partition.

Checks
------

On the RTL of ``6fc17c6``, ``signoff run signoff/rtt_top.toml --only lock,design,bench,mutants,coverage`` passed every check: 12 of 12 bench items, 100% of 697 lines and 220 branches without exclusions, and mutants 29 of 30 and 18 of 20 in control logic, with the three survivors of the frozen RTL (the lane queue's full test, the estimator bank's ``read_valid_q`` reset and a table stage's clear enable).
The same checks of ``signoff/rtt_partition.toml``, whose bench runs this top around the partition, passed with 100% of 398 lines and 137 branches and mutants 28 of 30 and 20 of 20, the figures and survivors of the frozen RTL.
``bench_ops_per_cycle`` is 4.006 (4.009 before): the workload reads each shard's two operation counters up to 11 cycles apart now that a partition read takes 10 cycles, so the figure may read up to 0.040 high, against 0.028 before.

The top unit bench (``tests/unit/rtt_top_units.sh``) expects 10 cycles for every partition access and ``TIMEOUT`` write and 9 from ``shard_out_valid`` to ``sample_valid``, and a new case cuts a partition read with a reset while it is in the stations and holds it into the first cycle after the reset window.
That read is taken at edge 6 and acknowledged at edge 16 with the partition's ``TIMEOUT``, and no acknowledge leaves the block between the rise of ``rst_n`` and that edge.
On the RTL of ``b7abba4`` the case fails (acknowledged at edge 14), as do the two latency cases.
The register block bench now models two stations each way.
The unit benches of both levels, the latency bench (21 of 21), the four-state run, the model tests (41) and the vector check pass, and ``make check`` passes every floorplan and scan check on the placed top of ``c9304e6`` (8 chains of 1,323 flops).
That placed netlist is proved equal to the RTL (``make equiv NETLIST_STAGE=3_place NETLIST_STEP=place``), and every one of its 40 chains shifts (``tests/scan/run.sh rtt_top build/rtt_top/3_place.v``).

Not run: detailed routing, the sign-off checks of the new layout, flat timing across the levels and ``make bus-plan``, so the flat figures at the top of this record and ``doc/bus_plan.rst`` are not measured again.
The global route of the pin stations is open: the hops that the partition's budgets time are closed, but the centre of the cluster has no room for another 576 registers and their hold buffers beside the crossbar's stations.
