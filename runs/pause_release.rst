Release run of the paused-traffic mend
======================================

The shard kept the highest timestamp issued only by moving it to a timestamp ahead of it, so after more than 2^23 ns with no operation issued it lay behind every new timestamp modulo 2^24, late slots within the slot skew took the time back again, and the windows that followed held the scrubber (review row R74).
Commit ``4306f49`` moves that timestamp to 2^21 ns below the time once the time runs 2^22 ns past it, and ``cac7a80`` registers that test off the paths of the time.
This record gives the layouts that the two forms of the mend came to, the trials made on them, and the release run of ``cac7a80``.

Release run of ``cac7a80``
--------------------------

``make signoff NUM_CORES=8`` ran on a clean checkout of ``cac7a80`` and ended after 1 h 42 min with three steps failed.
The extraction and slack check of the partition with the repair described below, the flow of its top, a flat timing on the flow's parasitics and the project's checks on a clean checkout ran beside it for part of that time, and the machine stopped the top's sign-off for want of memory after its ``mutants`` check, so the top's layout, timing, power and rule checks were not judged.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - partition sign-off
     - SIGNOFF FAIL: 27 checks pass and ``slack`` fails on hold in ``shift`` at FF, -3.8 ps on ``scan_en`` into the SE pin of ``u_lane.u_mix.g_line[6].u_mix_line.out_side[49]`` (11 of 67,515 endpoints); setup +13.3 ps, 85.3 mW, 68,486 cells at synthesis, mutants 29 of 30 and 19 of 20
   * - top sign-off
     - stopped by the machine after 11 checks had passed (``lock``, ``size``, ``design``, ``structure``, ``bench``, ``coverage``, ``equiv``, ``rtl``, ``gatesim``, ``placement``, ``mutants``); its extraction had finished
   * - flat timing
     - fails: setup -4.9 ps at SS in ``func`` (TNS -57.9 ps), worst on ``reg_addr[1]`` into ``u_regs.addr_q[1]``; +555.2 ps in ``shift``; hold +4.3 ps at FF in both modes; boundary registers within 30 ps of their mean (552.1 ps at SS, 346.6 ps at FF)
   * - hand-off, target checks
     - pass; the merged GDS places the partition four times (1,358,899 instances and 785,857 shapes, 210.6 um square); both levels within their targets
   * - scan shift
     - 8 of 8 chains in the partition, 40 of 40 at the top

