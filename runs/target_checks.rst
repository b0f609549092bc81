Target checks and flat timing
=============================

Two scripts cover the targets of the requirements that the sign-off command does not measure.
``flow/check_targets.tcl`` reads the placed DEF of a level with the kit's LEFs and checks the SLVT share of its cells.
At the top it also checks the 3:2 outline, that the four partition instances share one abstract, and the partition's feedthroughs.
``flow/flat_timing.tcl`` links both levels' netlists in ``sta``, one corner and one mode a session.
It reports setup at SS, hold at FF, the worst paths across each partition boundary and the clock arrival at the registers on those paths.

The two latency bounds are measured by the testbench of ``tests/latency/run.sh``, which is the ``latency`` check of ``tests/check.sh``.
The near-square partition, pin sides, channels and keep-outs stay with the floorplan check.

Every run below is on the placement of commit ``8166275`` at four threads, which gave a placed WNS of +50.8 ps in the partition and -15.6 ps at the top, as in :doc:`top_channel_width`.

Targets at each level
---------------------

You run the level checks with ``make check-targets``, which took 40 s for both levels.

.. list-table::
   :header-rows: 1

   * - Target
     - Level
     - Measured
     - Result
   * - SLVT at most 25% of cells
     - partition
     - 0 of 59,951 (40,277 RVT, 19,674 LVT)
     - pass
   * - SLVT at most 25% of cells
     - top
     - 0 of 67,153 (45,971 RVT, 21,182 LVT)
     - pass
   * - Outline about 3:2, within 2%
     - top
     - 682.56 x 454.68 um, 1.5012
     - pass
   * - Four partitions of one master
     - top
     - ``u_partition_0`` to ``u_partition_3``, all ``rtt_partition`` from ``rtt_partition.lef``
     - pass
   * - Feedthroughs, from the netlist
     - partition
     - no input reaches any of the 301 outputs except through a register
     - pass, none
   * - Feedthroughs, from the timing view
     - top
     - 2,570 arcs (990 setup, 990 hold, 586 clock to output, 4 clock arcs), none combinational
     - pass, none

Taps (3,192 in the partition, 14,582 at the top) are left out of the count because they hold no transistor.
Fill and decap cells are left out as well, because their number follows the free area, so empty rows would dilute the share.
None are placed yet.
The top's count leaves out the partition instances, whose cells count at their own level.
The flow maps every cell to LVT or RVT, so the share stays at 0% until a repair step or an ECO is allowed SLVT cells.

Any feedthrough would be the same in all four instances, because they are one master with one timing view.

Flat timing
-----------

``make flat-timing`` times the sign-off outputs of both levels (``build/signoff/LEVEL/layout/final.v`` and ``build/signoff/LEVEL/parasitics/SS.spef`` or ``FF.spef``), which do not exist yet.
With ``FLAT_STAGE=3_place`` it times the placed netlists instead, without parasitics and as a report only.
The four sessions took 4 min 38 s.

The placed netlists have no clock tree, so with clocks propagated each clock net drives every register of its level unbuffered.
The clock then arrives 15.8 to 18.9 ns after its edge at SS, and the slack means nothing (setup WNS -21,073 ps at SS).
This run only shows that both levels link, with each partition instance as the partition's module, and that the script finds the boundary registers:

.. code-block:: text

   pass: four partition instances (u_partition_0, u_partition_1, u_partition_2, u_partition_3)
   pass: every partition instance linked to the partition netlist
   pass: constraints constraints/rtt_top.sdc in func read
   8768 registers in 5132 pairs across the boundaries; left out 60 path ends at a port, a clock gate or a macro, and 160 boundary pins with a register on one side only
   report: boundary registers within 30.0 ps of their mean arrival 17292.1 ps at SS, 8768 outside, the worst u_parser.g_lane[0].u_station_3.data_q[208]$_DFF_P_/CLK 1581.0 ps away

