Setup repair in two passes
==========================

On the first top placement a single pass of setup repair stopped early.
It started from the large miss of long wires that had no buffers yet, judged the target out of reach and gave up.

Commit ``420fad5`` runs setup repair twice, each pass followed by legalization.
The second pass starts from the first pass's result and keeps going.

.. list-table::
   :header-rows: 1

   * - Run
     - Top WNS (ps)
     - Partition WNS (ps)
   * - one pass, ``ae54117``
     - -96
     - +32
   * - two passes, ``420fad5``
     - -44
     - +33

The partition kept its slack, and the result repeats byte for byte at four threads.
TNS and area of these two runs were not kept.