Excerpts of the run's log:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 412 s
           fail hold/shift/FF: -0.003765 ns (at least 0), scan_en to u_lane.u_mix.g_line[6].u_mix_line.out_side[49]$_DFF_P_/SE; 11 of 67515 endpoints miss, by 0.02
   SIGNOFF FAIL rtt_partition (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed, 611 s
   Killed
   FAIL: setup WNS at SS in func: -4.9 ps
   FAIL: setup TNS at SS in func: -57.9 ps

The ``mutants`` line is the top's.
Against the release run of ``860ca2d`` (partition setup +18.5 ps, top +3.6 ps, flat -12.6 ps), the partition's setup is 5.2 ps lower, flat timing misses by 7.7 ps less, and the top was not timed by sign-off; its flow ended at +1.22 ps setup and +7.43 ps hold, against +3.12 ps and +8.41 ps for ``860ca2d``.
The top's stages ran as in the record of ``860ca2d``: the balance put 4 delay buffers on the branches clocked before 551.3 ps at SS, with the partitions' registers at 558.0 ps, the first repair round ended at -2.31 ps setup and -4.25 ps hold, the second at +0.94 ps and +7.43 ps, and the wire split put one buffer before the pin left over its slew limit.

The partition after the mend
----------------------------

All partition figures in this section are the flow's own (``reports/*.rpt``, SS, eight threads), from a clean build.

.. list-table::
   :header-rows: 1

   * - Build
     - Synthesis estimate
     - Placed
     - Clock tree
     - Global route
     - Final setup / hold (ps)
   * - ``90bf419`` (RTL of ``860ca2d``)
     - 26 ps short of the clock
     - +23.04
     - +13.40
     - +12.88
     - +13.93 / +7.89
   * - ``78ca9e4`` (test in the cycle of the move)
     - 109 ps short
     - +12.80
     - +3.34
     - -3.43
     - +1.47 / +7.48
   * - ``cac7a80`` (test registered)
     - 18 ps short
     - +23.62
     - +8.40
     - +9.22
     - +11.05 / +7.94

With the test in the cycle of the move, synthesis built the shard time's own update, ``now[9]`` into ``now[11]``, as an 870 ps path, 202 ps over the clock, and with the clock out of its reach it built every other path for a lower aim.
The table stages' worst paths came out about 20 ps slower in new gates: ``pending_read_pointer[2]`` into ``sram_addr[22]`` of stage 0 has the same 42 points in both builds, with 517 ps of data path before the mend and 539 ps after it.
The release run of ``78ca9e4`` (``make signoff NUM_CORES=8`` on a clean checkout, stopped after the partition's sign-off) gave the partition SIGNOFF PASS with 28 checks, setup +5.4 ps and hold +3.7 ps, against +18.5 ps and +7.9 ps for ``860ca2d``; that run's top flow ended at +2.77 ps setup and +6.35 ps hold.
Registering the test brought the estimate back to 18 ps short and the partition to +11.05 ps in the flow.

Trials on the layout of ``78ca9e4``, none kept, each from a clean build of the partition at eight threads:

* Synthesis built like the run of ``90bf419`` (its record of how each operator was built, 208 of 213 operators followed): placed +23.76 ps, clock tree +4.54 ps, final -1.84 ps.
* The setup margin of the placement and clock tree repairs at 25 ps in place of 10 ps: placed +20.89 ps, clock tree -17.26 ps, final -5.79 ps.
* The ECO's setup margin at 20 ps in place of 0: the repair resized 12 cells and the final slack rose from +1.47 to +3.06 ps.
* Synthesis at the higher effort: placed +26.14 ps, clock tree +16.76 ps, final +17.92 ps and +7.80 ps hold; but the top on that partition ended its ECO at -12.47 ps setup and -11.88 ps hold, with 24 clock pins of the estimator's macros over their slew limit and 5,421 tracks of global-route overflow.

The first three moved the final slack by as much either way as the mend had, so none of them points at the cause, which the synthesis estimate showed; the fourth left the top open.

The top's clock balance and flat timing
---------------------------------------

On the layout of ``78ca9e4`` the balance target was the arrival at the partitions' clock pins plus the mean of their view, 545.3 ps at SS, with the partitions' registers at 552.8 ps once the slew at their clock pins is added.
Flat timing at SS in ``func`` on the flow's own netlists and parasitics (not the sign-off command's) met setup by 1.7 ps, with the top's boundary registers at a mean of 541.3 ps (520.6 to 568.2 ps), the partitions' at 553.8 to 554.5 ps, and every boundary register within 30 ps of their mean of 548.8 ps.
A trial that balanced to 552.8 ps instead put 7 delay buffers in place of 15, and the top's flow ended at +1.58 ps and +7.65 ps; flat timing on the same kind of parasitics again met setup by 1.7 ps, but the top's boundary registers spread from 534.0 to 592.7 ps (mean 556.2 ps), and 69 lay more than 30 ps from the mean of 554.6 ps, the worst 38.1 ps.
That balance was not kept.

On the layout of ``cac7a80`` the same flat timing on the flow's parasitics misses setup by 6.1 ps (TNS -96.1 ps), on the register-port input ``reg_addr[1]`` into ``u_regs.addr_q[1]``: the budget counts from a register whose late arrival is 597.7 ps, the capture register's early arrival is 534.1 ps, and the path carries ten hold buffers.
The top's boundary registers lie at a mean of 549.9 ps, the partitions' at 556.6 to 557.7 ps, all within 30 ps of 554.2 ps.
The budget counts from the register nearest the mean clock arrival of every register of both levels, read on the same parasitics at 557.1 ps (the top's 10,136 registers at 552.9 ps, the partitions' 88,884 at 557.6 ps), about 4 ps after the top's own mean, from which the top's sign-off counts; the rest of the distance from 534.1 to 597.7 ps is the derating of the reference's late arrival and of the capture register's early one, which no common clock path takes back for a port.

A trial on that layout let the top's later ECO rounds run while setup lies under the level's ECO setup margin of 5 ps, not only under 0: the third round ran at +0.94 ps, found nothing to change, and the flow ended at +1.22 ps as before, so it was not kept.

A stage kept from another build
-------------------------------

A local build after the mend ran the top's placement, power grid and scan stages as unchanged, because their inputs listed the floorplan's database and not the partition's timing view, which had changed while its LEF had not.
That top's ECO ended at -56.07 ps setup (TNS -6,344.8 ps) and its final stage stopped on overlapping station registers, where the release build of the same sources ended at +2.77 ps.
Commit ``ab2e775`` lists the cells' and blocks' views as inputs of every layout stage; a clean build is unchanged by it.

Hold in shift after the release
-------------------------------

The partition's one failed item in the release run, hold in shift at FF on ``scan_en`` into lane SE pins, comes from paths that the functional constraints leave untimed, since they hold ``scan_en`` low: the flow repaired them in shift only at the clock tree stage, on estimated wires, and timed in shift on the final layout it reads -2.46 ps on the same path.
Commit ``c2d0e88`` adds a step to the ECO stage, ``flow/eco_shift_hold.tcl``, that repairs hold in shift once more on the ECO's extracted wires for a level that sets a margin (the partition, 8 ps).
On the partition of ``cac7a80`` at eight threads it put in 521 hold buffers, routed 1,086 nets again with no violation left, and ended at +10.64 ps hold in shift, with functional setup at +10.97 ps in place of +11.05 ps.
The sign-off command's ``parasitics`` and ``slack`` checks alone then passed on that partition, 36 of 36 items: setup +13.2 ps, hold +10.6 ps at FF in shift.
The top built on it ended its ECO at +4.90 ps setup and +7.02 ps hold, with no pin over its slew limit.
The sign-off command then ran alone on that top (``signoff run signoff/rtt_top.toml``, not through ``make signoff``, 2 h 5 min with nothing else on the machine after the first minutes) and passed 28 checks, ``slack`` (setup +4.7 ps at SS, hold +6.8 ps at FF), ``electrical``, ``drc``, ``lvs``, ``ir`` and ``routing`` among them.
It failed ``levels``, because no whole run of the partition's own had judged its GDS, and ``record``, against the top's rows of ``runs/signoff.csv`` from ``860ca2d``: cell area 9,574.8 against 9,152.8 um2, and power 119.3 mW against 460.9 mW, the partitions' power being left out with no run of their own.
Flat timing was not run on this layout.
The verdict lines of that run:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 3696 s
   PASS  drc          3 of 3 items passed, 4272 s
   PASS  ir           2 of 2 items passed, 6307 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail rtt_partition: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       15 of 17 items passed, 0 s
   SIGNOFF FAIL rtt_top (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

The routed pictures and ``doc/bus_plan.rst`` come from this build (``make top-route-image partition-route-image`` and ``make bus-plan`` at eight threads).
Neither level has been through a whole ``make signoff`` with this step.

Survivors of the mutation runs
------------------------------

The release run's mutation checks passed at both levels; the survivors in the mended logic are these:

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Change
     - Why the main bench does not catch it
   * - top 90
     - ``highest_old`` stuck at 0, so the highest timestamp never moves to 2^21 ns below the time
     - the move needs 2^22 ns, some 6.3 million cycles, without a move of that timestamp; the shard's unit bench kills it (ten windows opened, ten samples from ACKs 2^24 + 100 ns after their data)
   * - top 92
     - the reset value of ``highest_moved_q`` stuck at 0
     - that value is 0, so the mutant is the design
   * - partition 107
     - ``~highest_moved_q`` stuck at 0 in ``highest_set``
     - a move of the timestamp by the test no longer drops the next test, which was made before the move, so the move comes again one edge later, to a value at most 2 ns higher and still 2^21 ns below the time, where no record is taken back to it

The other survivors (top 5, 95, 98 and partition 13) make the changes of top 4, 91, 93 and partition 10 of :doc:`rtl_freeze_candidates`.

Scan links through clock inverters
----------------------------------

The CI build of ``cac7a80`` at four threads put clock inverters (``CKINVDCx20``) into scan links of the partition during placement repair, and the floorplan check's trace of chain 6 stopped at the first as at a cell that is no link, although the scan shift of that build passed.
Commit ``43b496a`` lets the trace pass ``CKINV`` cells as inverters, counted as ``INV`` cells are, and adds a case that puts one clock inverter before ``scan_out[0]`` and wants the check to fail with odd inverters, which it does.

Not checked
-----------

The hand-off SDC files were not read back against the sign-off parasitics.
The refresh of the highest timestamp needs 2^22 ns, some 6.3 million cycles, without a move of that timestamp, so only the shard's unit bench reaches it; the main bench and the sign-off command's mutation runs do not.
