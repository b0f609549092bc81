Top power grid for its 2.0% share
=================================

The specification now shares the static drop limit of 3% per rail as 1.0% in each partition and 2.0% in the top, because the top's grid carries all four partitions' current.
The partition drops 0.50%.
The top's first route dropped 8.0% on VDD and 7.7% on VSS, worst in the middle of the partitions, with each partition loaded with its own run's 82.9 mW (:doc:`top_first_route`).

Cause
-----

Sign-off draws a partition's current at the middle of each of its supply pins.
The pins are the partition's M5 straps, 40 a rail, each 0.12 um wide and the full height of the partition, so each pin takes 2.96 mA at one point on the row across the partition's middle.
The current file of that run shows where the drop of the worst pin of ``u_partition_0`` went on VDD:

.. list-table::
   :header-rows: 1

   * - Piece
     - Current (mA)
     - Resistance (ohm)
     - Drop (mV)
   * - 4.94 um of the pin's M5, from its middle to the nearest top M6 strap
     - 1.6
     - 19.1
     - 30
   * - V5 under that strap, two bar cuts
     - 1.2
     - 5.9
     - 7
   * - 3.6 um of 0.288 um M6 to the nearest M7 strap
     - 1.2
     - 4.8
     - 6
   * - M7, M8, M9 and the bumps
     -
     -
     - about 12

So more than half of the drop lay in the pin itself, between its middle and the top's grid, and only about 12 mV in the upper layers.
The same grid, solved with a scratch copy of the partition's abstract whose pins were cut into 5.4 um pieces, so that the current is drawn along the whole pin, dropped 5.2 mV (0.75%) on VDD.
The grid itself was therefore sound for a spread load, and what it lacked was a good path at the middle of each pin.

Fix
---

``make DESIGN_NAME=rtt_top ir-estimate`` solves the grid with sign-off's resistances, feed points and partition loads in about four minutes a rail.
On the old grid it gave 55.4 mV on VDD at the power grid stage, against sign-off's 56.2 mV on the routed layout, so grids were compared with it and only the last was routed.
Its first form ran in the router's own solver, which spread each partition's current over the whole pin and read 10.2 mV for the same grid; the estimate therefore runs in OpenROAD, as sign-off does.

.. list-table::
   :header-rows: 1

   * - Step
     - VDD (mV)
     - VSS (mV)
   * - old grid
     - 55.4
     -
   * - square cuts on V5 (8 under a 0.288 um strap), M8 and M9 at 5.4 um
     - 42.3
     -
   * - M6 straps across each row's middle, VSS, VDD and VSS at 0.544 um
     - 13.5
     - 14.0
   * - each bump feeding all its net's M9 straps under the pad
     -
     - 12.7
   * - M7 at 0.288 um every 5.4 um (not kept)
     -
     - 11.3
   * - M8 at 0.48 um every 1.08 um, with M7 at 5.4 um (not kept)
     -
     - 9.5
   * - committed grid: M8 at 0.48 um every 1.08 um, M7 as before
     - 10.9
     - 11.0

The estimates run on the power grid stage, where the top's cells are not yet placed; on the placed layout the top's own cells added 0.1 mV on VSS.
Sign-off counts every cut at the same resistance, whatever its size, so a bar cut 0.288 um long counts as much as a square one.
The square cuts at the closest pitch of the rules give 16 cuts under a 0.544 um strap, which reads true, where two bars read about nine times their real resistance.
VSS stays above VDD because its straps cross 0.70 um from the middle, two straps of the same width cannot both cross at it, and 0.128 um gaps between the middle straps were dropped by the grid generator, which kept 0.16 um.
M7 at 5.4 um was dropped after M8 took over the climb from the middle row, because it takes about five more tracks of every 10.8 um over the partition corners for 1.3 mV.
``doc/plan.rst`` gives the sizes and the tracks that the grid takes.

Layout
------

The top was built again from synthesis to GDS with the committed grid at ``3704e41``, at four threads, and compared with the same flow on the old grid (the layout of ``f139eb1``, whose figures :doc:`top_first_route` gives):

.. list-table::
   :header-rows: 1

   * - Figure
     - Old grid
     - New grid
   * - gcells short of tracks after global routing
     - 91
     - 59
   * - router violations after five rounds
     - 8,224
     - 7,955
   * - extracted setup WNS and TNS (ps)
     - -235.9, -20,638
     - -172.1, -12,176
   * - extracted hold WNS (ps)
     - +10.8
     - +6.8

Changes of this size come and go between placements, so the grid costs the route nothing that these runs can measure.

Sign-off
--------

The layout above was judged with ``signoff run signoff/rtt_top.toml --only ir,grid``.
The build folder held no sign-off run of the partition, so that run loaded the partitions with nothing, and its ``ir`` figure measures the top's own load alone:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 880 s
   Worstcase IR drop: 1.12e-02 V
   Percentage drop  : 1.59 %
   (VDD, worst at u_estimator.g_bank[2].u_bank.g_macro[7].u_sram.u_macro (680.54, 240.91))

The flow-table SRAMs at the east edge, which dropped 26 mV (3.7%) in the first route's run, are therefore within the top's share on their own load, and so are the top's cells.
A second ``--only ir`` run, with the passing partition sign-off report (``report.json`` and ``power/``) of the integration build copied into the build folder, still loaded each partition with 0 W, and was stopped.
That report was made on another build of the partition, which may be why sign-off would not take its power.
The drop with the partitions loaded therefore rests on the estimate alone (1.56% on VDD, 1.58% on VSS); a top sign-off run beside a partition run on the same build is still to be made.

What is open
------------

* No sign-off run with the partitions loaded has been made on the new grid, see above.
* The DRC deck was not run on the new vias (V5 squares at 0.058 x 0.066 um, V6 arrays under the middle straps) nor on M8, which is 89% covered.
* The partition's own IR run still feeds it every 10.8 um from 2.7 um, as ``TOP_STRAP_PITCH`` sets; the top's M6 straps now cross 0.56 um lower and the middle straps add a row of feeds, so its 0.50% was not run again.
* The estimate leaves the flow-table SRAMs' supply nodes, and cells near them, below zero volts at every stage, with one thread as with four, while sign-off solves them; the cause was not found, so those figures come from sign-off alone.
* Sign-off's model draws a partition's current at the middle of each pin. Pins written in pieces of 10.8 um in the partition's abstract would spread it as the partition really draws it, and the top's figure would then measure the grid instead of the pin row. That change belongs to the partition's flow and needs its whole sign-off again.

The sign-off IR run with the partitions loaded was made later on the closure pass layout (:doc:`top_closure_pass`): 1.56% on VDD and 1.64% on VSS, within the top's 2.0%.
