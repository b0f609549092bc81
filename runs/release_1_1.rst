Release 1.1 run
===============

One run of ``make signoff NUM_CORES=8`` on a clean clone of the repository with ``build/`` empty, with nothing else on the machine from the start of the top's sign-off step.

* Started at 2026-12-23 02:10 UTC at commit ``6ee6930``, whose flow, constraints and RTL build the released layout.
* Before the top's sign-off step began, the clone was brought forward to ``9aa24d4``, which empties ``signoff/pending``; no flow stage reads it, and the layout was not built again.
* Both levels were built to GDS in 15 minutes. The partition's sign-off took 52 minutes (02:26 to 03:18), and the top's 3 hours 7 minutes (03:18 to 06:25).

In the clone's folder the sign-off command had no reference copy of the locked limits to compare with, so its ``lock`` check was not applicable there.
``signoff lock`` run in the working repository gave ``LOCK PASS`` (0 of 2 locked files missing or changed).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rtt_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rtt_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The figures that the run wrote to ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rtt_partition``
     - ``rtt_top``
   * - setup slack at SS (ps)
     - +22.3
     - +2.9
   * - hold slack at FF (ps)
     - +8.9
     - +5.4
   * - power at the workload (mW)
     - 81.1
     - 442.2, the four partitions included
   * - static drop, VDD and VSS
     - within 1.0%
     - 1.52% and 1.61% (10.7 and 11.3 mV)
   * - die area (um2)
     - 44,352
     - 310,341
   * - timed endpoints
     - 87,421
     - 54,016

The top's notes say what the command left out: the SRAM views are typical only, so paths through them are estimates; the partition is timed through its Liberty views and traced by LVS only to its pins; the DRC deck ran on 626 of the die's 3,128 windows; and 707,661 DRC markers lie in 17 rules that stock blocks break too.
The top's mutants check passed with the three survivors that :doc:`top_late_leaves` explains.

The layout is the one of :doc:`top_slow_registers`: its final DEF equals, byte for byte, the one built at four threads in a second working tree.

The other steps of ``make signoff``
-----------------------------------

* ``make handoff`` built the 27 files of ``build/handoff`` that ``doc/integration.rst`` lists, and its GDS check found the top placing ``rtt_partition`` four times, with the merged cell equal to the partition's own layout (1,266,689 instances, 660,334 shapes, 210.6 um square).
* Flat timing across both levels on the sign-off command's netlists and parasitics (``make flat-timing``): setup +2.9 ps at SS in ``func`` and met in ``shift``, hold +5.0 ps at FF in both modes, and every boundary register within 30 ps of the mean of 556.5 ps at SS and 352.3 ps at FF, in all four sessions.
* ``make check-targets`` passed at both levels.
* The scan shift simulation passed every chain: 8 of 8 in the partition and 40 of 40 at the top.
* The whole run took 4 hours 42 minutes of wall time and ended with exit status 0, with no step failed.

The flow's own figures for the top alone on extracted wires (``reports/6_final.rpt``): setup +0.68 ps, hold +7.48 ps; its detailed route left 401 violations, and the ECO's route none (``reports/5_3_eco_drc.rpt``).
