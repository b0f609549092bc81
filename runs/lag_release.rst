Release run of the lag mend
===========================

``make signoff NUM_CORES=8`` ran on a clean checkout of ``8621655`` and took 3 h 36 min, with the sign-off function checks of the next commits and a second top build running beside it for part of that time.
It built both levels from synthesis, with the shard's lag test on arrival of ``e545fb1``, and ran the sign-off command on each, the hand-off, flat timing, the target checks and the scan shift.
The partition is signed off. The top is not: its ``electrical`` check fails on one pin's slew, 1.5 ps over the limit at SS, and every other check passes, ``slack`` among them, so the timing misses of :doc:`mend_release` are closed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - partition sign-off
     - SIGNOFF PASS, 28 checks; setup +14.1 ps, hold +6.7 ps, 84.6 mW; mutants 29 of 30 and 19 of 20
   * - top sign-off
     - SIGNOFF FAIL: 28 checks pass, ``electrical`` fails (slew at SS in both modes, one pin); setup +3.0 ps at SS, hold +9.1 ps at FF, 457.1 mW, static drop 1.59% on VDD and 1.68% on VSS; mutants 27 of 30 and 18 of 20
   * - flat timing
     - setup +2.1 ps at SS in ``func``, +564.6 ps in ``shift``; hold +6.7 ps at FF in both modes; boundary registers within 30 ps of their mean (557.6 ps at SS, 356.5 ps at FF)
   * - hand-off, target checks
     - pass; the merged GDS places the partition four times (1,345,893 instances and 771,147 shapes, 210.6 um square); both levels within their targets
   * - scan shift
     - 8 of 8 chains in the partition, 40 of 40 at the top

Port budgets counted from sign-off's registers
----------------------------------------------

The release of ``eabf033`` missed hold by 0.5 ps on four ``reg_wdata`` inputs, and the flow's final report read -11.5 ps there (:doc:`mend_release`).
The constraints now take the register that each budget counts from as sign-off does.
With one corner loaded, as in sign-off and flat timing, that is the register nearest the mean clock arrival at that corner.
With the slow and fast corners loaded together, as in the flow and the hand-off, the late budgets count from the register nearest the mean at SS and the early budgets from the register nearest it at FF.
The ECO and the final stage read the constraints again after each extraction (``read_extracted`` in ``flow/lib/stage.tcl``), so those registers are picked on extracted wires and on the clock tree as the ECO left it.

On the first build of this tree the top's ECO started at -8.11 ps of hold and ended at +9.33 ps, and the partition's ECO started at 6.69 ps and inserted 160 hold buffers (124 on ``eabf033``).

Register-bus request stations
-----------------------------

The setup miss of ``eabf033`` was on the register bus from ``g_csr[3].u_request_station.data_q[11]``, which one step of the ECO's register sizing had left at SDFHx2 with 103 ps of output slew and 149 ps from clock to output.
The ECO now sizes registers at 90 ps of output slew in up to two steps on paths under 30 ps of setup slack.
On this layout it sized 41 registers in the first step and 7 of them again, all of them request-station registers.

A trial that also kept the ECO's repair rounds going while setup lay below the ECO margin, and raised that margin from 5 to 8 ps, ended the top's flow at +0.31 ps setup against +3.69 ps without it, so it was not kept.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eabf033``
     - ``8621655``
   * - partition setup, sign-off
     - +18.2 ps
     - +14.1 ps
   * - partition hold, sign-off
     - +6.9 ps
     - +6.7 ps
   * - top setup, sign-off
     - -2.0 ps
     - +3.0 ps
   * - top hold, sign-off
     - -0.5 ps
     - +9.1 ps
   * - top setup and hold, flow final report
     - +4.59 ps, -11.51 ps
     - +3.69 ps, +9.33 ps
   * - flat setup and hold
     - -3.8 ps, +0.6 ps
     - +2.1 ps, +6.7 ps

Slew on a crossbar hop
----------------------

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
     fail slew/func/SS: 1 pins over; worst u_crossbar.g_lane[0].u_station_2.data_q[86]$_DFF_P_/D 0.3215 ns (at most 0.32)
     fail slew/shift/SS: 1 pins over; worst u_crossbar.g_lane[0].u_station_2.data_q[86]$_DFF_P_/D 0.3215 ns (at most 0.32)

The pin ends 54.5 fF of wire behind ``load_slew52667``, a BUFx12f whose own output slew is 58 ps, so the slew is the wire's.
The flow's final report read 326.5 ps there, but the flow checks only slack and router violations, so nothing stopped the run.
The ECO repairs limits before its hold and setup rounds, and the hold buffers and routes of those rounds came after.
Repairing limits again at the end of the ECO, tried on the routed database of this run, found the pin and could only size the driver, which has the largest cell already (RSZ-9430).

Commit ``1468ebe`` ends the ECO by putting a buffer of the driver's cell halfway between the driver and every pin left over its slew limit.
On the routed database of this run it put one buffer (``slew_split78285``, legalized 48.5 um from the midpoint), after which the flow counts no pin over its slew limit and reads setup +3.70 ps and hold +9.33 ps, with no router violation.
The sign-off command then ran in full on that layout, built at eight threads from the stages of this run up to the route and the ECO of ``1468ebe`` (``signoff run signoff/rtt_top.toml``, not a run of ``make signoff`` on a clean checkout).
It passed 28 checks, ``electrical`` (worst slew 268.2 ps, ``u_crossbar.g_lane[0].u_station_2.data_q[75]/D``), ``slack`` (setup +3.0 ps at SS, hold +9.1 ps at FF), ``drc``, ``lvs``, ``routing`` and ``ir`` among them, but its verdict is SIGNOFF FAIL on two checks of the run's setting: ``levels``, because the partition's own sign-off lay in another build folder, and ``record``, because without that run the power came out at 118.6 mW against the recorded 457.6 mW, and the cell area at 9,447 um2 against 9,222 um2.
So the layout with the split is not signed off until one run of ``make signoff`` judges both levels together.
Flat timing on that run's netlist and parasitics with this run's partition passed all four runs (setup +2.1 ps at SS in ``func``, hold +6.7 ps at FF in both modes).
The partition's layout is the same byte for byte as in this run.

Not checked
-----------

Control mutant 103 of the partition (``granted_lagging`` stuck at 0, so that the time never follows a record back) survives in this run, because no bench run then had a slow source take the time back. Commit ``ceaa52f`` adds such a part to bench run ``skew``, and ``7030000`` sends it through every lane, which also kills top mutant 0 (bit 14 of ``arriving_lead`` stuck at 1 in one lane queue). With that bench the function checks give 29 of 30 and 20 of 20 for the partition and 29 of 30 (one set aside) and 18 of 20 for the top; the top's survivors 5, 93 and 96 and the partition's survivor 13 are older and not worked on.
The hand-off SDC files were not read back against the sign-off parasitics, and the picks of the budget registers by the flow and by sign-off differ (see :doc:`../doc/integration`).
