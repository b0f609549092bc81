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

As placed, four stages gave 268,951 cells without taps and macros (51,088 a partition and 64,599 at the top, where repair buffers on the long station hops make up half), and five stages give about 305,000.
Five stages therefore come nearest 300,000 cells at both counts.
The design then holds 112 macros (80 table SRAMs and 32 flow-table SRAMs) in place of the 96 planned.
A stage adds about 8,500 cells to each partition.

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

The static drop limit of 3% per rail is shared out as 1.5% in each partition and 1.5% in the top, since the two drops add.
Every SRAM is taken as 2.5 mW, which sign-off adds to the macro's Liberty power.
The kit's macro views also carry clock-pin energy (about 4 mW each at 1.5 GHz), which would count that power twice, so the IR runs are given run-time copies of the macro views without their power tables, made by the flow, and each SRAM counts exactly 2.5 mW.
The top's IR run loads each partition's supply pins with that partition's whole power from its own run, cells and SRAMs alike, so the grid over the cluster carries the current that the partitions really draw.
