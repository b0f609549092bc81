Top closure pass
================

This run builds the top from the sources with every fix of this pass together: the partition views that publish the port registers' clock arrival (:doc:`clock_across_levels`), hold on the global-route stage timed with the placed clock, the station clock gates with an enable register beside each gate and the register block's two-cycle read (:doc:`top_station_gates`), the repair of limits on the global routes without crosstalk buffering (:doc:`top_limit_repair`), the flow-table pin channels, the register block's fence and the split crossbar stations 2 (:doc:`top_route_congestion`), and the grid that feeds the partitions at the middle of their pin rows (:doc:`top_power_grid`).
It ran at commit ``4cae48d`` at four threads, on the partition layout of the passing sign-off, which the pass rebuilt with the same reports, DEF, netlist and views' arcs.
The pass ran once more at commit ``aaeacf9``, whose only layout change names the scan enable split nets apart from their buffers, and gave the same reports and router count; every other later commit changes documents and the bus plan's queries only.

Stages
------

Timing is the flow's own, at SS for setup and FF for hold, with the partitions through their views.
The global-route stage times setup on its routes and hold on the placed clock, so its hold figure on global routes reads pessimistic by design.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Design area (um2)
     - First pass (``f139eb1``), WNS and TNS
   * - placed, ideal clock
     - +39.6
     - 0
     - +19.4
     - 195,024
     - -26.6, -422
   * - clock tree, repaired
     - -0.01
     - -0.01
     - +6.5
     - 195,732
     - -290.6, -38,091
   * - global route, repaired
     - -96.4
     - -6,509
     - -85.5 on global routes
     - 196,373
     - -196.7, -26,377
   * - routed, extracted
     - -106.9
     - -3,051
     - +0.8
     - 196,374
     - -235.9, -20,638

The clock tree stage now ends met, because the stage's timing keeps the bus-layer wire estimate that placement used (:doc:`top_limit_repair`) and the station enables no longer cross a hop.
The worst extracted paths are hops that the plan's review rows R26 and R27 name: a partition's shard outputs into sample station 1 (-106.9 ps), crossbar station 2 into the east station 3 (-66.4 ps), the parser's drop counter into the register block's read data (-58.1 ps) and a partition's register-bus response into its station (-51.1 ps).

Routing
-------

The global route leaves 417 overflow after its repair rounds, and the detailed route stops at its 40-minute limit with 6,364 violations (8,224 in the first pass).
The east strip, whose flow-table channels held 3,667 violations in the first pass, now holds 20 east of x = 550 um.
Almost all that is left lies at the cluster centre, where the four crossbar lanes, the parser's stations 3 and the shard inputs meet.

.. list-table:: Router violations by 50 um tile, largest first
   :header-rows: 1

   * - Tile (x, y in um)
     - Violations
   * - 200 to 250, 200 to 250 (the centre)
     - 3,934
   * - 250 to 300, 200 to 250
     - 1,151
   * - 150 to 200, 200 to 250
     - 545
   * - 200 to 250, 100 to 150
     - 305
   * - 300 to 350, 200 to 250
     - 147
   * - elsewhere
     - 282

By kind they are end-of-line keep-outs (2,276), shorts (1,894), end-of-line spacing (970), cut spacing (642) and metal spacing (358), on M4 (1,474), M7 (1,064), M6 (1,035) and M2 (992) most.

Hold buffers
------------

.. list-table:: Hold buffers of the routed top, by class (``flow/hold_buffers.tcl``)
   :header-rows: 1

   * - Class
     - First pass
     - This pass
   * - Input ports
     - 5,453
     - 3,875
   * - Partition boundary
     - 7,709
     - 4,209
   * - Output ports
     - 2,082
     - 0
   * - Top register to register
     - 1,438
     - 812
   * - Scan
     - 97
     - 92
   * - All
     - 16,779
     - 8,988

The input-port class follows the minimum input delay of 0 (review row R31).
The boundary class is the station hops beside the partition pins, where a station stands a few microns from the pin and the partition's port register is clocked with it, so the hold time and the 8 ps of uncertainty must be padded on the top's side of every bit.

Sign-off and flat timing
------------------------

The sign-off command ran on the layout of ``aaeacf9`` with ``--only slack,electrical,timing,clocks,parasitics,placement``, at two jobs, since its whole run did not fit beside the other runs in memory.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 72 pins over; worst u_crossbar.g_lane[0].u_station_3_west.u_data_gate.u_icg/SE 0.3762 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed
   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.096039 ns (at least 0), u_partition_2/shard_out_sample[43] to g_shard[2].u_sample_station_1.data_q[43]$_DFF_P_/D; 131 of 16489 endpoints miss, by 2.37 ns in all
   PASS  corners      11 of 11 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       10 of 10 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   SIGNOFF PARTIAL rtt_top (not signed off): 7 passed; open: slack, electrical

Hold is met at every corner in both modes.
The same run on the layout of ``4cae48d`` failed ``parasitics`` on the three scan enable split nets, whose names the parasitics reader took for their buffers' pins, and flat timing on that layout left 118 drivers partly annotated; ``aaeacf9`` names the nets apart.

Flat timing from that extraction, with the partition's extraction of its passing sign-off, gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - :doc:`clock_across_levels` (``204069a``)
     - This pass (``aaeacf9``)
   * - Setup WNS at SS, ``func``
     - -143.9 ps
     - -91.9 ps
   * - Setup TNS at SS, ``func``
     - -10.8 ns
     - -2.3 ns
   * - Hold WNS at FF
     - +3.2 ps
     - -0.5 ps, one endpoint
   * - Boundary registers beyond 30 ps of their mean, SS
     - 114
     - 63, up to 39.3 ps
   * - Boundary registers beyond 30 ps of their mean, FF
     - 8
     - none

The hold miss is a partition's lane output into crossbar station 1 (``u_crossbar.g_lane[1].station_1_record_q[31]``), which stands beside the pin; the top alone, timed through the views, meets it by 0.8 ps.
The worst setup paths across the boundary are a partition's shard outputs into sample station 1 (-91.9 ps) and a register-bus request station into a partition (-46.5 ps), the hops of review row R26.

The partition's whole sign-off ran again on its layout as rebuilt at ``aaeacf9``, with the views that now publish the port registers' arrival and the outline goal of the new limits:

.. code-block:: text

   SIGNOFF PASS rtt_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of its first passing run (setup +22.8 ps, hold +6.7 ps, IR 0.50%, port skew 39 ps, 82.8 mW in the workload, die 44,352 um2 against the goal of 44,400), and ``runs/signoff.csv`` holds them.

The top's IR, grid and power checks then ran with the partitions loaded from that passing run (``--only ir,grid,power``):

.. code-block:: text

   PASS  grid         7 of 7 items passed
   PASS  power        3 of 3 items passed
   Worstcase IR drop: 1.09e-02 V   Percentage drop  : 1.56 %     (VDD)
   Worstcase IR drop: 1.15e-02 V   Percentage drop  : 1.64 %     (VSS)
   fail pending/*: nothing fails under the pending row rtt_top:ir: remove the row

The top draws 451 mW with its four partitions, and its drop is within the 2.0% share on both rails, so the pending row is gone.

Not run on this layout: the sign-off command's drc, lvs and routing checks of the top, and its whole run.
The whole top run was started twice in this pass on the earlier layout and reached no verdict: the first was stopped with other runs by a process stop of the session's own, and the second by an out-of-memory kill of its LVS step (33 GB) while other runs shared the machine.
