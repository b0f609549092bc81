Equivalence of the placed netlists
==================================

``make equiv`` was run on the placement of the 3:2 outline (commit ``02b5875``, four threads).
Each level's placed netlist was proved equal to its RTL with ``scan_en`` held at 0 and the scan outputs left out on both sides.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
     - Time of the check
   * - ``rtt_partition``, 16 table macros as boxes
     - equivalent (exit 0)
     - 16 s
   * - ``rtt_top``, 4 partitions and 32 flow-table macros as boxes
     - equivalent (exit 0)
     - 9 s
   * - ``rtt_top`` with one ``AND2x2`` turned into an ``OR2x2`` by hand
     - not equivalent (exit 1), 4,173 points differ
     - 26 s

On the committed RTL (:doc:`top_committed_rtl`) both levels proved equivalent again, the partition in 22 s and the top in 10 s.

The first tries were refused before any search: the job file needs a list of lists written one item a line, and the netlist copy had open scan inputs, which the check refuses.
The flow now ties the open scan inputs low in the copy, because the chains are not stitched yet.

The registers are compared free in mode replace, not one to one, and the control rule is only a best-effort guard.
Glitches on gated clocks, the scan path and the partition's inside at the top were not checked.
