Flat timing of the first routed pass
====================================

``make flat-timing`` linked the top's routed netlist with the partition's netlist in each of the four instances and read the sign-off command's extracted parasitics of both levels, the partition's once for every instance (``read_spef -path``).
It ran on the layouts of the partition's passing run and of the top's first route (commit ``99eeb49``), with the top's constraints of commit ``fcd3267``, one corner and one mode a session at four threads.

.. list-table::
   :header-rows: 1

   * - Session
     - Result
     - Worst
   * - SS, ``func``, setup
     - fails
     - WNS -634.6 ps, TNS -272.8 ns; across the boundary -164.2 ps, from a register-bus request station to a partition's write-data register
   * - SS, ``shift``, setup
     - setup met
     - boundary registers outside the skew bar
   * - FF, ``func``, hold
     - fails
     - WNS -360.0 ps, TNS -320.0 ns; across the boundary -200.1 ps, from the top's ``scan_in[9]`` to the first flop of a partition chain
   * - FF, ``shift``, hold
     - fails
     - WNS -360.0 ps, TNS -814.4 ns

.. code-block:: text

   insertion delay at SS, top: 3636 registers, mean 588.4 ps, from 555.0 to 612.1 ps
   insertion delay at SS, u_partition_0: 1283 registers, mean 503.6 ps, from 495.8 to 515.8 ps
   FAIL: boundary registers within 30.0 ps of their mean arrival 537.2 ps at SS, 7429 outside
   insertion delay at FF, top: 3636 registers, mean 373.9 ps, from 356.1 to 391.2 ps
   insertion delay at FF, u_partition_0: 1283 registers, mean 324.2 ps, from 315.6 to 331.8 ps

The main finding is a skew between the levels: the top's registers on the boundary paths are clocked about 85 ps later than the partitions' at SS and 50 ps later at FF.
The top's tree balances each partition to the insertion delay of its view, and the view gives the tree's longest path (362 to 394 ps at SS), while the partition's registers on its ports sit near its shortest; the top's registers thus come out late by about the spread of the partition's tree.
Every path from a top station into a partition loses that much setup, which is why the register bus and the crossbar's last stations miss into the partitions, and the hold of the paths the other way gains it.
The top's own sign-off cannot see this, since it times each partition through its view (review row R18).

The worst hold misses across the boundary at FF are on the top's scan inputs, which reach the first flop of a partition chain with no register at the top; their cause, and the path of the overall worst hold, are not analysed yet.

The next runs, with the budgets counted from the mean arrival and the views giving the port registers' arrival, are in :doc:`clock_across_levels`.
