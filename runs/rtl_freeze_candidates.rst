Function checks of the RTL freeze candidate
===========================================

Two changes were made before the RTL freeze, and neither changes what is seen at the ports.
The nine-line mix pipeline, which the lane and every table stage wrote out in full, is now the module ``rtt_mix_pipeline``.
Its instances keep the names ``g_line[k].u_mix_line``, so the placement pattern ``*u_mix_line.*`` still matches them.
The main testbench, the latency bench and the four-state bench now take the interleave of the four slot records onto the parser ports from the package ``rtt_parser_pins``.

The function checks and coverage of both levels were run on commit ``cb25016`` in a working tree, one sign-off run at a time.
Every check that was run passed.

Function checks of the top:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        12 of 12 items passed, 34 s
   PASS  mutants      2 of 2 items passed, 355 s
   figures: bench_ops_per_cycle=4.009 bench_cycles=4815

Function checks of the partition, through the top's bench:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        12 of 12 items passed, 40 s
   PASS  mutants      2 of 2 items passed, 158 s
   figures: bench_ops_per_cycle=4.009 bench_cycles=4815

Mutants
-------

On commit ``8166275``, before the two changes, both levels gave the trial's figures and survivors again.
The new module moves the mix lines to new instance paths and renames the input registers of the first line, so the draw changed.
Three survivors of the trial (top 23 and 110, partition 26) were not drawn this time.
No test was added for them, and their reasons in the trial's record still stand.

.. list-table:: Mutants caught
   :header-rows: 1

   * - Level
     - Draw
     - Trial, ``fb46e6c``
     - Freeze candidate, ``cb25016``
   * - top
     - all modules (bar 85%)
     - 93.3% (28 of 30)
     - 96.7% (29 of 30)
   * - top
     - control logic (bar 70%)
     - 85% (17 of 20)
     - 90% (18 of 20)
   * - partition
     - all modules (bar 85%)
     - 90.0% (27 of 30)
     - 93.3% (28 of 30)
   * - partition
     - control logic (bar 70%)
     - 100% (20 of 20)
     - 100% (20 of 20)

.. list-table:: Survivors of the freeze candidate
   :header-rows: 1

   * - Level, mutant
     - Change
     - Why no port test catches it
   * - top 4
     - ``rtt_lane_queue`` ``count[1]`` stuck at 0 in the full test
     - it changes the result only at a count of 10, and a queue never holds more than 8
   * - top 91
     - a table-stage ``probe1_valid`` loses its reset
     - its input and ``probe2_valid`` are reset. The high value that it may keep for the first reset cycle only loads data registers, which the next probe reloads before any compare reads them
   * - top 93
     - the estimator bank's ``read_valid_q`` loses its reset
     - its input and ``fetch_valid_q`` are reset. The high value that it may keep for the first reset cycle only loads the fetch stage's data registers, which the next item reloads before they are read
   * - partition 10
     - stage 3's ``sram_wdata[39]`` inverted
     - the register feeds both the stored entry and the probe's compare, so the flipped signature bit cancels
   * - partition 19
     - stage 1's ``s2_send_time[2]`` stuck at 0
     - it moves the scrubber's expiry decision by 4 ns, inside the window where the order of scrubber and probe is free

Top 91 is the mutant that the trial listed as top 92 without a reason.
To look for it at the ports, the ``reset`` run was repeated with a copy of its stimulus in which every reset after the first lasts one cycle.
That run printed the same log with and without the mutant.
Both runs fail, because the interface forbids a reset shorter than 8 cycles, but the mutant changed nothing.
Even after a one-cycle reset the extra probe reaches only the stage's ``hit`` register.
The shard reads that register only for an operation that it issued itself, and no operation issues during the table clear that follows every reset.
A reset of the legal length clears the mutant before it reaches ``hit``, so no test at the ports can show it.

Coverage
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - top
     - 100% (681 of 681)
     - 100% (220 of 220)
   * - partition
     - 100% (398 of 398)
     - 100% (137 of 137)

The counts are the same as before the two changes, and ``uncovered.txt`` is empty at both levels.
No test or exclusion was needed.

Sameness of the two changes
---------------------------

The old and new lane and table stage were simulated side by side over 200,000 cycles of random operations, clears and one-cycle resets, and no output differed in any cycle.
The same comparison reported a difference in the first cycles when the pipeline's side-band output was taken one line early on purpose.
That comparison was written for this change and is not kept in the repository.
An attempt to prove the two versions equal with ABC's ``dsec`` on a miter was dropped, because it also passed the copy with the deliberate fault.

All nine runs of the main testbench printed the same log with the old and new bench on the new RTL, as did the latency and four-state runs.
The workload figure stayed at 4.009 operations per cycle over 4,815 cycles.
``tests/unit/run_partition.sh``, ``tests/unit/rtt_top_units.sh``, ``tests/latency/run.sh``, ``tests/xstate/run.sh``, the model tests and ``model/cases.py --check`` passed.

Synthesis gives the same result before and after:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells before
     - Cells after
     - Registers
     - Area (um2)
   * - partition
     - 57,266
     - 57,266
     - 20,753
     - 23,442.4
   * - top, partition as a black box
     - 29,218
     - 29,218
     - 9,998
     - 13,299.9

The partition was also placed again, and the last step of placement mapped 5,078 cells under ``*u_mix_line.*`` to LVT.

Not run
-------

The equivalence check of the placed netlists (``make equiv``), the gate-level simulations and the flow beyond the partition's placement and abstract were not run for these commits.
The register names under ``u_mix`` and the first-line registers (``mix_*``) differ from those of earlier netlists, so an equivalence check must compare netlists built from these commits.
