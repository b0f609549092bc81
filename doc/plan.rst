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
Before the rework of the shard (see Shard), the partition's port registers, the 1,283 registers that a data input reaches or that drive a data output, were clocked 309 to 338 ps after its ``clk`` pin at SS (mean 323.9 ps) and 191 to 213 ps after it at FF, and its 20,773 registers at 322.3 ps on average at SS, with 367 ps on the tree's longest path.
The first build with the rework clocked them about 21 ps earlier (302.8 ps on average at SS and 189.8 ps at FF), and the top's ECO then left the register bus into the partitions 25 ps short of setup (row R71 of :doc:`design_review`).
The clock tree stage therefore delays the tree's root by whole BUFx4 buffers to the mean register insertion of 372 ps that the stage estimated before the rework: one buffer, which takes the port registers to 331.4 ps at SS and 206.2 ps at FF as routed at ``e3229a5``, and all registers to 329.2 ps at SS.
The top's figures below come from layouts before the rework.
The abstract stage writes the port registers' mean arrival into the partition's timing views as the clock pin's insertion delay, in place of the tree's longest path, because the top must clock its boundary registers with the port registers and not with the partition's deepest leaf.

The top's tree runs from the ``clk`` pin on the south edge, under the vertical channel, up to the cluster centre, where all four partition clock pins meet.
The tree builder counts each partition with the insertion delay of its view, so the top's registers are clocked with the partitions' port registers, and the flow-table macros hang on the register tree as the SRAMs do in the partition.
The builder balances on estimated wires, and the routed wires add different delays to the long branches to the cluster centre and to the short ones of the east strip: in release 1.0 the east strip's stations, the register block and the estimator were clocked about 40 ps before the partitions' port registers.
The ECO therefore measures the routed tree at SS and moves the top's registers toward the partitions' registers.
The partitions' registers are clocked at their clock pins' arrival plus the view's arrival at the slew seen at those pins, which is 8.1 ps more than on the ideal edge that the view stage measures.
First, each leaf with a register more than 18 ps after that arrival takes a ``BUFx12f``, or its parent does where the leaf has one already, and the tree is timed again after each pass, since the larger inputs slow the leaves beside them.
Where both have it, the leaf gets a copy of its parent to itself, whose net takes the tree's non-default rule.
The 12 ps kept back from the 30 ps limit is for the routing that the swapped cells need, which clocked one leaf's registers 15 ps later than the ECO had timed them.
Then each top branch that reaches no partition and arrives early is delayed by whole buffers (``BUFx4``) at its input, toward the partitions' mean register arrival on an ideal edge (their clock pins' arrival plus the mean of all their registers above).
The ECO counts 20 ps for each of these buffers, where one measured 39.6 ps at SS on the routed top, and it adds nothing to a branch where more than one register in ten would then lie over 30 ps late (rows R34 to R36 of :doc:`design_review`).
Timing each buffer in place was tried and taken back, because it moved the register block's clock away from the hold padding of its inputs (:doc:`../runs/top_eco_review`).
With the top's registers at the partitions' mean, the mean clock arrival that the port budgets count from is the same for the top alone as for both levels timed flat (:doc:`../runs/top_clock_balance`, :doc:`../runs/top_late_leaves`).

The top's insertion delay follows from the partition's.
On the layout of ``99943f4`` the tree reaches the four partition clock pins at 230.5 to 231.3 ps at SS, the partitions' registers are clocked at 561.8 to 562.8 ps on average, and flat timing puts the boundary registers' mean at 561.6 ps at SS and 354.3 ps at FF (:doc:`../runs/top_late_leaves`).
The skew budget comes from the port budgets below, which allow 30 ps between a station's clock and the partition's mean arrival.
Every boundary register of both levels must therefore lie within 30 ps of the boundary registers' mean, at SS and at FF.
The partition's port registers lie from 14.7 ps before to 14.2 ps after their own mean at SS, which leaves the top's branches about 15 ps on either side of it.
Flat timing measures both bars (``make flat-timing``).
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
   * - register access to a top register (address decode, read multiplexer, port register)
     - 4
   * - register access to a partition register, or a ``TIMEOUT`` write
     - 8
   * - table flush, cycles without a grant from the marked queue head (see Shard)
     - 273
   * - window for records from before a step, after the step's edge or after a flush ends
     - 8,191

