Integration notes
=================

This page is for the team that places Ashtabula-RTT in the switch pipe.
The block is one top level, ``rtt_top``, with four copies of the hardened partition ``rtt_partition`` inside it, and you receive it as the views below.

Views
-----

``make handoff`` gathers the views of the last run in ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rtt_top.gds``
     - the flat layout, with the four partitions' layouts merged in
   * - ``rtt_top.v``, ``rtt_top.spef``, ``rtt_top.sdc``
     - the top's routed netlist, its extracted parasitics (one set, as the kit gives one) and the constraints as the flow read them
   * - ``rtt_partition.gds``, ``rtt_partition.v``, ``rtt_partition.spef``, ``rtt_partition.sdc``
     - the same for the partition
   * - ``rtt_partition.lef``, ``rtt_partition_ss.lib``, ``rtt_partition_tt.lib``, ``rtt_partition_ff.lib``
     - the partition's abstract and its timing views, each corner written in a session of its own
   * - ``rtt_top.sdc``, ``rtt_partition.sdc`` under ``constraints/``
     - the source constraints, with the mode chosen by the Tcl or environment variable ``MODE`` (``func`` or ``shift``)

The top reads each partition through its abstract and Liberty views.
For timing across the hierarchy, read both netlists and each level's parasitics, the partition's once for every instance (``make flat-timing``).

Pins and clock
--------------

Every pin is on the south edge, on M5, in the order the plan gives: the parser bus field by field with the four slots of each bit side by side, then ``clk`` and ``rst_n``, the register port, scan, and the samples at the east end.

There is one clock, ``clk``.
Its tree inside the block is balanced to the partitions' own trees, so the registers see the clock several hundred picoseconds after the pin: the top's sign-off reports the figure (``clock_latency_ns``).
The I/O budgets of the specification count from the mean clock arrival at the block's registers, as the sign-off command times them, so your clock at the neighbours' registers must allow for that insertion delay.

``rst_n`` is asynchronous and is synchronized inside.
Hold it low for at least 8 cycles with the clock running; the reset window of :doc:`interface` gives the exact edges.

Scan
----

``scan_en`` selects shift for every flip-flop and opens every clock gate.
Shift at up to 100 MHz.
There are 40 chains between ``scan_in[k]`` and ``scan_out[k]``: bits 0 to 7 are the top's own, and bits 8k + 8 to 8k + 15 belong to partition k.
Every scan flip-flop of the kit has only an inverting output, so a chain inverts the data once for each flip-flop it passes.
The chain order of each level is written to ``build/LEVEL/3_scan_chains.txt``, and ``tests/scan/run.sh`` shifts a pattern through every chain of a netlist.

Power
-----

Both supplies, ``VDD`` and ``VSS``, come in on M9 straps, which the chip's bumps feed as the plan's power section describes.
The IR-drop limit of 3% per rail is shared out as 1.0% in the partitions and 2.0% in the top, whose grid carries the current of all four partitions.
Each level's sign-off gives its power at the workload of the testbench (``power_mw``) and its drop (``ir_drop_pct``).
