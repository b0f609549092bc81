Placement regions for the stations
==================================

Before the stations were placed by script, they were put into placement regions, so that the placer would keep the stations in their channels.
The top then placed at -1,072 ps, against -194 ps for the placer alone, and the try was dropped.
Its reports and its region script were not kept, so the failing paths are not known.

A likely cause is that a region holds a whole station to one rectangle but says nothing about where each flop stands in it, while repair has to buffer every wire that leaves the rectangle.
This was not checked.
The stations are now placed flop by flop beside their pins, or as arrays at designed points, and held (:doc:`top_stations_half_density`).
