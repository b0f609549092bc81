Balancing the top's routed clock to the partitions
==================================================

Release 1.0 left flat timing with two misses (``runs/release_1_0.rst``): setup at SS in ``func`` on the top's parser input ports, and 899 boundary registers at SS (127 at FF) more than 30 ps from their mean clock arrival.
This record finds the cause of both, on the release layout built again at four threads, and the change that took them to the figures below.
Flat timing here is ``flow/flat_timing.tcl`` on both levels' routed netlists with the flow's own extracted parasitics (``6_final.spef``), since the sign-off command's parasitics of these layouts were not at hand; on the release layout it read -28.0 ps where the sign-off command's parasitics gave -22.6 ps.

Before
------

Flat timing on the release layout:

.. code-block:: text

   FAIL: setup WNS at SS in func: -28.0 ps
   FAIL: setup TNS at SS in func: -9245.0 ps
   FAIL: boundary registers within 30.0 ps of their mean arrival 577.7 ps at SS, 895 outside, the worst g_shard[2].u_sample_station_1.data_q[17]$_DFF_P_/CLK 50.7 ps away

The worst path runs from ``parser_timestamp[63]`` through eight hold buffers into ``u_parser.pin_timestamp_q[63]``.
Its input delay counts from the mean clock arrival of every register that the timer sees, which in flat timing is 30 ps later than for the top alone (the launch clock of the port path reads 625.8 ps late in flat timing and 595.5 ps for the top alone), because the partitions' 83,000 registers were clocked later than the top's.
The same path met by 2.3 ps for the top alone.

The mean clock arrival of each group of the top's registers at SS, for the top alone on the same wires, midway between early and late:

.. code-block:: text

   partitions' clock pins                         269 ps, and 309 ps more to their port registers by their views: 578 ps
   parser stations                                578 to 579 ps
   crossbar stations                              562 to 575 ps
   sample stations, register stations, outputs    537 to 541 ps
   register block, estimator                      536 to 539 ps

So the branches of the east strip reached their registers about 40 ps before the partitions' port registers.
On the layout of ``d929595`` at the clock tree stage, on estimated wires, the same groups lay within 12 ps of the partitions' port registers (521 to 526 ps against 532.5 ps), so the tree builder had balanced them; as routed, the partitions' clock pins came out 15 ps later, the parser and crossbar stations 20 to 37 ps later and the east strip about 10 ps later.

Fix
---

Commit ``d929595``:

* The partition's view stage writes, beside each corner's view, the mean clock arrival of its port registers and of all its registers (``rtt_partition_ss_clock.txt``): 323.9 and 322.3 ps at SS on the new partition layout.
* The top's ECO, on the routed and extracted clock, sets its target to the partitions' mean register arrival (the arrival at their clock pins plus that mean) and walks the top's tree from the root: each branch that reaches no partition and whose registers' mean lies at least half a buffer before the target gets buffers (``BUFx4``, counted as 20 ps each) at its input, as long as nine in ten of its registers stay within 30 ps after the target (``delay_early_branches`` in ``flow/lib/clock.tcl``).
  With the top's registers there, the mean that the port budgets count from is the same for the top alone and for both levels flat.
* The ECO runs up to two more rounds of repair and routing where timing still misses on the routed wires (``ECO_ROUNDS``).
  The first round had left a slew buffer driving 35 fF at 0.24 ns on a register-bus hop.

On this layout the walk added one buffer, at the root of the east strip's branch; the target was 545.7 ps.

After
-----

Flat timing on the layout of ``d929595``:

.. code-block:: text

   FAIL: setup WNS at SS in func: -8.9 ps
   FAIL: setup TNS at SS in func: -109.9 ps
   FAIL: boundary registers within 30.0 ps of their mean arrival 564.1 ps at SS, 7 outside, the worst u_parser.g_lane[0].u_station_3.g_last.valid_q$_DFF_P_/CLK 38.7 ps away
   pass: hold WNS at FF in func: 7.6 ps
   FAIL: boundary registers within 30.0 ps of their mean arrival 357.0 ps at FF, 7 outside, the worst u_parser.g_lane[0].u_station_3.g_last.valid_q$_DFF_P_/CLK 31.3 ps away

.. list-table:: Flat timing on the flow's parasitics
   :header-rows: 1

   * - Figure
     - Release 1.0 layout
     - ``d929595``
   * - setup WNS at SS in ``func`` (ps)
     - -28.0
     - -8.9
   * - setup TNS at SS in ``func`` (ps)
     - -9,245
     - -110
   * - boundary registers beyond 30 ps at SS
     - 895
     - 7
   * - hold WNS at FF in ``func`` (ps)
     - not run
     - +7.6
   * - boundary registers beyond 30 ps at FF
     - not run
     - 7

Flat setup now equals the top alone's (-8.9 ps on the same wires, by the same constraints in one ``sta`` session), and its worst paths are the top's own: ``u_parser.dropped_q[1]`` to ``u_parser.clear_drops_q[21]`` (nine gates and a 23 fF wire into the register) and the register-bus request stations into ``u_partition_0/csr_wdata``.
The seven boundary registers left outside the limit are the parser's last-station valid registers, which are late, not early, so that delaying branches cannot reach them.
The ECO's last round could not mend the setup misses: its repair found that further steps cost more area than they gained.
Raising the repair's price of period to 20% of area for 1% (``set_opt_config -area_per_period 20``) in the later rounds was tried and dropped: it ended at -8.64 ps against -8.86 ps.

The flow's own final report of the top reads hold -1.9 ps at FF on the sample output ports (``reports/6_final.rpt``), where the port budgets count from a crossbar register that the budget procedure picks in the place-and-route tool as nearest the mean over both corners.
The same layout and constraints timed in ``sta`` at FF alone read +6.1 ps at worst.

Open: the setup misses above, the seven late boundary registers, and the flow's hold figure on the sample outputs.

Sign-off of this layout
-----------------------

The sign-off command's whole run on each level of ``d929595``:

.. code-block:: text

   SIGNOFF PASS rtt_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL rtt_top (not signed off): 27 passed; failed: drc; open: slack; not applicable: frozen, antenna, rebuilt, faults, record
     fail setup/func/SS: -0.011271 ns (at least 0), u_parser.records_q[3]$_DFF_P_/QN to u_regs.top_data_q[3]$_DFF_P_/D; 15 of 16489 endpoints miss
     drc: fail pending/*: nothing fails under the pending row rtt_top:drc: remove the row

The top's DRC failed only because its pending row had nothing left to cover, and the row was then removed.
Hold is met by 6.3 ps, the grid drops 1.52% on VDD and 1.61% on VSS, and power is 442 mW.
Flat timing on the command's parasitics reads setup -11.3 ps at SS in ``func`` (TNS -71.6 ps) on the same register reads, hold +6.4 ps at FF in both modes, and 7 boundary registers at SS (3 at FF) beyond 30 ps, up to 36.5 ps.
The handoff views, the scan shift simulation and the target checks were not run again on this layout.