A mix line, ``(a - b - c) ^ (c shifted)``, receives ``a - b`` ready from the line before, so each cycle holds one 32-bit adder and an XOR.
The estimator loop computes the next item's error one cycle early, in parallel with the SRTT update, and makes its duplicate test one cycle before the update, so each loop stage holds one compressor and one adder and the forward multiplexer is the last gate before the loop register.
Every partition port is registered inside the partition, and every top station drives only wire and repeaters to the next flip-flop.
A station gates its data clock only from an enable register of its own, because an enable that crosses a whole hop arrives too late for the gate, whose clock comes early.
The valid therefore runs one station ahead of the data: parser station 2 takes the valid pins directly, crossbar station 2 the lane's output valid, and the last station of each chain puts the valid back beside its data.
A station whose valid comes from the pins, a partition register or a far unit cannot see it a cycle ahead, so it loads every cycle without a gate: parser and crossbar stations 1, both sample stations, both register bus stations and the sample output register.

Shard
-----

The shard's time, its expiry and the handling of repeated ACKs were reworked after RTL freeze, to the rules of :doc:`interface` (Tables, Shard time, Table flush and Expiry), and a review of those rules led to the window after every step, the scrubber hold and the starvation guard.
The rework adds the parts below to the queues, the arbiter and the table stages, and keeps the shard's pipeline as it was.

.. list-table:: Shard parts for time, flush and repeated ACKs
   :header-rows: 1

   * - Part
     - Place
     - Contents
   * - shard time
     - beside the issue register
     - A 24-bit count that advances 2 ns every 3 cycles from a free-running phase counter. The timestamp in the issue register is compared with it, and it moves at the next edge.
   * - reference count
     - beside the shard time
     - A second count on the same phase, loaded only with the first timestamp, the flush's timestamp, and the time once every stage has ended a pass since its last load (one bit a stage keeps the passes).
   * - previous time and window
     - beside the shard time
     - The time as it stood before the last step, still advancing, and a 13-bit counter of the 8,191 cycles of the window, which a flush holds open.
   * - step marks
     - at each lane queue input
     - Three 24-bit differences of the arriving timestamp, to the time, the reference count and the previous time, and one mark bit for each queue word and for the head. The marks stand apart from the gated queue words, so that the end of a flush clears them all in one cycle.
   * - flush sequencer
     - beside the table clear
     - A marked queue head stops the arbiter and loads the time. A flag and a 4-bit counter then drain the pipeline for 16 cycles and start the row counter of the clear after reset.
   * - invalidation places
     - in each table stage
     - Eight places of an entry number and a valid bit for the entries that probes have matched. A place is written back on a cycle that the operations and the scrubber's own writes leave free on its macro, freed without a write when an insert rewrites its entry, and emptied by a table clear.
   * - compares against earlier probes
     - in each table stage's read pipeline
     - Each probe's entry is compared with the places and with the four probes ahead of it (request, read, compare and match registers), and each of those is settled once its own match is known. A probe does not match an entry that an earlier probe matched and has not yet written back, unless an insert rewrote it in between.
   * - scrubber hold
     - in each table stage
     - While the window is open, an expired entry that the walker reads is not put among the scrubber's pending writes.
   * - starvation guard
     - in each table stage and at the arbiter
     - A 6-bit count of the cycles in which the walker cannot read, and a registered pulse at every 64th, which disables the arbiter for one cycle.

The rework cost the partition about 10,700 cells at synthesis, and each of the five stages holds its own invalidation places, compares and guard count.
The figures after it come from the partition's first build with the reworked RTL.

