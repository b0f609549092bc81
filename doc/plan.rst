Implementation plan
===================

Ashtabula-RTT measures TCP round-trip times for one 3.2 Tb/s pipe of a 51.2 Tb/s switch.
It takes four IPv4 TCP header slots per cycle at 1.5 GHz, remembers the send time of each data segment under a hash of its flow and expected acknowledgment, matches acknowledgments against those entries, and keeps a smoothed RTT and variance for 4,096 flows.
The behaviour at the ports is specified in :doc:`interface`.
This page gives the structure, the clocking, the floorplan and the budgets that implement it in ASAP7, with SS (0.63 V, 100 C) for setup and FF for hold.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Contents
   * - top
     - ``rtt_top``
     - 1
     - parser stations, crossbar, shard-to-estimator stations, estimator, register block, reset synchronizer and tree, top scan chains
   * - partition
     - ``rtt_partition``
     - 4 (``u_partition_0`` to ``u_partition_3``)
     - one lane and one shard, hardened and identical, instantiated with no parameter override

Partition ``p`` holds lane ``p`` and shard ``p``.
Every unit is one module in one file under ``rtl/``.
The SRAMs, the clock gates and the synchronizer sit behind the wrappers ``rtt_sram_sp``, ``rtt_sram_tp``, ``rtt_clock_gate`` and ``rtt_sync``.
``rtt_pkg`` holds the sizing parameter ``STAGES`` and every record's width and field positions.

Clocks, modes and reset
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Uncertainty (hold, setup)
   * - ``clk``
     - ``clk``
     - 666.67 ps
     - 10 ns
     - 8 ps, 20 ps

There is one clock domain.
In ``func`` the constraints hold ``scan_en`` at 0.
In ``shift`` ``scan_en`` is left free as a clocked input, because a clock gate whose test enable is held at 1 passes no edge in the timer and would leave its registers untimed.

``rst_n`` is asynchronous.
It passes ``rtt_sync`` (two flip-flops) and a two-stage register tree, whose second stage drives each partition's synchronous ``rst_n`` and a local reset flip-flop in each top unit.
Each partition registers its ``rst_n`` once.
So every unit leaves reset at the same edge, and the reset window of :doc:`interface` follows.

.. list-table:: Reset release, by edge after ``rst_n`` is sampled high
   :header-rows: 1

   * - Edge
     - Register that takes the released value
   * - 1, 2
     - synchronizer stages
   * - 3, 4
     - tree stages 1 and 2 (partition ``rst_n`` pins)
   * - 5
     - partition reset registers and the top's local reset registers
   * - 6
     - first edge at which a parser record or a register request is accepted
   * - 6 to 261
     - table clear in every shard (256 rows, all macros in parallel), flow-table clear in the first 128

No flip-flop has an asynchronous reset, because no ASAP7 scan flip-flop has one.
Only valid bits, pointers, counters and state are reset.

Clock trees
~~~~~~~~~~~

Each partition builds its own tree from its ``clk`` pin, which lies at the pin corner, with LVT buffers (BUFx12f at the root) and at most 20 registers a leaf.
The SRAM clock pins are taken off the net while the tree is built, because the tree builder would put them on a separate macro tree and clock them well ahead of the registers they talk to.
Each SRAM then gets a buffer of its own beside its clock pin, driven from the input of the nearest leaf buffer, so it is clocked with the registers of that leaf.
The clock pin of each SRAM lies at the top of its pin edge, and no rows stand in the pin channels, so the lower macro of every column is turned over and each clock pin ends next to the rows at a column end.
The partition's timing views carry the tree's insertion delay (about 290 to 390 ps at SS).

The top's tree runs from the ``clk`` pin on the south edge, under the vertical channel, up to the cluster centre, where all four partition clock pins meet.
The tree builder counts each partition with the insertion delay of its view, so the top's registers are clocked about as late as the partitions' own, and the flow-table macros hang on the register tree as the SRAMs do in the partition.
The constraints are read again once the tree is built, so the port budgets count from the mean clock arrival at the registers.

Scan
~~~~

