Committed RTL with two sample stations
======================================

The RTL settled with the crossbar split (``7c9759b``), the estimator loop closed on the operand registers (``a85134d``) and two sample stations, so the station script was cut back to two sample stations (``2a7c5ce``).
This is the current state, run with ``make place``, ``make check-floorplan``, ``make equiv`` and ``make route-estimate`` at four threads.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed WNS (ps)
     - Placed TNS (ps)
     - Global-route WNS (ps)
     - Global-route TNS (ps)
     - Over capacity
     - Equivalence
   * - ``rtt_partition``
     - +33.0
     - 0
     - +28.7
     - 0
     - none reported
     - equivalent, 22 s
   * - ``rtt_top``
     - +16.3
     - 0
     - -258.5
     - -26,520
     - 6% of the die, up to 347%
     - equivalent, 10 s

.. code-block:: text

   placed          u_parser.accepted_q[1] -> u_parser.records_q[5]                 +16.30
   global routes   crossbar g_lane[0] station 2 -> station 3 east                 -258.51
                   g_csr[0] request station -> u_partition_0                     -248.44
                   crossbar g_lane[1] station 1 -> station 2                     -217.06

The estimator loop no longer leads at placement, and the parser's record counter, whose place the placer chooses between its event registers and the register block, is the worst path.
Its slack moves with small changes elsewhere: with the sample and register bus stations listed in another order in the same array, the top placed at +9.1 ps (-222.9 ps on routes).

On global routes every failing path crosses the cluster centre, where 6% of the die is over capacity (``up to 347% near (218.9, 210.9) um``), as in :doc:`top_outline_3_2`.
Hold is -6.7 ps at placement and waits for the clock tree.
No detailed route was run, so there is no DRC count, and the views at TT and FF were written but not timed at the top.