.. list-table:: Partition before and after the rework
   :header-rows: 1

   * - Quantity
     - Before
     - After
     - Source
   * - cells at synthesis
     - 57,266
     - 67,995
     - synthesis report
   * - registers at synthesis
     - 20,753
     - 21,675
     - synthesis report
   * - cell area with the 20 macros
     - 23,442 um2
     - 24,668 um2
     - synthesis report
   * - standard cells in the floorplan
     - 9,683 um2
     - 10,909 um2
     - floorplan log
   * - starting utilization in the 208.44 um core
     - 62.4%
     - 65.3%
     - floorplan log

The partition keeps the core that was sized at RTL freeze (see Floorplan), so it now starts above the specification's 63%.
That build placed 72,853 cells without taps and macros.
Synthesis estimated the layout to miss the 667 ps clock by 17 ps, where it had met it with 1 ps to spare, because the walker's read enable now also waits for the invalidation places and feeds the guard's count (from a stage's pending-write pointer to its walker's entry counter).
With the root delay of Clock trees, the routed partition of ``e3229a5`` meets setup by 16.0 ps at SS and hold by 7.0 ps at FF in the flow, and the sign-off command's ``slack`` and ``electrical`` checks pass on it (:doc:`../runs/shard_time_mend`).

The latencies of the Pipeline table do not change, but the shard now grants nothing in some cycles.
A table flush takes 273 cycles without a grant, from the cycle in which the marked record is at its queue head: that cycle, 16 cycles to drain the pipeline and 256 to clear the tables.
Its queues hold at most 8 records a lane meanwhile, so records that reach the shard beyond those are dropped.
The starvation guard takes one cycle, two cycles after the 64th cycle in which a stage's walker could not read, and its free macro cycle reaches the stage 12 cycles later.
It acts only under traffic that keeps one macro of a stage busy.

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

As placed, without taps and macros, four stages gave 268,951 cells (51,088 a partition and 64,599 at the top, where repair buffers on the long station hops make up half) and five stages gave 307,208 (59,951 a partition and 67,404 at the top, in the run of ``runs/partition_five_stages.rst``).
Five stages therefore came nearest 300,000 cells at both counts.
The design then holds 112 macros (80 table SRAMs and 32 flow-table SRAMs) in place of the 96 planned.
A stage adds about 8,500 cells to each partition.
The rework of the shard (see Shard) later added about 10,700 cells to each partition at synthesis.
In the first build with it the design synthesizes to 300,727 cells (four partitions of 67,995 and 28,747 at the top) and places about 348,000 without taps and macros (72,853 a partition and 56,799 at the top).

Floorplan
---------

Partition
~~~~~~~~~

The partition is a near-square, sized at RTL freeze for 63% starting utilization and kept at that size since, routed on M1 to M5 with its supply pins on M5.
A ``fakeram_256x64`` has all its pins on one M4 edge and blocks M1 to M4, so a column holds at most two macros (84 um), and columns stand in facing pairs, one MY beside one R0, with their pin edges across a 6.48 um channel that is open at both ends.
One stage's four macros form one such 2 x 2 group of 39.92 x 84 um.
The groups fill a band along the south edge, away from the pins, and a group that does not fit stands above the band's west end with a street of 12.96 um (two channel widths) between them, into which the lower channels open.

.. list-table:: Partition sizes at five stages
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - standard cells at RTL freeze
     - 9,683 um2
     - 57,266 cells from synthesis, which sized the core
   * - keep-out of the two bands
     - 17,442 um2
     - (5 x 39.92 + 2 x 1.08) x (84.288 + 2 x 1.08), two macros and their 0.288 um gap a column, with a 1.08 um halo
   * - core side
     - 208.44 um
     - sqrt((9,683 + 17,442) / 0.63) = 207.50, rounded up to the 1.08 um row and site grid
   * - groups in the south band
     - 4
     - (207.50 - 1.08 - 14.04) / 39.92 = 4.8, leaving 14.04 um of rows for taps at the east edge
   * - height of the stack
     - 203.14 um
     - 6.48 + 2 x 84.288 + 12.96 + 1.08 + 14.04
   * - die
     - 210.6 um square
     - core and a 1.08 um margin
   * - starting utilization
     - 65.3%
     - (10,909 + 17,442) / 208.44^2, cells and keep-outs over the core, with the 10,909 um2 of standard cells after the rework of the shard (62.4% at RTL freeze)

