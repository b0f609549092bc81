Integration notes
=================

This page is for the team that places Ashtabula-RTT in the switch pipe.
The block is one top level, ``rtt_top``, with four copies of the hardened partition ``rtt_partition`` inside it, turned R0, MY, MX and R180 so that their pin corners meet at the centre of the cluster.
You receive it as the views below, which ``make handoff`` builds.

``make handoff`` at this commit builds the layout of commit ``c2d0e88``: the RTL with the mend of paused traffic (``cac7a80``) and the partition's hold repaired once more in ``shift`` on its routed wires.
That layout has not been through a whole ``make signoff``; on its partition the sign-off command's ``slack`` check alone passed (setup +13.2 ps, hold +10.6 ps at FF in ``shift``), and its top ended the flow's ECO at +4.90 ps setup and +7.02 ps hold.
One run of ``make signoff`` on a clean checkout of ``cac7a80``, the layout before that repair, failed the partition's sign-off on hold in ``shift`` at FF (-3.8 ps on ``scan_en`` into lane SE pins), did not judge the top, whose sign-off the machine stopped for want of memory, and missed setup across both levels flat by 4.9 ps at SS on the register port's inputs, worst on ``reg_addr[1]`` into ``u_regs.addr_q[1]``; its hand-off, target checks and scan shift passed (:doc:`../runs/pause_release`).
Read with the partitions flat, those inputs' budgets of 333 ps therefore do not hold on that layout, and they have not been timed flat on the layout of ``c2d0e88``.
The last layout signed off as a whole, flat timing included, is release 1.2, commit ``8884a1f``, of the RTL before the mends (:doc:`../runs/release_1_2`).

Views
-----

``make handoff`` builds each level to GDS if it is not built yet, together with the partition's abstract and timing views, and then runs ``flow/handoff.sh``, which gathers every view in ``build/handoff/``.
From a clean checkout it first builds both levels to GDS, and where no sign-off run is newer than a level's layout it runs the sign-off command's extraction alone for that level (``--only parasitics``), which took 18 minutes for the partition and 30 for the top at two threads.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Built by
     - Corner, mode
     - Checked by
   * - ``rtt_top.gds``
     - the flat layout: the top with the four partitions' layout merged in
     - ``make top-gds`` (``flow/gds.py``)
     -
     - ``flow/handoff_gds.py``, and the top's sign-off ``drc`` and ``lvs`` in part (see below)
   * - ``rtt_top_own.gds``
     - the top alone, with the ``rtt_partition`` cell left empty
     - ``flow/handoff_gds.py``
     -
     - none
   * - ``rtt_partition.gds``
     - the partition
     - ``make partition-gds``
     -
     - the partition's sign-off ``drc`` and ``lvs``
   * - ``rtt_partition.lef``
     - the partition's abstract: pins on M4 and M5, obstruction over M1 to M5
     - ``make partition-abstract``
     -
     - the top's sign-off ``macros`` (LEF against Liberty and model)
   * - ``rtt_partition_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - the partition's timing views, each corner written in a session of its own on the flow's extraction, from an SDC without the slow driving cell
     - ``make partition-abstract``
     - SS (0.63 V, 100 C), TT, FF
     - the top's sign-off ``corners`` and ``slack``, which time the partition through them
   * - ``rtt_top.v``, ``rtt_partition.v``
     - each level's routed netlist without taps, fill and decap
     - ``flow/handoff_views.tcl`` from ``6_final.odb``
     -
     - ``make equiv`` proves the netlist that the flow writes from the same database
   * - ``rtt_top_physical.v``, ``rtt_partition_physical.v``
     - the same netlists with every physical cell
     - ``flow/handoff_views.tcl``
     -
     - none
   * - ``rtt_top_ss.spef``, ``_tt.spef``, ``_ff.spef``, and the same for ``rtt_partition``
     - each level's parasitics from the sign-off command's extraction
     - ``signoff run ... --only parasitics``, or the level's last whole sign-off run if it is newer than the layout
     - one set of RC rules for all three corners
     - the sign-off ``parasitics`` check
   * - ``rtt_top_func.sdc``, ``rtt_top_shift.sdc``, and the same for ``rtt_partition``
     - each level's constraints as the timer reads them from ``constraints/LEVEL.sdc`` with ``MODE`` set, on the routed tree, so that every port delay counts from a register's clock pin
     - ``flow/handoff_views.tcl``
     - ``func`` (666.67 ps), ``shift`` (10 ns)
     - the sign-off ``sdc``, ``exceptions`` and ``constrained`` checks of the source constraints
   * - ``rtt_top_pins.csv``, ``rtt_partition_pins.csv``
     - every pin with its direction, layer, edge and place, in order along each edge
     - ``flow/handoff_views.tcl``
     -
     - ``make check-floorplan`` holds the pin order and sides