To see the data paths, the same netlists were timed again with placement estimates of the wires and ideal clocks (``FLAT_CLOCKS=ideal``), as a report only.
The estimates were written from each level's placed DEF by ``estimate_parasitics -placement -spef_file`` in a session outside the flow, and read like the sign-off parasitics, the partition's once for each instance.

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - WNS (ps)
     - TNS (ps)
     - Worst path across a boundary (ps)
   * - func
     - setup at SS
     - -15.9
     - -160
     - +109.7, ``u_partition_0/csr_rdata[23]$_SDFF_PP0_`` to its response station
   * - shift
     - setup at SS
     - +613.2
     - 0
     - +1,579, ``scan_en`` to a scan flop of ``u_partition_2``
   * - func
     - hold at FF
     - -7.4
     - -6,362
     - +25.1, ``u_partition_0/u_lane.out_record[2]$_DFF_P_`` to crossbar station 1
   * - shift
     - hold at FF
     - -7.4
     - -6,368
     - +25.1, as in func

The top's own placed run, which reads the partition as its timing view, gave -15.6 ps of setup and -6.7 ps of hold.
Every path across a partition boundary has positive slack, so the negative paths of the flat run lie within one level.
These figures are estimates, because the wires are placement estimates and the SRAM views are typical only.

Bad inputs
----------

``tests/cases/targets/run.sh`` makes three bad inputs from the placed design with the recipes beside it, and passes only if each check rejects its input with the expected lines.
It took 27 s.

.. list-table::
   :header-rows: 1

   * - Case
     - Bad input
     - Lines printed
   * - ``partition_slvt_feedthrough``
     - ``partition_def.sed``: every RVT cell swapped to its SLVT twin, and the output ``csr_ack`` joined to the input ``csr_req`` by a wire
     - ``FAIL: SLVT 40277 of 59951 cells (67.18%), at most 25%``, ``FAIL: 1 feedthroughs in the netlist: csr_req -> csr_ack``
   * - ``top_outline_instances_view``
     - ``top_def.sed``: a square die and a flow-table macro in place of ``u_partition_3``, with ``partition_view.sed``: a combinational arc from ``csr_req`` to ``csr_ack`` in the view
     - ``FAIL: die 600.00 x 600.00 um, aspect 1.0000 within 2% of 1.5``, ``FAIL: four partition instances (u_partition_0, u_partition_1, u_partition_2)``, ``FAIL: 1 feedthroughs in the view, ...: csr_req -> csr_ack``
   * - ``flat_missing_netlist``
     - ``FLAT_STAGE=no_such_stage``, a netlist path that does not exist
     - ``FAIL: missing top netlist build/rtt_top/no_such_stage.v`` in each of the four sessions

The flat script was also seen to fail on its judged checks, on the estimated parasitics with clocks propagated and without the report option (SS, func):

.. code-block:: text

   FAIL: every loaded driver annotated (693 not, 1236 unloaded drivers left out): clk (unannotated), ...
   FAIL: setup WNS at SS in func: -21076.4 ps
   FAIL: setup TNS at SS in func: -671803721.1 ps
   FAIL: boundary registers within 30.0 ps of their mean arrival 17292.1 ps at SS, 8768 outside, ...
   flat timing at SS in func: 4 check(s) failed

The 693 unannotated drivers are the clock nets, which the placement estimate leaves out before the tree is built.
Drivers that no cell reads (1,228 unused adder outputs and the eight open scan inputs) are not counted.
With the top's parasitics given for the partition, each ``read_spef -path`` printed 253,097 warnings (``net parser_ack[0] not found``) and failed.

What was not checked
--------------------

The sign-off outputs do not exist yet, so flat timing has not run on extracted parasitics or a built clock tree.
The names ``SS.spef`` and ``FF.spef`` follow the kit's corner names and must be confirmed on the first sign-off run.
Insertion delay and skew are measured only with clocks propagated, and mean nothing until the tree is built.
The bar is the tighter of the sign-off command's two limits for port registers (5% of the period or 30 ps of the mean), which is 30 ps at both clocks.
Pins with a register on one side only (the scan ports and ``scan_en`` at the top, unused inputs) are port paths of the top, and are left out of the skew.
The SLVT count was run on the placed DEF only; ``TARGETS_DEF`` points the check at a later one.