All flip-flops are scan flip-flops, stitched by location after the first global placement into eight chains per partition and eight at the top, balanced to within one flop.
The partitions' chains run between their own ports and the top's ``scan_in`` and ``scan_out`` bits 8 to 39, and the top's own chains use bits 0 to 7.
A chain keeps the registers of one clock branch together, and a lockup latch (transparent low, clocked by the launching branch) joins each change of branch.
No chain ends on a synchronizer's first stage.
In ``func`` the scan inputs reach no register, since ``scan_en`` is 0, so their setup is not timed there, and ``shift`` times the whole chains at 100 MHz.

Pipeline
--------

.. list-table:: Latencies in cycles
   :header-rows: 1

   * - Path
     - Cycles
   * - parser pins to lane input register (station 1, 2, 3, lane input register)
     - 4 registers
   * - lane input register to lane output register (ordering, keys, nine mix lines)
     - 12
   * - lane output register to shard input register, each of the 16 pairs (three crossbar stations)
     - 4
   * - shard input register to ``shard_out_valid``, a probe with no queueing (queue, arbiter, nine mix lines, SRAM, match, combine)
     - 19
   * - ``shard_out_valid`` to ``sample_valid`` (two stations, estimator loop, output register)
     - 8
   * - register access to a top register
     - 3
   * - register access to a partition register, or a ``TIMEOUT`` write
     - 8

A mix line, ``(a - b - c) ^ (c shifted)``, receives ``a - b`` ready from the line before, so each cycle holds one 32-bit adder and an XOR.
The estimator loop computes the next item's error one cycle early, in parallel with the SRTT update, and makes its duplicate test one cycle before the update, so each loop stage holds one compressor and one adder and the forward multiplexer is the last gate before the loop register.
Every partition port is registered inside the partition, and every top station drives only wire and repeaters to the next flip-flop.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Size (um)
     - Per shard
     - Total
   * - table stages
     - ``fakeram_256x64``, single port
     - 16.72 x 42.00
     - 4 x ``STAGES``, 20
     - 80
   * - flow table
     - ``fakeregfile_128x64``, one read and one write port
     - 8.36 x 33.60
     -
     - 32, eight a bank

Both macros have typical views only, so the constraints derate them by 10%: the 218 ps clock-to-output becomes 240 ps.
The kit's behavioural model of ``fakeram_256x64`` ORs a write into the old word and ``fakeregfile_128x64``'s has other ports than its views, so ``tb/models/`` holds models of the project's own.

Size
----

``STAGES`` sets the size: four table macros and one stage pipeline per stage in each shard, with the throughput unchanged.
The plan counted on four stages for about 300,000 cells and 96 macros.
The first full synthesis at four stages gave fewer cells than planned, so the design is built with five, the nearer to 300,000.

.. list-table:: Cells at the first full synthesis (slow corner, LVT and RVT, registers kept, buffers and ties included)
   :header-rows: 1

   * - Level
     - Cells, 4 stages
     - Cells, 5 stages
     - Copies
   * - ``rtt_partition``
     - 48,745
     - 57,266
     - 4
   * - ``rtt_top``
     - 30,197
     - 30,197
     - 1
   * - design
     - 225,177
     - 259,261
     -

As placed, without taps and macros, four stages gave 268,951 cells (51,088 a partition and 64,599 at the top, where repair buffers on the long station hops make up half) and five stages give 307,208 (59,951 a partition and 67,404 at the top, in the run of ``runs/partition_five_stages.rst``).
Five stages therefore come nearest 300,000 cells at both counts.
The design then holds 112 macros (80 table SRAMs and 32 flow-table SRAMs) in place of the 96 planned.
A stage adds about 8,500 cells to each partition.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a near-square sized for 63% starting utilization, routed on M1 to M5 with its supply pins on M5.
A ``fakeram_256x64`` has all its pins on one M4 edge and blocks M1 to M4, so a column holds at most two macros (84 um), and columns stand in facing pairs, one MY beside one R0, with their pin edges across a 6.48 um channel that is open at both ends.
One stage's four macros form one such 2 x 2 group of 39.92 x 84 um.
The groups fill a band along the south edge, away from the pins, and a group that does not fit stands above the band's west end with a street of 12.96 um (two channel widths) between them, into which the lower channels open.

