Late clock leaves and repair on routed wires
============================================

The balanced layout of ``d929595`` (:doc:`top_clock_balance`) left the top with two misses in flat timing.
Setup missed by 8.9 ps at SS in ``func`` on the flow's parasitics, and seven boundary registers lay up to 38.7 ps after the boundary registers' mean.
This record finds the cause of both and gives the change of ``99943f4``.
All figures come from the layout built at four threads, and flat timing here is ``flow/flat_timing.tcl`` on both levels' routed netlists with the flow's own parasitics (``6_final.spef``).

Before
------

The ECO's own rounds had stopped short of setup, because each further step cost more area than it gained:

.. code-block:: text

   ECO round 3: setup slack -8.85 ps, hold slack 2.70 ps

The worst endpoint classes on the top's extracted wires, with the capture register's hold slack at FF:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst setup (ps)
     - Cause
   * - register-bus request station into ``u_partition_0/csr_wdata``
     - -8.9
     - a 308 um hop, of which 135 ps is wire
   * - ``u_parser.dropped_q`` into ``u_parser.clear_drops_q``
     - -8.9
     - nine gates and a 23 fF wire
   * - ``u_parser.records_q`` into ``u_regs.top_data_q``
     - -7.0
     - a register read across the die through seven repeaters
   * - estimator bank logic and macro write ports
     - -5.3
     - deep logic, and a clear register that drives 32 macros

The late boundary registers were the parser's last-station valid and enable registers and the crossbar's station 2 enables.
They sat on ``clkbuf_leaf_32_clk``, a ``BUFx4`` that took 74 ps to drive its seven registers, at 603 ps against a mean of 564 ps.
Delaying early branches, which is all the ECO could do, cannot bring a late register closer to the mean.

Fix
---

* The ECO swaps each clock leaf with a register clocked more than 25 ps after the partitions' registers to ``BUFx12f``, or the leaf's parent where the leaf has that cell already (``speed_late_leaves`` in ``flow/lib/clock.tcl``).
  The partitions' registers are placed at their clock pins' arrival plus the view's arrival at the slew seen there, which is 8.1 ps more than on the ideal edge that the view stage measures.
  The 5 ps guard is for what routing the swapped cells adds.
  Since the larger inputs slow the parents, the tree is timed again and the walk repeats, up to four passes.
