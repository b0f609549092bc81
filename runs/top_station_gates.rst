Station clock gates and the register read
=========================================

The top's first sign-off run (:doc:`top_first_route`) and its global route named two RTL causes among its setup misses at SS in ``func``:

.. code-block:: text

   fail setup/func/SS: -0.176 ns (at least 0), u_parser.g_lane[2].u_station_2.valid_q$_DFF_P_/QN to u_parser.g_lane[2].u_station_3.u_data_gate.u_icg/ENA; 308 of 16514 endpoints miss
   u_regs.addr_q[3]$_DFFE_PP_ -> u_regs.top_data_q[23]$_DFFE_PP_   -196.70   (5_1_grt.rpt)

Every bus station gated its data clock with the valid of the station before it, so each gate enable crossed a whole hop.
A gate is clocked at the root of its own subtree, about 200 ps ahead of the registers, and its enable has a setup time of about 120 ps at SS, so a hop that a register takes easily is too long for a gate.
The register block decoded the address from the pin registers and selected one of eight top registers, from counters in the parser and the estimator, in the same cycle.

Fix
---

A gated station (``rtl/rtt_station.sv``) now registers its valid one cycle ahead of its data, beside its gate, and passes that register on to the next station.
The last station of a chain registers the valid once more, beside its data.
Parser station 2 takes the valid pins directly, and crossbar station 2 the lanes' output valid, so the valid skips the first station.
Where the valid comes from a partition register or a far unit a whole hop away it cannot be seen a cycle ahead, so those stations load every cycle without a gate (``rtl/rtt_ungated_station.sv``): crossbar station 1, both sample stations, both register bus stations and the sample output register, as parser station 1 already did.
That is 1,968 flops clocked every cycle that were gated before, and 44 clock gates in place of 68.
Every latency stays: 4 cycles from the parser pins to each lane and from each lane to each shard (``tests/latency``), and 8 from a shard's output to ``sample_valid``.

The register block registers the read select in the start cycle and reads the top registers in the next, so a top register access takes 4 cycles instead of 3 (the specification allows 4), and a top counter now returns its value one edge after the request is sampled.
The parser's clear flag is delayed by the same cycle, so ``STATUS`` keeps its edge.
Partition accesses keep their 8 cycles.

The first layout of these two changes (``77bc476``) showed a loop that the old layout had hidden: the pin registers of the register port held their value through a multiplexer driven by ``busy_q`` in the block.

.. code-block:: text

   u_regs.addr_q[1]$_DFFE_PP_ -> u_regs.addr_q[1]$_DFFE_PP_   -195.47   (4_1_cts.rpt, -551 before repair)

Repair inserted 16,762 buffers, and the global router found 8% of the die asking for more tracks than detailed routing can fill, up to 396% near (240.5, 245.1) um, with 14,341 gcell edges short of free tracks.

The requester holds the request until the acknowledge, and every register that reads it loads in the start cycle, so the pin registers, the read select, the read data and the partition request fields now load every cycle (``56dbfd2``).
Last, ``flow/rtt_top/stations.tcl`` stands each station's enable register, and the valid register of a last station, at the centre of the station beside its gate (``6bfd737``), because the enable net otherwise ran on to the valid register at the pin and repair put the gate at the end of its buffers.

Figures
-------

Each row is ``make place``, ``cts`` and ``grt`` at four threads on cores shared with other work, from the RTL and scripts of the commit named.
The first row is the layout of ``f139eb1``, the same flow before these changes (the committed-constraints table of :doc:`top_first_route`).
Overflow is the count of gcell edges short of free tracks after repair, with the peak.

.. list-table::
   :header-rows: 1

   * - Commit
     - Placed WNS / TNS (ps)
     - Clock tree WNS / TNS (ps)
     - Global route WNS / TNS (ps)
     - Hold, global route (ps)
     - Overflow
     - Area, global route (um2)
   * - ``f139eb1``
     - -26.6 / -422
     - -290.6 / -38,091
     - -196.7 / -26,377
     - +7.8
     - 115, 160%
     - 197,257
   * - ``77bc476``
     - +2.2 / 0
     - -195.5 / -16,584
     - -278.8 / -44,483
     - +1.8
     - 14,341, 396%
     - 198,380
   * - ``56dbfd2``
     - +47.4 / 0
     - -89.0 / -7,989
     - -137.6 / -11,238
     - -11.8
     - 86, 160%
     - 197,771
   * - ``56dbfd2``, valid registers of last stations at the centre
     - +46.3 / 0
     - -86.5 / -5,573
     - -143.9 / -9,701
     - +1.6
     - 56, 155%
     - 197,755
   * - ``6bfd737``
     - +41.9 / 0
     - -93.3 / -7,557
     - -175.1 / -16,268
     - +6.3
     - 53, 157%
     - 197,691

The stored global-route stage of each run was routed again in one session and timed by endpoint group, which gives totals a little apart from the flow's own report (``tns`` -34,521 ps for ``f139eb1`` and -18,968 ps for ``6bfd737``).