.. list-table:: Partition sizes at five stages
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - standard cells
     - 9,683 um2
     - 57,266 cells from synthesis
   * - keep-out of the two bands
     - 17,384 um2
     - (5 x 39.92 + 2 x 1.08) x (84 + 2 x 1.08), with a 1.08 um halo
   * - core side
     - 207.36 um
     - sqrt((9,683 + 17,384) / 0.63) = 207.27, rounded up to the 1.08 um row and site grid
   * - groups in the south band
     - 4
     - (207.27 - 1.08 - 14.04) / 39.92 = 4.8, leaving 14.04 um of rows for taps at the east edge
   * - height of the stack
     - 202.56 um
     - 6.48 + 2 x 84 + 12.96 + 1.08 + 14.04
   * - die
     - 209.52 um square
     - core and a 1.08 um margin
   * - starting utilization
     - 63.1%
     - cells and keep-outs over the core

The south band stands 6.48 um above the core's edge, so every channel opens at both ends into rows of standard cells.
Signal pins sit only on the north edge (896 pins on M5: shard inputs, then shard outputs and the register bus at the pin corner) and the east edge (428 pins on M4: clock, reset, lane ports and scan, from the corner).
At the top every partition's north edge faces the horizontal centre channel, which leads east to the estimator, and its east edge faces the vertical channel.
The output registers are held at their pins, so the top sees a clock-to-output of about 65 ps.
Taps stand every 25 um against the kit's 30 um rule.
The grid is M1 and M2 rails with M5 straps 0.12 um wide at a 5.4 um pitch, which reach each SRAM's M4 supply bars.

Top
~~~

The four partitions form a 2 x 2 cluster with 12 um channels, turned R0 (south-west), MY (south-east), MX (north-west) and R180 (north-east), so that all four pin corners meet at the cluster centre and no net has to cross to a far edge.
A band of 21.5 um under the cluster holds the port registers of the parser, sample and register ports, and the parser's second stations at the foot of the vertical channel.
An east strip holds the estimator's four banks of eight ``fakeregfile_128x64`` (each bank two facing 2 x 2 groups, 46.4 x 67.2 um), stacked from the strip's foot, with the register block and the reset synchronizer.
The strip is widened until the die is 3:2.

.. list-table:: Top sizes at five stages
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - cluster
     - 431.04 um square
     - 2 x 209.52 + 12
   * - east strip
     - 249.36 um
     - the width that makes the die 3:2, and at least 190 um for the banks, register block and stations
   * - die
     - 682.56 x 454.68 um
     - cluster, south band and strip, with 1.08 um margins (aspect 1.50)

Every top pin is on the south edge.
The 872 parser pins run from the west end field by field in record order, each field from bit 0 up, the four slots of each bit side by side, 0.224 um apart on M5.
``clk`` and ``rst_n`` follow under the vertical channel, then the register port and scan, and last the samples, 0.448 um apart at the east end under the estimator banks that send them.
The top routes signals on M1 to M7, with M6 (horizontal) and M7 (vertical) over the partitions.
Its grid adds M6 and M7 straps over everything and M8 and M9 as the feed from the chip grid.

Bus plan
--------

Every top-level bus runs between stations that stand only in the channels, the south band and the strip. Buses may cross over a partition on M6 and M7, but none enters one except at its own ports, so there are no feedthroughs.
The station flops are placed by ``flow/rtt_top/stations.tcl`` from their pins and their neighbours, and repair adds the repeaters.

.. list-table::
   :header-rows: 1

   * - Bus
     - Width
     - From, to
     - Stations
     - Layers
   * - parser
     - 4 x 218
     - south pins to the four lane inputs on the vertical channel near the centre
     - station 1 over the pins, station 2 at the foot of the vertical channel, station 3 beside each lane input pin, then the lane input register
     - M7 north, M6 across
   * - crossbar
     - 4 x 191 out, 4 x 752 in
     - lane outputs on the vertical channel to shard inputs along the horizontal channel
     - station 1 beside the lane output pins, station 2 spread along the horizontal channel on the lane's own side of the centre, station 3 in a west copy (partitions 0 and 2) and an east copy (1 and 3) between the shard input pins of its two partitions
     - M6 and M7 over the partition corners
   * - shard samples
     - 4 x 69
     - partition pin corners to the estimator banks
     - station 1 where the horizontal channel meets the strip, station 2 in the strip level with its bank
     - M6 east
   * - export samples
     - 388
     - banks to the south pins
     - the output register over the pins
     - M5, M6
   * - register bus
     - 4 x 75 each way
     - register block to the partitions
     - one request and one response station where the horizontal channel meets the strip
     - M6