The parasitics are the sign-off command's, not the single file that the flow's final stage writes (``6_final.spef``), because they are what the sign-off and flat timing judged the design on, so your timing starts from the same wires as the signed figures.
The flow's file is extracted from the router's own database, and it also feeds the partition's timing views.
ASAP7 has one set of RC rules, so the three corner files are the same, and the corner lies in the Liberty files alone.
They are named by corner so that your scripts read them as they would read a kit with several.

The port delays in the SDC files count from the clock pins of two registers, by ``-reference_pin``, so you must read them with propagated clocks on the routed layout.
The late delays (``-max``) count from the register whose arrival on the routed tree lies nearest the mean arrival of the level's registers at SS, and the early delays (``-min``) from the register nearest the mean at FF, which is how sign-off takes them when it times one corner at a time.
``make handoff`` picks both on the flow's extraction and prints them in its line for each file.
On the layout of commit ``cac7a80`` the late ones count from ``g_shard[3].u_sample_station_2.data_q[23]`` and the early ones from ``u_parser.g_lane[1].u_station_2.data_q[25]`` at the top, and from ``u_shard.queue_drops[51]`` and ``u_shard.g_queue[0].u_queue.g_entry[6].word[118]`` in the partition.
On the layout of ``860ca2d`` sign-off, on its own extraction, took other registers near the same means (``u_estimator.g_bank[2].u_bank.result_rtt_q[12]`` at SS and ``u_estimator.g_bank[2].u_bank.retire_state_q[16]`` at FF at the top), and the files have not been read back against the sign-off parasitics on this layout.

For timing across both levels, read both netlists, link the top, and read each level's parasitics, the partition's once for every instance with ``read_spef -path u_partition_K`` (``make flat-timing`` does this).
The top's own sign-off times the partition through its Liberty views only.

The merged GDS
~~~~~~~~~~~~~~

``flow/gds.py`` reads the top's final DEF with every cell left empty and fills each cell from its own GDS, the partition's included, and fails on any cell left empty except the SRAM macros, which have no layout in the kit.
``flow/handoff_gds.py`` then opens ``rtt_top.gds`` and checks that the top places the ``rtt_partition`` cell four times and that the merged cell has the same instances and size as ``rtt_partition.gds``.
On the layout of commit ``8884a1f`` it found the partition placed four times, and the merged cell equal to the partition's own layout (1,266,689 cell instances and 660,334 shapes, 210.6 um square).

The top's sign-off reads ``build/rtt_top/6_final.gds``, the merged file (``[files] gds`` in ``signoff/rtt_top.toml``), with the partition declared by its own LEF, GDS and Liberty.
Its ``lvs`` traces the merged file's metal to every pin but takes the partition only to its pins ("traced to their pins, and not checked inside: rtt_partition"), and its ``drc`` runs the deck on 626 of the die's 3,128 windows of 10 um.
So the merged GDS is unchecked as merged.
Inside the partitions it is the partition's own GDS, which passed DRC and LVS in the partition's sign-off (:doc:`../runs/release_1_2`), and ``flow/handoff_gds.py`` shows that the merge put that GDS in unchanged.
What no run has checked is the flat file as a whole: the spacing between the top's wires and the partitions' shapes outside the sampled windows, and connectivity through a partition.
On the layout of ``8884a1f`` the top's ``drc`` and ``lvs`` pass on the merged file as they read it (:doc:`../runs/release_1_2`).

