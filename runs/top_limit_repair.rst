Limit repair on the top's global routes
=======================================

The top's first routed layout missed the 320 ps slew limit at 221 pins at SS, up to 983 ps, many of them scan enable pins (the worst at ``u_estimator.g_bank[0].u_bank.in_ack_q[19]``).
Placement and the clock tree stage buffer the scan enable nets, but only on placement estimates, and the top then skipped limit repair on its global routes (``GRT_REPAIR_DESIGN = 0``) because it had not ended in 25 minutes there.

Cause
-----

The repair was run alone on the clock tree layout of ``f139eb1`` (``4_cts.odb``), routed globally as the global-route stage does, in a session of ``make DESIGN_NAME=rtt_top tcl``.
Before any repair, those routes broke the slew limit at 192 pins, 128 of them scan enable pins, up to 684 ps (``u_parser.g_lane[3].u_station_3.u_data_gate.u_icg/SE``), with no capacitance or fanout miss.

.. code-block:: text

   u_parser.g_lane[3].u_station_3.u_data_gate.u_icg/SE    320.00  684.08 -364.08 (VIOLATED)
   u_crossbar.g_lane[1].u_station_2.data_q[15]$_DFF_P_/D  320.00  556.48 -236.48 (VIOLATED)
   u_crossbar.g_lane[3].u_station_3_east.data_q[60]$_DFF_P_/SE  320.00  552.83 -232.83 (VIOLATED)

As the flow runs it, the repair printed not even the first row of its table in 25 minutes, and was stopped.
The router's repair also buffers nets that switching neighbours disturb, and at the top these are the wires over and into the partitions: the global-route stage's log flags 3,710 such pins.
No limit of the specification asks for those cures.
With them turned off and nothing else changed, the same repair ended in 5.5 s, inserted 410 buffers on 390 nets, and left 5 slew misses up to 420 ps after the changed nets were routed again.

Fix
---

The top repairs limits on its global routes again, in each of the two setup rounds of ``flow/global_route.tcl``, without the crosstalk cures (``REPAIR_CROSSTALK = 0``, which ``tools/pnr_hooks.tcl`` carries out).
It keeps a fifth of each slew and capacitance limit for detailed routing (``GRT_LIMIT_MARGIN = 20``), because the top has no ECO after routing yet.
The two repairs took 3.6 s and 1.7 s, with 189 and 81 buffers.

The route stage then routes globally anew, and its detours around congestion fall on other nets: the saved global-route layout, routed anew, had 28 slew misses up to 684 ps, none of them on a scan enable pin.
Repairing those routes and routing again from scratch did not converge (28, 20, then 26 misses), because each new route moves the detours.
Repairing them and routing only the changed nets again did (28, 4, then 1 miss of 326 ps), so ``flow/route.tcl`` now runs two such passes before the detailed route wherever a level sets ``GRT_LIMIT_MARGIN``.
The partition sets none and routes as before.

Wire estimate of the clock tree stage
-------------------------------------

The same build carries the move of the bus-layer wire estimate into ``read_timing`` (``d2d1311``).
Before it, the clock tree stage read the timing again after the tree, which set the kit's average wire back, so its repairs ran on that.
With the estimate kept, the stage ends at -51.0 ps (TNS -4,320 ps) where it ended at -290.6 ps (TNS -38,091 ps), and the global routes start from -368.5 ps before repair against -406.1 ps.
No run separates this change from the limit repair in the figures below.
The worst path on the repaired global routes is now from a register port station into a partition (``g_csr[1].u_request_station.data_q[11]`` to ``u_partition_1/csr_wdata[11]``, -267.0 ps), whose flop the tree clocks 657 ps after the edge, against 244 ps at the partition's clock pin.

