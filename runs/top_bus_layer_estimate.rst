Bus layers in the placement estimate
====================================

The placement estimate uses the average wire resistance and capacitance of the kit, which makes a long span look about 2.5 times slower than on M6 and M7, where the plan routes the buses.
This run set the estimate to M6 and M7 (``set_wire_rc -signal -layers {M6 M7}``), so that repair would add fewer buffers to the buses, and it also moved crossbar stations 2 into the vertical channel halfway to the centre, to leave the crossing to the wires.

.. code-block:: text

   placed                           worst slack max  -39.45   tns max  -2081.41
   global routes, buses on M6-M7    worst slack max -687.72   tns max -60627.63
   u_parser.g_lane[2] station 2 -> station 3     -687.7   detour 1.16
   crossbar g_lane[0] station 2 -> station 3 west -296.3   detour 2.61

The placed figure got worse, not better: the parser counters at the foot of the vertical channel now missed against the register block's read select (-39 ps), and the crossbar stations 2 in the vertical channel sent their wires through the crossing with long detours.
On global routes, with every net longer than 50 um kept to M6 and M7, the crossing was still congested and the detours grew further.

The average estimate was kept, and the next run tried the stations alone (:doc:`top_station2_vertical`).
The RTL had moved on between this run and the ones before it (estimator rework), so the estimator paths are not comparable.
