Top routing: hop buffers, the channel crossing and the ECO
==========================================================

The closure pass left the top's detailed route at 6,364 router violations, 2,866 of them within 6 um of the channel crossing, and the top alone at -106.9 ps of setup on extracted wires (:doc:`top_closure_pass`).
This record follows the cause through 17 runs from placement to the ECO, and ends with a route that the router closes.
Every run at four threads uses the partition's layout and views as ``ba991ed`` builds them, which are those of the closure pass; the runs marked with three threads rebuilt the partition at three threads as well, and are not repeatable at four.

The repeaters in the channels
-----------------------------

On the closure pass's routed top, the channels held about 12,300 repeaters against about 4,300 station flops (cells counted by name and place on ``6_final.odb``):

.. list-table::
   :header-rows: 1

   * - Region
     - Station flops
     - Repeaters
     - Other cells
     - Cell area over region area
   * - east arm of the horizontal channel
     - 765
     - 3,565
     - 965
     - 995 of 2,522 um2
   * - west arm
     - 1,146
     - 2,731
     - 1,204
     - 893 of 2,522 um2
   * - vertical channel, south arm
     - 1,003
     - 3,857
     - 1,442
     - 1,050 of 2,512 um2
   * - vertical channel, north arm
     - 1,007
     - 1,687
     - 1,032
     - 661 of 2,512 um2
   * - crossing
     - 2
     - 472
     - 56
     - 82 of 143 um2

The router's own account of the worst setup path (``report_failing_paths`` on the sign-off extraction) shows why: a shard output into sample station 1 passes ten buffers in series, two to five of them from each round of repair (placement, clock tree stage, global route), which take 431 ps, while the wire takes 91 ps and the best wire over the same 302 um would take 108 ps in all (1,727 against 365 ps a millimetre).
The crossbar hop from station 2 into the east station 3 and the register bus hops read the same, at 1,100 to 1,900 ps a millimetre against about 365.
A later round of repair adds buffers behind the last ones and does not take the earlier ones out: on the closure pass's global routes, a second ``repair_timing`` alone left the worst slack where it was (-134.2 ps in that session), while taking out the buffers of the late paths first and repairing again gave -56.7 ps.
Each of those buffers stands in a channel and draws its wires down to M1 there, so the chains are also what fills the channels' tracks.

The change
----------