Pins
----

Every signal pin of the top is on the south edge, on M5, from west to east in this order (``rtt_top_pins.csv`` has each one).
The figures are from the release 1.2 layout, as ``make handoff`` writes them at commit ``11742e9``, which keeps the layout of ``8884a1f``.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - From x (um)
     - To x (um)
   * - ``parser_valid``
     - 4
     - 2.2
     - 2.9
   * - ``parser_src_addr``, ``parser_dst_addr``, ``parser_src_port``, ``parser_dst_port``, ``parser_seq``, ``parser_ack``, ``parser_flags``, ``parser_payload_len``, ``parser_timestamp``
     - 868
     - 3.2
     - 216.5
   * - ``clk``, ``rst_n``
     - 2
     - 217.2
     - 218.2
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - 83
     - 430.2
     - 466.9
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 81
     - 467.3
     - 503.2
   * - ``sample_valid``, ``sample_data``
     - 388
     - 503.6
     - 677.0

The parser fields run in record order, each from bit 0 up, with the four slots of each bit side by side (bit 4i + s of a port is bit i of slot s), 0.24 um apart with a wider step of 0.288 um about every eight pins.
The register port, scan and the samples stand 0.448 um apart on average (steps of 0.432 and 0.48 um on the M5 tracks), and the samples end at the core's east end, under the estimator banks that send them.
The supplies enter on M9 over the whole die.

The partition has its signal pins on two edges, which face the cluster centre at the top.
The north edge (M5) holds ``shard_in_valid``, ``shard_in_record`` (748), ``shard_out_valid``, ``shard_out_sample`` (68) and the register bus (``csr_*``, 75) from west to east.
The east edge (M4) holds, from the south, ``scan_out``, ``scan_in``, ``scan_en``, ``lane_out_record`` (187), ``lane_out_valid``, ``lane_in_record`` (217), ``lane_in_valid``, ``rst_n`` and ``clk`` at the corner.

Clock
-----

There is one clock, ``clk``, with no divided or generated clock.
The figures are midway between the early and late derated arrivals on the top's extracted tree, on the layout of ``8884a1f`` (:doc:`../runs/top_eco_review`), with the partitions timed through their views.

.. list-table::
   :header-rows: 1

   * - Point
     - Clock arrival after the ``clk`` pin at SS (ps)
     - At FF (ps)
   * - the four partitions' ``clk`` pins
     - 230.2 to 231.1
     - 150.6 to 151.4
   * - the partition's port registers, after its ``clk`` pin
     - 309.2 to 338.1 on an ideal edge, and about 8 ps more at the top's pin slew
     - 191 to 213
   * - parser port registers
     - 566.8 mean, 561.6 to 573.1
     - 360.1 mean, 353.2 to 366.8
   * - sample output registers
     - 552.8 mean, 539.3 to 559.4
     - 354.5 mean, 346.9 to 358.5
   * - register port registers
     - 546.2 mean on the inputs, 544.0 mean on the outputs
     - 351.5 and 349.8

The partition's views give its port registers' arrival as the clock pin's insertion delay, so a top that you build around it can clock its own boundary registers with them.
The port budgets count from the mean arrival at the block's registers, so the neighbours' clock must arrive that much later than the ``clk`` pin for the budgets below to hold.
In flat timing on the sign-off command's parasitics of release 1.2, the boundary registers' mean lies at 557.5 ps at SS and 352.9 ps at FF, and every boundary register lies within the 30 ps skew limit.

Port budgets
------------

