Crossbar stations 2 in the vertical channel
===========================================

This run kept the average wire estimate and placed crossbar stations 2 in the vertical channel, halfway between stations 1 and the centre, in place of the horizontal channel beside the centre.

.. code-block:: text

   placed           worst slack max -144.56   tns max  -5993.29
   global routes    worst slack max -285.21   tns max -40108.47   peak 214% near (204.1, 122.0)
   crossbar g_lane[1] station 2 -> station 3 west   -144.6   13 buffers  219 um, 705 um of wire (detour 3.2)

From the vertical channel, the way to the west and east stations 3 runs through the crossing, and repair placed the buffers of those nets wherever it found rows, so the wires wound through the channels three times as long as the distance.
The congestion moved off the centre but did not go away.
Crossbar stations 2 went back beside the centre (:doc:`top_stations_half_density`).