.. list-table:: Worst setup slack by group on global routes (ps), failing endpoints in brackets
   :header-rows: 1

   * - Group
     - ``f139eb1``
     - ``56dbfd2``
     - ``56dbfd2``, valid at centre
     - ``6bfd737``
   * - clock-gate enables
     - -157.8 (15)
     - -21.5 (2)
     - -32.7 (1)
     - +116.9 (0)
   * - register block
     - -277.6 (145)
     - -57.5 (58)
     - +4.1 (0)
     - -75.7 (36)
   * - crossbar station 2 to stations 3
     - -122.2
     - -161.3
     - -67.9
     - -132.8
   * - register bus request stations to the partitions
     - -140.2
     - not timed
     - -159.1
     - -265.4

The worst paths left at global route are hops between stations, or from a station to a partition pin, whose structure none of these changes touched: the request stations to the partitions' register pins, crossbar station 1 to station 2 (-257.0 ps in the last run, with 19 repeaters and 81 ps of clock skew against it), and crossbar station 2 to the far-side station 3.
They move by more than 100 ps between runs that differ only in where a few registers stand, so the global-route WNS of the last three rows shows the spread of the flow and not an effect of the change.
What remains in the register block is the decode in the start cycle from the pin registers to ``pending_q``, ``csr_req_q`` and ``timeout_q``.

Detailed route
--------------

The layout of ``6bfd737`` was then routed (``make final``, 40 minutes at most) and timed on its extracted wires, with the partitions through their views, beside the layout of ``f139eb1``.
Both routes stop after five rounds with violations left, so these figures follow unfinished routes.

.. list-table::
   :header-rows: 1

   * - Commit
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Router violations
   * - ``f139eb1``
     - -235.9
     - -20,638
     - +10.8
     - 8,224
   * - ``6bfd737``
     - -234.3
     - -7,926
     - +2.8
     - 8,139

.. list-table:: Worst setup slack by group on extracted wires (ps), failing endpoints in brackets
   :header-rows: 1

   * - Group
     - ``f139eb1``
     - ``6bfd737``
   * - clock-gate enables
     - -123.8 (14)
     - +128.2 (0)
   * - register block
     - -235.9 (93)
     - -37.8 (19)
   * - parser stations
     - -123.8, a gate enable
     - -119.0, station 2 to station 3 data
   * - crossbar station 1 to station 2 data
     - better than -102.8
     - -234.3
   * - crossbar station 2 to stations 3 data
     - -98.7
     - -155.2
   * - register bus request stations to the partitions
     - +19.6 on the path named at right, -79.2 at worst
     - -186.6
   * - estimator
     - -76.5 (105)
     - -44.7 (49)
   * - sample outputs
     - -3.7 (4)
     - +1.6 (0)

.. code-block:: text

   u_crossbar.g_lane[0].station_1_record_q[106]$_DFF_P_ u_crossbar.g_lane[0].u_station_2.data_q[106]$_DFF_P_ -234.26
   g_csr[3].u_request_station.data_q[16]$_DFF_P_ u_partition_3 -186.62
   u_crossbar.g_lane[1].u_station_2.data_q[112]$_DFF_P_ u_crossbar.g_lane[1].u_station_3_west.data_q[112]$_DFF_P_ -155.21

The gates and the register read are closed, and the hops out of the stations that now load every cycle are worse.
The request station of partition 3 is clocked at 624 ps against 565 ps when it was gated, and its wire to the partition pin takes 350 ps against 270 ps.
Crossbar station 1 of lane 0 is clocked at 691 ps against 594 ps, and its hop to station 2 has 19 repeaters (about 700 ps) against 5 (about 360 ps), with a first detour of 46 um south to the inverter behind the flop.
The clock tree puts the ungated stations, now leaves of the main tree, later than the gated ones were, and repair builds long chains of small repeaters on some of their hops.

Checks
------

On ``56dbfd2``, whose RTL differs from the last commit's only in a comment, ``signoff run signoff/rtt_top.toml --only lock,design,bench,mutants,coverage`` passed every check: 12 of 12 bench items, 100% of 697 lines and 220 branches, mutants 29 of 30 and 18 of 20 in control logic, with the three survivors in the lane queue, the estimator bank and the table stage, and ``bench_ops_per_cycle`` 4.009.
The same checks of ``signoff/rtt_partition.toml``, whose bench runs this RTL around the partition, passed on ``6bfd737``: 100% of 398 lines and 137 branches, mutants 28 of 30 and 20 of 20.
Both levels' mutant and coverage figures are those of the frozen RTL.
The unit benches of the top, the register block and the estimator bank, the latency bench (21 of 21), the four-state run, the model tests and the vector check pass.
The placed netlist of ``6bfd737`` is proved equal to the RTL (``make equiv NETLIST_STAGE=3_place NETLIST_STEP=place``), every one of its 40 chains shifts (``tests/scan/run.sh rtt_top build/rtt_top/3_place.v``), and ``make check-floorplan`` passes.
The station placement found every station and fixed 7,008 station and port cells (7,020 before).

Not run: the sign-off checks of the new layout, flat timing, power and IR.
The register port inputs are squeezed between setup and hold, since their pin registers are clocked about 70 ps ahead of the mean arrival that the port budget counts from: without the hold multiplexer, hold repair added up to six buffers to a pin register's input and left -27 ps of setup at the clock-tree stage of ``56dbfd2``, and the global route of that run missed hold by 11.8 ps on ``reg_req`` to ``busy_q``.
The flops that now load every cycle add clock power that no run has measured.