The budgets are the specification's, counted from the mean clock arrival at the port registers, with a BUFx4 driving each input and 10 fF on each output.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func`` (ps)
     - ``shift``
     - Measured
   * - ``parser_*`` inputs
     - 267
     - 4 ns
     - setup +56.5 ps to the first station (``make bus-plan``, layout of ``8884a1f``)
   * - ``sample_*`` outputs
     - 300
     - 4 ns
     - setup +161.5 ps (``make bus-plan``); hold is met in the top's sign-off
   * - ``reg_*``, each way
     - 333
     - 4 ns
     - setup +24.3 ps in and +120.9 ps out (``make bus-plan``)
   * - ``scan_in``, ``scan_out``
     - 333
     - 4 ns
     - timed in ``shift``; in ``func`` no register reads them
   * - ``rst_n``
     - bounded to 666.67 to the synchronizer, no hold check
     -
     - asynchronous, see below

The partition's own budgets, for a top that you build around it, are 250 ps in and 200 ps out at every port that meets a top station, 533 ps each way on its scan ports in ``func``, and 4.3 ns in ``shift`` (``signoff/rtt_partition.budgets.toml``, derived in :doc:`plan`).
It meets them with a port skew of 39 ps (:doc:`../runs/partition_first_route`).

``rst_n`` is asynchronous and is synchronized inside.
Hold it low for at least 8 cycles with the clock running; the reset window of :doc:`interface` gives the exact edges.

Power and IR drop
-----------------

Both supplies, ``VDD`` and ``VSS``, come in on M9 straps from flip-chip bumps, 16 um pads on a 43.2 um grid with VDD and VSS rows offset by half that, as the plan's power section describes.
The top's IR run feeds each rail at 7,990 points on M9 under 160 bumps (``signoff/rtt_top.power.toml``), and the partition's run feeds each rail at 780 points on its M5 straps, where the top's M6 straps cross them (``signoff/rtt_partition.power.toml``), both written by ``make power-sources``.
Each SRAM counts 2.5 mW, and the static-drop limit of 3% per rail is shared out as 1.0% in the partition and 2.0% in the top, since the drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Power at the workload
     - Static drop
     - Run
   * - ``rtt_partition``
     - 81.1 mW, each of four
     - within its 1.0% on each rail (0.50%, 3.5 mV, on the layout of ``3e4279a``, :doc:`../runs/partition_first_route`)
     - partition sign-off ``ir``, :doc:`../runs/release_1_2`, commit ``8884a1f``
   * - ``rtt_top``
     - 442 mW with the four partitions
     - 1.52% on VDD and 1.61% on VSS (10.7 and 11.3 mV), within its 2.0%
     - top sign-off ``ir``, :doc:`../runs/release_1_2`, commit ``8884a1f``

The top's IR run loads each partition's supply pins with the partition's whole power from its own run.

Scan
----

``scan_en`` selects shift for every flip-flop and opens every clock gate.
Shift at up to 100 MHz.
There are 40 chains between ``scan_in[k]`` and ``scan_out[k]``: bits 0 to 7 are the top's own, and bits 8k + 8 to 8k + 15 belong to partition k.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops a chain
     - Lockup latches
   * - ``scan_in[7:0]`` to ``scan_out[7:0]``, the top
     - 1,251
     - 96 in all
   * - ``scan_in[8k+15:8k+8]`` to ``scan_out[8k+15:8k+8]``, partition k
     - 2,594 or 2,595
     - 387 a partition

The figures are from ``3_scan_chains.txt`` of each level's layout at commit ``99943f4``, whose placement and scan stitching the layout of ``8884a1f`` keeps.
A full load takes 2,595 shift cycles, set by the partitions' chains.
Every scan flip-flop of the kit has only an inverting output, so a chain inverts the data once for each flip-flop it passes.
The chain order of each level is written to ``build/LEVEL/3_scan_chains.txt``, and ``tests/scan/run.sh`` shifts a pattern through every chain of a netlist.