The south band stands 6.48 um above the core's edge, so every channel opens at both ends into rows of standard cells.
Signal pins sit only on the north edge (896 pins on M5: shard inputs, then shard outputs and the register bus at the pin corner) and the east edge (428 pins on M4: clock, reset, lane ports and scan, from the corner).
At the top every partition's north edge faces the horizontal centre channel, which leads east to the estimator, and its east edge faces the vertical channel.
The output registers are held at their pins, so the top sees a clock-to-output of about 65 ps.
Taps stand every 25 um against the kit's 30 um rule.
The grid is M1 and M2 rails with M5 straps 0.12 um wide at a 5.4 um pitch, which reach each SRAM's M4 supply bars.

Top
~~~

The four partitions form a 2 x 2 cluster with 12 um channels, turned R0 (south-west), MY (south-east), MX (north-west) and R180 (north-east), so that all four pin corners meet at the cluster centre and no net has to cross to a far edge.
A band of 21.5 um under the cluster holds the port registers of the parser, sample and register ports, and the parser's second stations, event registers and counters at the foot of the vertical channel.
An east strip holds the estimator's four banks of eight ``fakeregfile_128x64``, stacked from the strip's foot against the east edge, with the register block and the reset synchronizer.
The strip is widened until the die is 3:2, or until the die reaches its area goal of 310,400 um2, whichever comes first.
With the partitions of 210.6 um that the partition's layout now gives, the area goal stops the strip first.

.. list-table:: Top sizes at five stages
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - cluster
     - 433.15 um square
     - 2 x 210.6 + 11.952
   * - core height
     - 454.68 um
     - 433.15 + 20.52 for the band, rounded up to 1.08 um
   * - east strip
     - 244.01 um
     - the widest strip that keeps the die within 310,400 um2 (3:2 would need 250.5 um), and at least 190 um
   * - die
     - 679.32 x 456.84 um
     - cluster, band and strip, with 1.08 um margins (aspect 1.49, 310,340 um2)

Every top pin is on the south edge.
The 872 parser pins run from the west end field by field in record order, each field from bit 0 up, the four slots of each bit side by side, 0.24 um apart on M5 with a step of 0.288 um about every eight pins.
``clk`` and ``rst_n`` follow under the vertical channel.
The register port and scan, then the samples, take the east end at 0.448 um, so that the register port pins lie under the register block and the sample pins under the estimator banks that send them.
The top routes signals on M1 to M7, with M6 (horizontal) and M7 (vertical) over the partitions.
Its grid adds M6 and M7 straps over everything and M8 and M9 as the feed from the chip grid.

Flow-table pin channels
~~~~~~~~~~~~~~~~~~~~~~~

A ``fakeregfile_128x64`` has its 210 signal pins on one 33.6 um edge, on M4, 0.144 um apart (every third M4 track), each a 0.024 um square at the edge.
Its M4 supply bars end 0.024 um inside that edge.
Each bank is two groups, and each group is two columns of two macros whose pin edges face across a pin channel.
The lower macro of each column is turned over, so the pins of the two facing edges lie on the same M4 rows.

Every pin leaves on an M4 stub into the channel and climbs to M5 there.
Where an M5 track runs through the pin's centre, the router puts the via on the pin itself, and the via's M4 cover then lies within 0.024 um of the supply bar ends and breaks the M4 spacing and end-of-line rules.
In the first route, all 3,667 violations of the banks lay on the one pin edge of each bank whose pins sat on M5 tracks.
The other edge of the same channel, and both edges of the second channel, at the same width and pin count, had none, so the channel width is not the limit.
Each column therefore stands where its pin centres lie halfway between two M5 tracks (0.048 um pitch), and the via falls in the channel, 0.024 um off the edge.