* The first setup round on the global routes takes out every buffer on the reg-to-reg paths that miss setup, hold buffers excepted, and repairs those hops anew (``GRT_REBUFFER``; ``remove_hop_buffers`` in ``flow/global_route.tcl``).
  Paths from and to ports keep their buffers, which there also pad hold: with them taken out too, the register port's outputs missed hold by 21.9 ps on extracted wires.
  A second such round in the same stage (tried on the closure pass's database) took the worst slack to -406 ps and was dropped.
* No cell stands in the crossing of the channels: a placement blockage covers the vertical channel's width over the rows that run through the crossing (``flow/rtt_top/place.tcl``).
  The vertical channel's own rows, which end at the crossing with their end caps, stay open; a blockage 6 um wider took in the taps of the horizontal rows and was dropped.
* The top's ECO, which waited for a clean route, now runs on the first route's extraction with its faults (``ECO_ROUTE_FAULTS``), repairs hold and setup there, and routes the changed nets again.
  The router's second call, after that edit, closes what its first call left.

Runs
----

Route violations are the router's count at the end of the route stage; timing is the top alone on extracted wires at the end of the flow (``reports/6_final.rpt``), with the partitions timed through their views.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route WNS, TNS (ps)
     - Router violations
     - Setup, hold (ps)
   * - baseline
     - the closure pass's layout, rebuilt at ``ba991ed``
     - -96.4, -6,509
     - 6,364
     - -106.9, +0.8
   * - 1 (three threads)
     - long nets (pins 30 um or more apart) held to M6 and M7 with ``set_net_routing``
     - -48.8, -1,927
     - not routed
     - not run
   * - 2 (three threads)
     - long nets held to M4 to M7
     - -43.5, -1,604
     - 385,521 after the router's first pass, stopped
     - not run
   * - 3 (three threads)
     - run 1 and the late hops buffered anew
     - -110.0, -613
     - 825,369 after the first pass, stopped
     - not run
   * - 4
     - late hops buffered anew
     - -92.3, -4,904
     - 1,899
     - -67.1, -1.1
   * - 5
     - run 4 and the crossing kept free of cells
     - -98.0, -397
     - 576
     - -46.4, -10.1
   * - 6
     - run 5, the strip's sample and register stations at a tenth of the way to their partitions' middle instead of a quarter
     - -24.7, -173
     - 803
     - -48.9, -5.1
   * - 7
     - run 5, those stations at 0.4 of the way
     - -75.7, -2,834
     - 576
     - -54.0, -16.6
   * - 8
     - run 5, every lane's crossbar station 2 in the vertical channel
     - -100.6, -5,306
     - 2,033
     - -57.6, -44.2
   * - 9
     - run 5, every lane's station 2 spread along the horizontal channel
     - -76.8, -586
     - 5,963
     - -43.5, +4.6
   * - 10
     - run 5 at a placement density of 0.5 instead of 0.6
     - -54.7, -1,441
     - 800
     - -43.0, -1.4
   * - 11
     - run 5, the parser's band array 72 um wide instead of 36
     - -251.8, -102,779
     - 132,866 after the first pass, stopped
     - not run
   * - 12
     - run 5, detailed routing allowed off the tracks (``-spread_off_track``)
     - -98.0, -397
     - 576, the same wires
     - -46.4, -10.1
   * - 13
     - run 5 with a hold margin of 10 ps on the global routes
     - -34.8, -211
     - 544
     - -39.2, -18.9
   * - 14
     - run 5 and the ECO on the faulted route
     - -98.0, -397
     - 576, then none after the ECO
     - -16.1, +0.9

Runs 1 to 3 kept the long nets off the lower layers with a per-net layer range, which the placement's wire estimate assumes; their global routes improved, but the router's first pass left hundreds of thousands of violations, and the runs were stopped there without finding why.
Run 11 missed setup by 251.8 ps on its global routes, and it too was stopped there without finding why.

Run 14 is the flow of ``991a50e``, which a separate build at four threads repeated exactly: 576 violations after the route stage, 4,933 after the ECO's first pass and none after its last, setup -16.13 ps (TNS -74 ps, five endpoints) and hold +0.92 ps.
Its last setup misses are parser input ports into their port registers, where the ECO's hold buffers (up to nine ``BUFx2`` in series) meet a port register clocked 29.7 ps before the port budget's reference at SS.
The ECO added 4,915 hold buffers, most of them at the input ports: by class, 7,982 at input ports, 3,695 at the partition boundary, 809 between top registers and 76 on scan paths (``flow/hold_buffers.tcl``).

Channels of 24 um, against the requirements
-------------------------------------------

The requirements hold the channels between partitions to at most 12 um.
As a measure of what that limit costs, one run (kept on the branch ``chan`` of the history, not taken) doubled the channels to 23.904 um, with the strip narrowed to 214.8 um so that the die stayed within its area goal (662.04 x 468.72 um, 310,312 um2), and the station arrays outside the channels at their old width.
Its first global route had no overflow, the detailed route ended clean in 129 s, and the top alone met setup by 17.8 ps and hold by 6.8 ps on extracted wires, before the changes above.

Input-port hold padding and slew in the ECO
-------------------------------------------

The sign-off command's ``slack`` and ``electrical`` checks (``--only``, four jobs) on the layout of ``991a50e`` read:

.. code-block:: text

   OPEN  electrical   9 of 13 items passed
           fail slew/func/SS: 34 pins over; worst u_parser.g_lane[2].u_station_3.data_q[0]$_DFF_P_/SE 0.3675 ns (at most 0.32)
   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.033505 ns (at least 0), parser_timestamp[76] to u_parser.pin_timestamp_q[76]$_DFF_P_/D; 852 of 16489 endpoints miss, by 9.595 ns in all
   figures: period_ns=0.66667 setup_slack_ns=-0.033505 hold_slack_ns=0.007375

Every one of the 852 late endpoints is an input port into its port register: 800 parser ports and 52 of the register port.
At the worst, the path runs through nine ``BUFx2`` hold buffers, six from the global-route stage and three from the ECO, while hold at FF at the same end has 58.9 ps to spare (sign-off; 51.9 ps in the flow's own session of both corners).
The port register is clocked 29.7 ps before the port budget's reference at SS and later than it at FF, so its hold padding is sized at FF and paid for at SS; the ECO's hold repair then added 4,915 buffers for 916 ends that missed by at most 10.1 ps.
The flow's own report of the same layout read -16.1 ps there, so sign-off reads these paths about 17 ps slower.

The ECO now repairs slew and capacitance on the extracted wires with the level's 20% margin before hold and setup, and after its setup repair takes hold buffers off each input-port path with less than 30 ps of setup slack, the last ones first, while hold at that end keeps the ECO's 2 ps margin (``ECO_REPAIR_LIMITS``, ``ECO_TRIM_PORT_HOLD``, ``ECO_PORT_SETUP_TARGET``).
On the top alone at four threads (``ecaf472``): 62 slew misses repaired with 60 buffers, 4,917 hold buffers added and 887 taken off the port paths, the ECO's route clean, setup -15.3 ps at two endpoints (a register-bus request station into ``u_partition_2``, TNS -15 ps) and hold +1.3 ps.

The same checks on the layout of ``ecaf472`` read setup -4.4 ps at one endpoint and hold +8.3 ps, and 32 slew misses, all on the scan enable tree (for example 26 ``SE`` pins on one ``BUFx2`` over 130 um of wire, 0.3658 ns).
The ECO's limit repair had not seen them, because the functional mode holds ``scan_en`` by case analysis and the timer then gives its tree no slews.
The ECO now lifts that case analysis for its limit repair alone (``825441a``), which found 69 misses where it had found 62.
A setup margin of 10 ps for the ECO's repair was tried at the same time and dropped: its route after the ECO read -37.5 ps on a crossbar hop, against -11.3 ps without it.
On the layout of ``825441a``, which the release run builds again, the checks read:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row rtt_top:electrical: remove the row
   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.000391 ns (at least 0), g_csr[0].u_request_station.data_q[37]$_DFF_P_/QN to u_partition_0/csr_addr[5]; 1 of 16489 endpoints miss, by 0.000391 ns in all
   figures: period_ns=0.66667 setup_slack_ns=-0.000391 hold_slack_ns=0.008305

Every slew, capacitance and fanout item passed, and the stale pending row was taken off.
The last setup miss runs from a register-bus request station through a ``BUFx12f``, a ``BUFx2`` that drives 34 fF at a slew of 0.23 ns (108 ps), another ``BUFx12f`` and an inverter into the partition's ``csr_addr[5]``; the buffers are the limit repair's.
