Placer alone on the split crossbar
==================================

This run set the starting point of the station work.
The RTL in the working tree at the time already had the last crossbar station split into a west and an east copy and the register reply register, and the estimator loop was being reworked.
It was placed by the flow of ``4156ffd``, where the placer alone places every cell.

.. code-block:: text

   worst slack max -212.18        tns max -7778.69
   sample_valid_q[3] -> sample_valid[3]                      -212.2  20 buffers  362 um
   g_output[3].sample_data_q -> sample_data                  -108.6   8 buffers  264 um
   crossbar g_lane[0] station 2 -> station 3 east             -94.3  20 buffers  364 um
   u_regs.forward_read_q -> u_regs.forward_data_q             -81.3  12 buffers    7 um
   u_parser.pin_valid_q[1] -> u_parser.dropped_q              -67.3  16 buffers  398 um

The split removed the crossbar's worst hop, but the placer still put port registers hundreds of microns from their pins and left long hops between stations that it had bunched together.
Each station is a row of flops with no logic between them, so the placer sees nothing that pulls a station towards the middle of its two hops.
The next runs place the port registers and stations by design (:doc:`top_stations_first_cut`).
Area was 164,063 um2, hold -6.6 ps before the clock tree.