.. list-table:: Pin channel width
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - pin centres across the channel
     - w + 0.024 um
     - each pin centre lies 0.012 um inside its edge
   * - half-track rule on both edges
     - w + 0.024 = n x 0.048
     - both centres on the same track phase, halfway between tracks
   * - width
     - 6.504 um
     - n = 136, the nearest to the 6.48 um of the partition's channels; 6.48 um puts one edge on the tracks
   * - M5 tracks in the channel
     - 135
     - 6.504 / 0.048, less about 8 under the M5 straps
   * - stubs and vias a facing pair
     - 420
     - 2 x 210 pins, two vias on separate M5 tracks every 0.144 um row

The 420 vias of a facing pair take two M5 tracks in each 0.144 um row, so the channel uses a few of its 127 free tracks at any height, and the rest carry the wires that run along the channel to its ends.
The groups stand back to back, at least one M5 pitch apart (56 nm in the present layout), because the 8 nm that the half-track rule alone left between them broke the spacing of the macros' M1 to M3 obstructions.
The banks move 6.6 um west with the narrower strip, which shortens the hop from the second sample stations to the banks by as much.
The longest shard-sample hop is from the pin corners of partitions 0 and 2 to their first sample stations in the strip, about 310 um (about 118 ps with repeaters at the rate of the port budgets below), inside the 345 um that the partition budgets assume.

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
     - station 1 beside the lane output pins; station 2 of lanes 0 and 2 spread along the west arm of the horizontal channel, and of lanes 1 and 3 in the vertical channel halfway between station 1 and the centre; station 3 in a west copy (partitions 0 and 2) and an east copy (1 and 3) between the shard input pins of its two partitions
     - M6 and M7 over the partition corners
   * - shard samples
     - 4 x 69
     - partition pin corners to the estimator banks
     - station 1 in the strip, for each half of the cluster halfway between the horizontal channel and the middle of its partitions, station 2 in the strip level with its bank
     - M6 east over the partitions
   * - export samples
     - 388
     - banks to the south pins
     - the output register over the pins
     - M5, M6
   * - register bus
     - 4 x 42 in, 4 x 33 out
     - register block to the partitions
     - one request and one response station beside the first sample stations
     - M6 over the partitions

A 12 um channel holds about 187 tracks on each of M6 and M7, and every crossbar bit crosses the centre, so the crossbar must cross over the partition corners, as review row R11 found.
A station 2 flop of a west lane stands halfway between the centre and the west station 3 that it feeds, so that the lanes' flops spread along the west arm instead of crowding the crossing.
This lengthens the hop from station 1 and sends the east wire back across the centre (review row R23 counted about 46 mm of wire when all four lanes were spread this way).
The register and sample buses, which leave the pin corners for the strip, share the east arm, so the east lanes' stations 2 stay out of it (see below).
Placement times every wire as on M6 and M7, where the router takes the long nets, so that repair does not fill the channels with repeaters for hops that the upper layers carry in one span.

Channel tracks
~~~~~~~~~~~~~~

The counts below give the wires that cross the east arm of the horizontal channel near the pin corners (x 260 to 300 um), against the tracks that the arm and the partitions beside it offer after the power grid.
The partitions' pins take their own tracks at the channel edges and are left out.

.. list-table::
   :header-rows: 1

   * - Resource
     - Tracks
     - Derivation
   * - horizontal, in the channel
     - about 630
     - M2, M4 and M6 in 11.95 um, less the M2 rails and one M6 strap pair; the global route counts 28 to 36 free tracks a 0.57 um gcell
   * - horizontal, over one partition
     - 14.6 a um
     - M6 at 0.064 um, less a strap pair (0.288 um each) every 10.8 um
   * - vertical, across a partition edge
     - 13.8 a um
     - M7 at 0.064 um, less a strap pair (0.544 um each) every 10.8 um; M1 to M5 stop at the edge