The partition's layout is unchanged by every change here.
Rebuilt from synthesis at four threads, its reports, DEF, netlist, LEF and Liberty views equal those of ``f139eb1``, its GDS differs only in its dates, and its ``electrical`` check passes (13 of 13 items).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before, layout of ``f139eb1``
     - After, layout of ``ba00f9f``
   * - limit repair on the global routes
     - none (did not end in 25 minutes)
     - 3.6 s and 1.7 s, 270 buffers
   * - slew misses on the route stage's global routes
     - 180, up to 684 ps, 122 of them scan enable pins
     - 28 up to 684 ps, none on scan enable; 1 of 326 ps after the route stage's repair
   * - gcell edges short of tracks at the detailed route
     - 70
     - 220
   * - router violations left at the time limit
     - 8,224
     - 8,878
   * - global routes, repaired (WNS, TNS, hold)
     - -196.7, -26,377, +7.8 ps
     - -267.0, -23,731, +3.3 ps
   * - extracted, top only (WNS, TNS, hold)
     - -235.9, -20,638, +10.8 ps
     - -157.3, -17,240, +10.1 ps
   * - sign-off slew misses at SS, both modes
     - 221, up to 983 ps
     - 86, up to 541 ps
   * - sign-off slew misses at TT and FF
     - 107 and 59
     - 12 and 4
   * - sign-off capacitance misses in ``shift``
     - 1 (98.7 fF against 92.2 fF)
     - none
   * - sign-off ports that meet logic without a buffer
     - 1 (``reg_addr[1]``)
     - 2 (``reg_addr[7]``, ``reg_wdata[9]``)
   * - sign-off ``electrical`` items passed
     - 3 of 13
     - 6 of 13

The sign-off figures before are those of the first routed layout (``99eeb49``, :doc:`top_first_route`), the last that the check ran on.
The slew misses on global routes come from a fresh global route of each saved ``5_1_grt.odb``, as the route stage makes it, reported with ``report_check_types -max_slew -max_capacitance -max_fanout -violators``.
Both layouts were built at four threads; the design area went from 197,257 to 196,952 um2.
The check after the change ran as ``signoff run signoff/rtt_top.toml --only electrical`` on the final layout of ``ba00f9f`` (its DEF; the GDS stage was not run again):

.. code-block:: text

   OPEN  electrical   6 of 13 items passed, 1559 s
           fail slew/func/SS: 86 pins over; worst load_slew62836/A 0.5409 ns (at most 0.32),
             u_parser.g_lane[0].u_station_3.u_data_gate.u_icg/SE 0.5408 ns (at most 0.32)
           fail port_buffers: 2 ports meet logic with no buffer or pad between: reg_addr[7], reg_wdata[9]

What is open
------------

Of the 86 pins still over at SS, 66 are scan enable pins again, 29 of them in the crossbar's stations 3 east.
The router's own timing of the same final layout, on its own extraction, finds one pin over (``rebuffer5206/A``, 325 ps).
Both extractions give the worst net the same wire (``net2514``, 46.1 fF and 6.27 kOhm at sign-off, 49.2 fF and 6.19 kOhm in the flow), yet the router times its far end at 288 ps where sign-off reads 541 ps, and a station 1 scan enable pin at 165 ps where sign-off reads 471 ps.
On these long, resistive nets the router's timer reads slews far lower than sign-off does, so a margin of a fifth does not cover them.
Next steps are to bound the length of unbuffered wire in the repairs before routing (``repair_design -max_wire_length``), or to build the scan enable tree in the scan scripts with a bounded wire per buffer, rather than raising the margin further.

The two ports without a buffer are not from the limit repair: setup repair rebuilds cones of logic (cells named ``remap*``) and joins an AND gate straight to the port, as it did at ``reg_addr[1]`` before.
Keeping the port buffers out of that rebuilding is still to be done.

Turning the crosstalk cures off means that no stage of the top repairs nets for switching neighbours.
Whether sign-off's setup and hold figures count that crosstalk was not checked here, and neither ``slack`` nor the whole top sign-off was run on this layout.
The detailed route left 8,878 violations at its time limit, 654 more than before, and its start had 220 gcell edges short of tracks against 70, because the incremental routing of the repaired nets crowds the cluster centre further.
The repaired global routes also end at -267.0 ps WNS, worse than before by 70 ps, on the register port path named above.
