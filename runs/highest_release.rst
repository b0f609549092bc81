Release run of the highest-timestamp mend
=========================================

``make signoff NUM_CORES=8`` ran on a clean checkout of ``860ca2d`` and took 3 h 7 min, with the project's checks (``.ci/run`` on a clean checkout at four threads) and the routed pictures and bus plan of this build running beside it for part of that time.
It built both levels from synthesis, with the shard's rule of ``a0b4253`` (a record behind the time takes it back no further than the highest timestamp issued before it, where that lies within the slot skew above the record) and the ECO of ``860ca2d`` (clock delay buffers counted at 35 ps, later rounds with ``-few_cells``, the wire split's cell and place), and ran the sign-off command on each level, the hand-off, flat timing, the target checks and the scan shift.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - partition sign-off
     - SIGNOFF PASS, 28 checks; setup +18.5 ps, hold +7.9 ps, 85.7 mW; 67,770 cells; mutants 29 of 30 and 20 of 20
   * - top sign-off
     - SIGNOFF PASS, 29 checks; setup +3.6 ps at SS, hold +8.2 ps at FF, 460.9 mW, static drop 1.61% on VDD and 1.70% on VSS, worst slew 299.4 ps against 320 ps; mutants 29 of 30 (one set aside) and 18 of 20
   * - flat timing
     - fails: setup -12.6 ps at SS in ``func`` (TNS -202.2 ps), worst on ``reg_wdata[18]`` into ``u_regs.wdata_q[18]``; +537.8 ps in ``shift``; hold +7.9 ps at FF in both modes; boundary registers within 30 ps of their mean (574.2 ps at SS, 363.6 ps at FF)
   * - hand-off, target checks
     - pass; the merged GDS places the partition four times (1,348,717 instances and 775,701 shapes, 210.6 um square); both levels within their targets
   * - scan shift
     - 8 of 8 chains in the partition, 40 of 40 at the top

Excerpts of the sign-off logs:

.. code-block:: text

   SIGNOFF PASS rtt_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        36 of 36 items passed, 3747 s
   PASS  electrical   13 of 13 items passed, 3745 s
   SIGNOFF PASS rtt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff step failed: make --no-print-directory flat-timing

The ``slack`` and ``electrical`` lines are the top's.

The top's flow
--------------

The top's stages up to the route are those of :doc:`top_delay_unit`, and its ECO gave the figures of that record's trial with ``-few_cells``: the clock balance put 5 delay buffers on the branches clocked before the partitions' registers (568.1 ps at SS), the first repair round ended at -19.25 ps setup and -1.84 ps hold, the second at -25.69 ps and +8.41 ps, the third at +1.77 ps and +8.41 ps, and the wire split put 5 buffers on the wires ahead of the pins over their slew limit, after which the flow counts none and reads setup +3.12 ps and hold +8.41 ps with no router violation.
The same figures came from the CI build at four threads.

Flat timing of the register port
--------------------------------

Both levels have SIGNOFF PASS, but ``make signoff`` fails in its flat-timing step:

.. code-block:: text

   FAIL: setup WNS at SS in func: -12.6 ps
   FAIL: setup TNS at SS in func: -202.2 ps
   insertion delay at SS, top: 3636 registers, mean 564.0 ps, from 552.2 to 585.4 ps
   insertion delay at SS, u_partition_0: 1283 registers, mean 582.6 ps, from 569.8 to 595.1 ps

The worst path is the register-port input ``reg_wdata[18]`` into ``u_regs.wdata_q[18]``, which the top's own sign-off met by 3.6 ps, its worst path too.
Its input budget of 333 ps counts from the register nearest the mean clock arrival: in the top's sign-off the mean of the top's registers, with the partitions timed through their views, and in flat timing the mean of every register of both levels, which the partitions' registers pull later.
The two reports differ by 16.2 ps on that path.
The balance of ``860ca2d`` leaves the top's boundary registers at a mean of 564.0 ps at SS, 16 to 19 ps before the partitions' (580.0 to 582.6 ps), so that the two means are no longer the same, which the balance exists to keep; this reading of the two reports was not tested by a run.
The path carries eight hold buffers, 198 ps of its delay.
The next step is a balance that brings the top's registers to the partitions' mean without the coarse unit, keeping the register-bus hop met, and then one more run of ``make signoff``.

Not checked
-----------

The hand-off SDC files were not read back against the sign-off parasitics.
