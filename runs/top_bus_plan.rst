Bus plan measured on the routed top
===================================

The plan gave each top-level bus its width, stations and layers, and budgeted the hops from a first estimate: the longest hop about 345 um and 131 ps with repeaters, and about 187 tracks a layer in a 12 um channel.
``make bus-plan`` now measures every bus on the routed top by query.
It finds each bus by the RTL names of its ports, partition pins and station registers (``flow/bus_plan_buses.tcl``), follows it through repeaters and the few gates that the RTL puts on a hop, and reads the wires, cells and extracted timing of ``6_final.odb``.
It also cuts every channel arm and the quarter of each partition at the cluster centre across at every point, and counts the nets at the busiest cut against the tracks that the power grid leaves.
It writes ``doc/bus_plan.rst``, which the plan includes, in about a minute.

The first measurement ran on the top of commit ``f139eb1``, the layout with the committed constraints in :doc:`top_first_route` (extracted setup -235.9 ps, hold +10.8 ps, 8,224 router violations left), measured by the script of commit ``0c262d9``.

Hops
----

The long hops take three to four times the plan's estimate.
A hop of 270 to 350 um costs 345 to 530 ps from the driving register's output to the next register's input, with up to ten repeaters in series, mostly BUFx2 with BUFx6f and BUFx12f, so the hops that cross the cluster use most of the cycle:

.. code-block:: text

   bus plan: crossbar out, station 2 to station 3        764 ->  1512 pins, 313401 um of wire, 4457 repeaters, delay 526.9 ps
   bus plan: parser, station 2 to station 3              872 ->   872 pins, 280522 um of wire, 4879 repeaters, delay 436.2 ps
   bus plan: shard samples, shard outputs to station 1   276 ->   276 pins,  94536 um of wire, 1148 repeaters, delay 372.5 ps

Five hops miss setup at SS: the crossbar's station 2 to station 3 (-98.7 ps), the register request station into the partitions (-79.2 ps), the partitions' responses to their station (-77.5 ps), the shard samples to their first station (-63.2 ps) and the reset tree's stage 1 to stage 2 (-49.6 ps, 654 um to its farthest flop).
The hops at the ports are short but carry hold buffers: 5,303 of the 6,175 repeaters between the parser pins and station 1, and all 6,694 between the lane outputs and crossbar station 1, are hold buffers, up to twelve in series.

Tracks
------

Every channel arm is 89% to 101% full at its busiest cut on each of its three layers, with the crossbar the largest user of the horizontal arms and the parser and crossbar of the vertical ones.
Over the partitions' corners at the centre, M7 carries more nets than the grid leaves tracks on the east side, where the crossbar, the shard samples and both register buses head for the estimator strip, and 97 and 109 of those nets share a track with another, which are shorts of the unfinished route.
The north corners use only 38% of M6, against 73% and 76% over the south ones.

.. code-block:: text

   bus plan: horizontal channel, west arm      M6  187 tracks,   12 under the grid,  170 nets on  170 tracks
   bus plan: over u_partition_1 (south-east)   M7 1646 tracks,  200 under the grid, 1493 nets on 1396 tracks
   bus plan: over u_partition_3 (north-east)   M7 1646 tracks,  200 under the grid, 1518 nets on 1409 tracks
   bus plan: over u_partition_2 (north-west)   M6 1646 tracks,  120 under the grid,  575 nets on  575 tracks

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Measured
   * - longest station hop
     - about 345 um
     - 353 um (parser station 2 to 3)
   * - its delay with repeaters
     - 131 ps
     - 436 ps; the worst hop 527 ps (crossbar station 2 to 3)
   * - repeaters a hop
     - not planned
     - up to 10 in series on the long hops, up to 12 hold buffers on the port hops
   * - tracks on a channel arm, M6 and M7
     - about 187
     - 187, of which the grid takes 12 on M6 and 20 on M7; 157 to 177 nets at the busiest cut
   * - M7 over the east corners
     - not planned
     - 1,493 and 1,518 nets against 1,446 tracks left
   * - feedthroughs
     - none
     - none among the 2,594 arcs of the partition view

The partition's port budgets of 250 ps in and 200 ps out assume a hop of 131 ps.
The last hops of the parser and the crossbar into the partitions keep to that (122 and 44 ps), but the register buses and the shard samples take 345 to 402 ps between a partition pin and their station, so those budgets do not hold for them on this route.
Two openings for the closure work follow from the counts, neither tried yet: fewer buses over the east corners (the shard samples and register buses could keep to the horizontal channel), and shorter long hops, which the fixed four-cycle latencies leave to placement and repeaters rather than to more stations.

Checks and what is unchecked
----------------------------

``tests/cases/bus_plan/run.sh`` runs the bus plan on a missing database and on a bus list whose register request stations carry a name that the routed top lacks; both fail with their line and write nothing, and the real inputs give a page.
The route is not closed, so the track counts include shorted wires, and the delays will move when the route closes; regenerate the page from the closed layout.
The power grid's tracks are counted at the middle of each region, within one spacing and half a wire of a strap, which leaves the track beside a strap free where the router did not use it.
``scan_en`` is timed with its case analysis removed and an arrival at the clock edge, against the 10 ns shift cycle.
Hops with gates on the way (the valid bits and the export samples) are timed through those gates.
The flow-table SRAM views are typical only, so the export samples' figures are estimates.

Hand-off views
--------------

``make handoff`` now gathers every view that the integration notes list, through ``flow/handoff.sh``.
On the copied layouts it checked the merged top: ``flow/gds.py`` had put the partition's layout into all four instances unchanged.

.. code-block:: text

   build/handoff/rtt_partition.gds: rtt_partition has 1264699 instances, 661161 shapes, 210.600 x 210.600 um
   build/handoff/rtt_top.gds: rtt_top places rtt_partition 4 times, and rtt_partition has 1264699 instances, 661161 shapes, 210.600 x 210.600 um
   wrote build/handoff/rtt_top_own.gds with rtt_partition empty

The top's sign-off reads that merged file, but its whole run on the first layout (:doc:`top_first_route`) printed these notes under ``lvs`` and ``drc``, so the merged GDS is unchecked as merged:

.. code-block:: text

   note: traced to their pins, and not checked inside: rtt_partition
   note: the deck ran on 635 of the die's 3174 windows; --seed draws others

``tests/cases/handoff/run.sh`` gives the top without its partitions as the merged file, and the check refuses it.
The parasitics come from the sign-off command's extraction, the one that its timing judges.
Run alone (``--only parasitics``) at two threads, it passed for the partition in 1,060 s and for the top in 1,770 s, most of it in the timing sessions that confirm every net is annotated, each of the top's holding about 11 GB.
The three corner files of each level are identical, since ASAP7 has one set of RC rules.

``make handoff`` itself was not run from a clean checkout: in this build folder the top's stage stamps predate the change to ``flow/rtt_top/config.mk`` in ``35ca042``, so make began to rebuild the top from synthesis and was stopped, and ``flow/handoff.sh``, which the target runs after building both levels, was run on the copied layouts instead.
``make signoff`` runs ``make handoff`` first, which now adds the extraction alone before the whole run extracts again; reusing the whole run's parasitics would need the hand-off to follow the sign-off.