.. list-table::
   :header-rows: 1

   * - Bus in the east arm at x 270 um
     - Wires, east lanes' stations 2 in the arm
     - Wires, in the vertical channel
   * - crossbar, station 2 to east stations 3, lanes 0 and 2
     - 378
     - 378
   * - crossbar, lanes 1 and 3, station 2 to east stations 3
     - about 150
     - about 330
   * - crossbar, lanes 1 and 3, station 1 to station 2 and station 2 to west stations 3
     - about 380 along the arm, and 378 arriving across the partition edges between x 238 and 303 um
     - none
   * - register bus and shard samples
     - 576 along the arm to the channel end
     - 576, leaving the channel at the pin corners
   * - total
     - about 1,480 along the arm
     - about 710 along the arm

With the east lanes' stations 2 in the arm, the arm needed more than twice its tracks, and the wires that spilled onto M6 over partitions 1 and 3 had to cross the partition edges on M7 just where the stations' own inputs arrived, so the crossings ran out between x 240 and 320 um.
With those stations in the vertical channel, and the register and sample stations moved to the strip halves so that their buses leave the channel at the pin corners, the arm carries the crossbar alone, a little over its 630 tracks, and the spill crosses the partition edges where nothing else does.
The global route then leaves a few gcell edges one track short, but the detailed route still fails in the arm, whose rows fill with the repeaters of these wires (:doc:`../runs/top_route_congestion`).
The register block stands in a fence beside the channel end, above its port pins, so that its registers share a few clock leaves.

Repeaters and the crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~

A hop of about 300 um on M6 and M7 takes about 110 ps with its best repeaters, so no hop needs more than two or three.
Each round of timing repair (placement, clock tree, global route) instead added a few small buffers behind the last ones, and the routed top had chains of up to ten on such hops and about 12,300 repeaters in the channels, against 4,300 station flops; each of them draws its wires down into a channel.
The first setup round on the global routes therefore takes out the buffers of the reg-to-reg paths that miss and buffers those hops anew, and no cell stands in the crossing of the channels, which every bus crosses or turns in.
The first detailed route then leaves a few hundred violations at the crossing and over the partition corners beside it, and the ECO's route after its hold and setup repair closes them (:doc:`../runs/top_hop_buffers`).
Channels twice as wide route clean without either change, but the requirements hold them to 12 um.

The ECO works on the extracted wires in three steps.
It repairs slew and capacitance with a fifth of each limit in hand and with ``scan_en`` free of its case analysis, since the functional mode's constant leaves the scan enable tree without slews.
It repairs hold with 2 ps in hand and then setup.
Last, it takes hold buffers off each input-port path with less than 30 ps of setup slack, the last ones first, while hold at that end keeps its 2 ps: a port register's hold padding follows its clock at FF, where the parser's port registers are clocked later than the port budget's reference, and costs setup at SS, where they are clocked 30 ps earlier than it.
Up to two more rounds repair hold and setup where they still miss on the routed wires, and route the changed nets again.
What misses after those rounds goes to the place-and-route tool's own repair on routed wires, which routes and extracts each of its rounds and takes back a round that loses.
On the layout of ``99943f4`` the ECO's rounds left setup at -10.3 ps, and that repair's second round met it with eight buffers and one pin swap (:doc:`../runs/top_late_leaves`).

As routed
~~~~~~~~~

``make bus-plan`` measures every bus on the routed top and writes the tables below into ``doc/bus_plan.rst``.
It finds each bus by the RTL names of its ports, pins and station registers, follows it through repeaters and the little logic that the RTL puts on the way, and reads the wires, cells and timing of the routed database.
It takes about a minute, so run it again whenever the top is routed anew.

.. include:: bus_plan.rst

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
Two such changes of the top followed from its first route: each station clock gate takes its enable from a register beside it, and the register block reads its own registers over two cycles (:doc:`../runs/top_station_gates`).
Coverage and the mutant figures stayed as above.
The rework of the shard (see Shard) then changed the partition's RTL, for faults found in its interface, and the coverage and mutant figures above are those of the frozen RTL.