A 12 um channel holds about 187 tracks on each of M6 and M7, and every crossbar bit crosses the centre, so the crossbar must cross over the partition corners, as review row R11 found.
Each crossbar station 2 flop therefore stands on its own lane's side of the centre, halfway to the nearer station 3 that it feeds, so the flops of a lane spread along the channel instead of crowding the crossing.
This lengthens the hop from station 1 and sends the far-side wire back across the centre, about 46 mm of wire in all (review row R23), but it takes the flops out of the crossing.
Placement times every wire as on M6 and M7, where the router takes the long nets, so that repair does not fill the channels with repeaters for hops that the upper layers carry in one span.
With both, the global route of the placed top has no more than a few dozen overflowing gcells, against 6% of the die before (:doc:`../runs/top_station2_spread`).

Port budgets
------------

The top's own ports take the budgets that the limits give: 267 ps on the parser inputs, 300 ps on the sample outputs, 333 ps each way on the register port and on other functional ports, and 4 ns each way in shift.
A BUFx4 drives every input and every output sees 10 fF.

Each partition port except scan meets a top station, which drives only wire and repeaters.
The partition's budgets follow from that station at SS with the late derate.

.. list-table::
   :header-rows: 1

   * - Partition input
     - ps
   * - station clock-to-output (SDFH into about 4 fF)
     - 84
   * - longest hop, 345 um with repeaters
     - 131
   * - station clock against the partition's mean arrival
     - 30
   * - budget (245 rounded up)
     - 250

.. list-table::
   :header-rows: 1

   * - Partition output
     - ps
   * - longest hop
     - 131
   * - station setup
     - 30
   * - clock skew
     - 30
   * - budget (191 rounded up)
     - 200

So the partition keeps 397 ps from an input pin to its register and 447 ps from its register to an output pin.
The scan ports run to the top pins without a station, so in ``func`` they take the top's 333 ps plus about 200 ps of top wire, 533 ps each way, and in ``shift`` 4.3 ns.
``signoff/rtt_partition.budgets.toml`` holds the partition to these figures.

Power
-----

The static drop limit of 3% per rail is shared out as 1.0% in each partition and 2.0% in the top.
The two drops add, and the top's grid carries the current of all four partitions besides its own, so the top takes the larger share.
The partition measures 0.50% (3.5 mV) of its 1.0%.

Every SRAM is taken as 2.5 mW, which sign-off adds to the macro's Liberty power.
The kit's macro views also carry clock-pin energy (about 4 mW each at 1.5 GHz), which would count that power twice, so the IR runs are given run-time copies of the macro views without their power tables, made by the flow, and each SRAM counts exactly 2.5 mW.
The top's IR run loads each partition's supply pins with that partition's whole power from its own run, cells and SRAMs alike, so the grid over the cluster carries the current that the partitions really draw.
Note that sign-off draws a partition's current at the middle of each of its supply pins, which are the partition's M5 straps, each the full height of the partition.
The top's drop is therefore measured from the bumps to those middles, and every pin needs a via to the top's grid close to its middle.

The chip feeds the top from flip-chip bumps on M9.
Each rail's bumps stand 43.2 um apart in both directions, the VSS rows moved by half that from the VDD rows.
The columns keep the places they had when each net's M9 straps repeated every 21.6 um, so the chip's bump map does not change with the grid.
Each bump is a 16 um pad that feeds every M9 strap of its net that lies under it (two or three) at points 1 um apart.
A partition is fed where the top's M6 straps cross its M5 straps, every 10.8 um and on the straps across its middle.
``make power-sources`` writes these feed points into ``signoff/rtt_top.power.toml`` and ``signoff/rtt_partition.power.toml`` from each level's power grid, and ``make macro-views`` writes the macro views without power.
``make DESIGN_NAME=rtt_top ir-estimate`` solves the top's grid with the same resistances, feed points and partition loads as sign-off, on the DEF of the power grid stage (``IR_STAGE`` names another), in about four minutes a rail.
Its figures for the flow-table SRAMs and the cells near them are far off (supply nodes below zero volts, for a cause not yet found), so judge those in sign-off.

