Stations placed by design, first cut
====================================

The first station script placed the port registers over their pins, each station flop beside the ports or partition pins that it reaches, and the middle stations as packed arrays: parser stations 2 at the foot of the vertical channel and crossbar stations 2 in the vertical channel halfway to the centre.
It legalized and held them after the wire-length placement.

.. code-block:: text

   worst slack max -295.39        tns max -22832.64
   crossbar g_lane[0] station 2 -> station 3 east   -295.4   19 buffers  237 um
   u_parser.pin_valid_q[1] -> u_parser.dropped_q    -232.4   20 buffers  598 um
   u_crossbar.reset_q -> station 3 west valid_q     -195.6   15 buffers  195 um
   u_parser.reset_q -> u_parser.u_clear.count_q      -82.3   13 buffers   10 um

The packed arrays filled both halves of the 12 um channel, so repair found no room for a buffer beside a station: one station 2 flop drove 35 fF and 561 ps of slew to its first buffer, about 200 um away.
The parser's event registers and the two local reset registers were left to the placer, which put them far from the flops they serve.

The fix for the next run leaves a gap of a cell's width after every cell of an array, moves crossbar stations 2 into the horizontal channel beside the centre, puts the parser's reset register, clear timer and event registers at the foot of the vertical channel with stations 2, and puts the crossbar's reset register at the centre (:doc:`top_stations_half_density`).
Area was 163,994 um2.