* Where the ECO's own rounds still miss, the place-and-route tool's repair on routed wires runs up to three rounds, each of them routed and extracted and taken back where it loses (``repair_routed`` in the tools' hooks).
  On all three layouts below, its second round met setup on the stage's extraction, and its first and third rounds were taken back.

Three ECOs were run on the same routed database.
The first swapped every leaf whose registers' mean lay more than 30 ps after the target of the branch delays, once: 20 leaves.
The swaps loaded their parent net by about 17 fF, so that an unswapped leaf beside them, ``clkbuf_leaf_156_clk``, went from about 577 to 609 ps.
The second timed the tree again between passes and swapped 23 buffers, but judged leaves by their mean against the same target, which lies 8.1 ps before the partitions' registers, so it swapped leaves that were not late and left the latest register of others.
The third, ``99943f4``, judges each leaf by its latest register against the partitions' registers and swapped 9.

After
-----

.. list-table:: Flat timing on the flow's parasitics
   :header-rows: 1

   * - Figure
     - ``d929595``
     - first try
     - second try
     - ``99943f4``
   * - setup WNS at SS in ``func`` (ps)
     - -8.9
     - +0.4
     - +0.2
     - +0.8
   * - hold WNS at FF in ``func`` and ``shift`` (ps)
     - +7.6
     - +5.6
     - +4.2
     - +7.5
   * - boundary registers beyond 30 ps at SS
     - 7, up to 38.7 ps
     - 22, up to 49.4 ps
     - 42, up to 32.9 ps
     - 2, up to 32.1 ps
   * - boundary registers beyond 30 ps at FF
     - 7, up to 31.3 ps
     - 22, up to 33.9 ps
     - 5, up to 33.7 ps
     - 5, up to 33.5 ps
   * - the top's flow setup and hold (ps)
     - -8.86 and -1.94
     - +0.48 and +1.52
     - +0.23 and +3.80
     - -1.10 and -2.16

On ``99943f4`` the boundary registers' mean lies at 561.6 ps at SS, and the four partitions' registers at 561.8 to 562.8 ps, so the partitions' registers now lie where the ECO places them (553.8 ps, plus the branch delays that its later rounds and routing add).
The registers still outside the limit are ``u_crossbar.g_lane[0].station_1_record_q[0]`` and ``u_crossbar.g_lane[1].u_station_2.enable_q[0]`` on ``clkbuf_leaf_34_clk``, which the first pass swapped.
After the ECO they read 593.7 ps.
The ECO's log does not show where they lay after the swaps, because a late leaf whose parent already has the faster cell is passed over without a line (row R45 of :doc:`../doc/design_review`).

The flow's own final report of the top misses setup by 1.10 ps on ``reg_req`` into ``u_regs.busy_q``, an input-port path that still holds four hold buffers (113 ps), and hold by 2.16 ps on the sample outputs, where the port budgets count from a reference register that the place-and-route tool picks.
The routed repair does not take hold buffers off port paths.

A fourth try, ``76ff6ef``, keeps 12 ps of the limit back in place of 5 and leaves the crosstalk cures out of the routed repair, as the top's limit repair does.
It swapped 35 buffers, and the routed repair met setup in its first round without limit misses.

.. list-table:: ``76ff6ef`` against ``99943f4``
   :header-rows: 1

   * - Figure
     - ``99943f4``
     - ``76ff6ef``
   * - the top's flow setup and hold (ps)
     - -1.10 and -2.16
     - +0.81 and +7.42
   * - flat setup WNS at SS in ``func`` (ps)
     - +0.8
     - +0.8
   * - flat hold WNS at FF in both modes (ps)
     - +7.5
     - +3.7
   * - boundary registers beyond 30 ps at SS and FF
     - 2 and 5, up to 33.5 ps
     - 2 and 2, up to 32.9 ps

The two registers left outside are those of ``clkbuf_leaf_34_clk`` again.
That leaf has the faster cell, and so has its parent, ``clkbuf_12_5__f_clk``, which drives 52.9 fF with a slew of 67 ps, so the step has no cell left to swap.
``76ff6ef`` was built in a second working tree from the routed database of ``99943f4``, with the guard given on make's command line, and has not been through the sign-off command.

Sign-off of ``76ff6ef``
-----------------------

The sign-off command's whole run on the top was started on the layout of ``76ff6ef``, copied from the second working tree together with its GDS.
A first start read a GDS of the earlier layout and failed ``lvs`` on the differing cells, and an earlier start on ``99943f4`` was killed by the machine's memory limit while flat timing ran beside it, so neither gave figures.

.. code-block:: text

   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.001398 ns (at least 0), g_csr[2].u_request_station.data_q[0]$_DFF_P_/QN to u_partition_2/csr_wdata[0]; 1 of 16489 endpoints miss
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  power        3 of 3 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 626 of the die's 3128 windows; --seed draws others

Every check before these passed as well.
The ``ir`` and ``routing`` checks and those after them were still running two and a half hours into the run, when this record was written, so the run's verdict and its IR figures are not recorded here.

Hold is met by 3.9 ps at FF in both modes.
The missing path runs from the station's ``SDFHx1``, which drives 12.4 fF at a 200 ps slew (172 ps from clock to output), through three slew buffers and an inverter over about 300 um into the partition pin, against the 79.5 ps setup time that the partition's view gives at that pin.
The flow's extraction read the same path with positive slack; sizing the station flop up is the next step.

The mutants check passed (29 of 30 and 18 of 20 in control logic, as before) with three survivors.
Survivors 4 and 93 are explained in :doc:`rtl_freeze_candidates`.
Survivor 110 inverts ``clearing`` in the enable of a table stage's write-data clock gate (``rtl/rtt_table_stage.sv`` line 292).
By reasoning, not by a proof, no test at the ports can see it: the word is read only by the write of an insert, which loads it on the same edge as that write's enable in both designs, and clears and invalidations write the entry's valid bit low, so the value that the mutant keeps or loads there changes nothing that a probe or the scrubber acts on.

Not done here: the C9 to C12 findings of :doc:`../doc/design_review` (rows R42 to R45) were not acted on, and the three tries were judged by flat timing on the flow's parasitics only.
The sign-off command's run on ``99943f4`` is recorded in :doc:`README`.
