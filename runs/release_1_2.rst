Release 1.2 run
===============

One run of ``make signoff NUM_CORES=8`` on a clean clone of the repository at commit ``8884a1f``, with ``build/`` empty and the locked limits within the sign-off command's reach.

* Started at 2026-12-23 08:15 UTC. Both levels were built to GDS by 08:31.
* The partition's sign-off took 55 minutes (08:31 to 09:26), and the top's 3 hours 35 minutes (09:26 to 13:01).
* During the partition's sign-off and the first 20 minutes of the top's, the machine also built the top's ECO in other working trees at four threads and ran flat timing on them (:doc:`top_eco_review`). From then on nothing else ran beside it.

The layout is the one of :doc:`top_eco_review` at ``8884a1f``. Its top's final DEF equals, byte for byte, the one built at four threads in a second working tree, and the partition's equals that of release 1.1.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rtt_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rtt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's lock check passed this time, since the clone could reach the locked limits.
The partition's figures in ``runs/signoff.csv`` did not change, because its layout is that of release 1.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rtt_partition``
     - ``rtt_top``
   * - setup slack at SS (ps)
     - +22.3
     - +0.8 in ``func``, on ``u_parser.records_q[15]`` into ``u_regs.top_data_q[15]``
   * - hold slack at FF (ps)
     - +8.9
     - +6.6 in both modes
   * - power at the workload (mW)
     - 81.1
     - 442.2, the four partitions included
   * - static drop, VDD and VSS
     - within 1.0%
     - 1.52% and 1.61% (10.7 and 11.3 mV)

The five worst setup paths of the top lie within 3.6 ps: four parser record registers into the register block's read data and the estimator's clear register into a flow-table macro.
No register-bus hop is among them, so the hop that the ECO left at +1.08 ps (row R52 of :doc:`../doc/design_review`) has more than 3.6 ps in sign-off.
Release 1.1 met setup by 2.9 ps at the top, on a parser counter path and on the same register-block paths.

The top's DRC deck ran on 626 of the die's 3,128 windows and found no marker beyond 708,017 in rules that stock blocks break too, and the mutants check passed with the three survivors that :doc:`top_late_leaves` explains.

The other steps of ``make signoff``
-----------------------------------

* ``make handoff`` built the 27 files of ``build/handoff``, and its GDS check found the top placing ``rtt_partition`` four times, with 1,266,689 instances and 660,334 shapes in the merged cell, as in release 1.1.
* Flat timing on the sign-off command's netlists and parasitics: setup +0.8 ps at SS in ``func`` and met in ``shift``, hold +6.8 ps at FF in both modes, and every boundary register within 30 ps of the mean of 557.5 ps at SS and 352.9 ps at FF in all four sessions.
* ``make check-targets`` passed at both levels, and the scan shift passed every chain, 8 of 8 in the partition and 40 of 40 at the top.
* The whole run took 5 hours 23 minutes and no step failed.
* The flow's own figures for the top alone (``reports/6_final.rpt``): setup +0.97 ps, hold +8.38 ps. Its detailed route left 401 violations, and the ECO's route none.
