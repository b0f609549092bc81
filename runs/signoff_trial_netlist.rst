Sign-off on the trial netlist
=============================

These are the sign-off checks that the trial netlist can take: the function checks of both levels on the RTL, and the early run of both levels on their placed DEF.
They were run by ``tests/check.sh`` on a clean clone of commit ``fb46e6c``, outside the project folder, so the lock check had no locked files beside it and printed "not applicable".
Every check that was run passed.

Function checks of the top:

.. code-block:: text

   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        12 of 12 items passed, 50 s
   PASS  mutants      2 of 2 items passed, 550 s
   figures: bench_ops_per_cycle=4.009 bench_cycles=4815
   SIGNOFF PARTIAL rtt_top (not signed off): 3 passed

Function checks of the partition, through the top's bench with the partition as instance:

.. code-block:: text

   PASS  design       14 of 14 items passed, 15 s
   PASS  bench        12 of 12 items passed, 48 s
   PASS  mutants      2 of 2 items passed, 181 s
   SIGNOFF PARTIAL rtt_partition (not signed off): 3 passed

.. list-table:: Mutants caught
   :header-rows: 1

   * - Level
     - All modules (bar 85%)
     - Control logic (bar 70%)
   * - top
     - 93.3% (28 of 30)
     - 85% (17 of 20)
   * - partition
     - 90.0% (27 of 30)
     - 100% (20 of 20)

The survivors of that run, and why each survives:

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Change
     - Why no port test catches it
   * - top 4
     - ``rtt_lane_queue`` ``count[1]`` stuck at 0 in the full test
     - it changes the result only at a count of 10, and a queue never holds more than 8
   * - top 23
     - a table-stage mix-line ``out_valid`` loses its reset
     - its input is reset, so it clears in the second cycle of a reset that lasts at least 8
   * - top 92
     - a table-stage ``probe1_valid`` loses its reset
     - its input and ``probe2_valid`` are reset. The high value that it may keep for the first reset cycle only loads data registers, which the next probe reloads before any compare reads them
   * - top 94
     - the estimator bank's ``read_valid_q`` loses its reset
     - its input is reset, as for top 23
   * - top 110
     - ``clearing`` inverted in the enable of the write-data clock gate
     - cleared entries are written with the valid bit low, and the data register is read only after a valid operation loads it
   * - partition 10
     - stage 3's ``sram_wdata[39]`` inverted
     - the register feeds both the stored entry and the probe's compare, so the flipped signature bit cancels
   * - partition 20
     - stage 1's ``s2_send_time[2]`` stuck at 0
     - it moves the scrubber's expiry decision by 4 ns, inside the window where the order of scrubber and probe is free
   * - partition 26
     - stage 4's last mix line ``out_b[1]`` stuck at 1
     - it forces one signature bit alike for inserts and probes; showing it needs two keys whose addresses match and whose signatures differ only in that bit

Early run on the placed partition:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 16 s
   PASS  exceptions   3 of 3 items passed, 243 s
   PASS  constrained  19 of 19 items passed, 245 s
   PASS  sdc          20 of 20 items passed, 246 s
   figures: timed_endpoints=66273 exceptions=1 excepted_endpoints=0
   SIGNOFF PARTIAL rtt_partition (not signed off): 4 passed

Early run on the placed top:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 38 s
   PASS  exceptions   3 of 3 items passed, 108 s
   PASS  constrained  19 of 19 items passed, 109 s
   PASS  sdc          20 of 20 items passed, 110 s
   figures: timed_endpoints=43936 exceptions=3 excepted_endpoints=4 max_delays_ns=0.66667
   SIGNOFF PARTIAL rtt_top (not signed off): 4 passed

Coverage was 100% of lines and 100% of branches in the runs of commit ``aac1211``.
Nothing else of the sign-off command has been run: there is no routed layout or GDS yet.