Top grid
~~~~~~~~

Each partition draws 82.9 mW, 118 mA on each rail at 0.7 V, and has 40 supply pins on each rail, so each pin carries 2.96 mA.
The whole top drew 451 mW in the first route's IR run, 644 mA a rail over 160 bumps.
The top's share of 2.0% is 14 mV.
The sheet resistances are sign-off's (M5 0.463, M6 0.380, M7 to M9 0.401 ohm a square), and every cut counts 11.8 ohm on V5, 8.2 on V6 and V7 and 6.3 on V8, whatever its size.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps (width, pitch for each net)
     - Derivation
   * - M6 across each partition row's middle
     - VSS, VDD and VSS, 0.544 um with 0.16 um gaps
     - In the first route's run the nearest M6 strap crossed the pins 4.94 um from their middle, a piece of 19.1 ohm of the 0.12 um pin that carried 1.6 mA (30 mV), with 7 mV more in the two-bar via under it. VDD now crosses at the middle and VSS 0.70 um on each side (2.7 ohm of pin, two paths in parallel).
   * - V5 onto the pins
     - 2 x 8 square cuts at 0.058 x 0.066 um under a 0.544 um strap, 2 x 4 under 0.288 um
     - 16 cuts give 0.74 ohm, 2.2 mV for one pin, where the two 0.288 um bars of the wide-strap rule counted 5.9 ohm.
   * - M6
     - 0.288 um every 10.8 um, as before
     - The straps are moved by 0.56 um, so that no pair centre stands within 1.47 um of a row's middle, clear of the middle straps.
   * - M7
     - 0.544 um every 10.8 um, as before
     - The middle strap carries each pin's current along M6 (0.70 ohm/um) to the nearest M7 strap of its net, up to 5.4 um away. M7 at 5.4 um saved 1.3 mV in the estimate, but it takes about five more tracks in every 10.8 um over the partition corners, where the crossbar crosses.
   * - M8
     - 0.48 um every 1.08 um, from 1.6 um every 21.6 um
     - Each M7 strap lifts the current of about two pins (5.9 mA) to M8. At 1.08 um an M8 strap of each net lies within 0.54 um of every M7 crossing, where before the nearest could be 10.8 um away on M7 (0.74 ohm/um). Straps under 0.5 um wide need only 0.04 um gaps, against 1.0 um beside a wide one, and M8 carries no signals.
   * - M9
     - 1.6 um every 5.4 um, from every 21.6 um
     - A row's 118 mA spreads through M8 and M9 to the bumps. With M8, the mesh has 0.9 ohm a square across and 1.35 along M9, against 5.4 each way before, and a bump's pad covers two or three straps of its net.

The M6 and M7 straps take these routing tracks (0.064 um pitch) from the buses, counting the rule's 0.072 um gap to a wire on each side:

.. list-table::
   :header-rows: 1

   * - Layer
     - Over the partition corners
     - Elsewhere over the partitions
   * - M6
     - 13 of 169 tracks in every 10.8 um, as before
     - 33 more tracks in each of the two middle rows (y 127.9 and 350.5 um), about 110 um from the cluster centre
   * - M7
     - 22 of 169 tracks in every 10.8 um, as before
     - the same

RTL freeze
----------

The RTL is frozen as it stands at commit ``cb25016``, the last change to ``rtl/`` and to the design lists in ``designs/``.
Coverage is then 100% of lines and branches at both levels, with no exclusions, and the mutant runs kill 29 of 30 at the top and 28 of 30 in the partition (18 and 20 of 20 in control logic).
A later change to the RTL needs a reason from a report, a review or a failing test, named in its commit.
