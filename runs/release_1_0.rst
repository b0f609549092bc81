Release 1.0 run
===============

One run of ``make signoff`` on a clean clone of the repository with ``build/`` empty, at four threads, with nothing else on the machine from the start of the top's sign-off step.

* Started at 2026-12-22 05:25 UTC at commit ``825441a``, whose flow, constraints and RTL build the released layout.
* Before the top's sign-off step began, the clone was brought forward to ``e39192e``, which changed only ``signoff/pending``, the bus plan command's heading and the project checks (``tests/check.sh``); no flow stage reads any of them, and the layout was not built again.
* The whole run took 2 hours 58 minutes of wall time, with a peak of 39.1 GB of memory in the top's sign-off step, which alone took about two hours.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rtt_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL rtt_top (not signed off): 27 passed; failed: drc; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

The partition's figures equal those of its earlier passing run: setup +22.8 ps, hold +6.7 ps, 82.8 mW in the workload, die 44,352 um2.
Its layout is the same, since its flow and RTL have not changed.

The top's checks that did not pass:

.. code-block:: text

   FAIL  drc          3 of 4 items passed
           fail rule/M4.S.2: 8 of 'Min. horizontal spacing between M4 : 40nm' at (330.09, 32.61) in rtt_top, (330.06, 32.61) in rtt_top, (330.06, 54.88) in rtt_top and 5 more; stock blocks have none
   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.000391 ns (at least 0), g_csr[0].u_request_station.data_q[37]$_DFF_P_/QN to u_partition_0/csr_addr[5]; 1 of 16489 endpoints miss, by 0.000391 ns in all

Every other check of the top passed, ``lvs``, ``electrical``, ``ir`` and ``grid`` among them.

The DRC markers stand in pairs at x 330.055 and 330.088 um and y 32.6, 54.9, 57.2 and 59.5 um, over the supply pin column of ``u_partition_1`` (turned MY), where the top's V5 arrays land on the partition's M5 supply pins.
The DRC windows that cover them hold the partition's M5 supply pins, two short M3 wires of the partition and the top's M9 strap, and no M4 shape was found at the markers; the router's own check of the top is clean, the partition alone passes the same rule, and no other partition instance has a marker.
The cause is not found; it is listed under ``rtt_top:drc``.

The setup miss runs from a register-bus request station through a ``BUFx12f``, a ``BUFx2`` that drives 34 fF at a slew of 0.23 ns, another ``BUFx12f`` and an inverter into the partition's pin; the buffers are the ECO's limit repair's, and upsizing the ``BUFx2`` would close it.

The other steps of ``make signoff``:

* ``make handoff`` built the 27 files of ``build/handoff`` that ``doc/integration.rst`` lists.
* Flat timing across both levels on extracted wires (``make flat-timing``): setup -22.6 ps at SS in ``func`` (TNS -4.6 ns), on the top's parser input ports into their port registers, and met in ``shift``; hold +6.7 ps at FF in both modes; 899 boundary registers at SS and 127 at FF lie more than 30 ps from their mean clock arrival, up to 50.9 ps at SS and 37.5 ps at FF.
* ``make check-targets`` passed at both levels.
* The scan shift simulation passed every chain: 8 of 8 in the partition and 40 of 40 at the top.

The flow's own figures for the top alone on extracted wires (``reports/6_final.rpt``): setup -11.25 ps at two endpoints (TNS -11.36 ps), hold +1.24 ps; its detailed route left 576 violations, and the ECO's route left none (``reports/5_3_eco_drc.rpt``).
The same layout was built again from commit ``3aa5350`` at four threads on a new machine, with the same figures in ``reports/6_final.rpt``.
