Held port registers
===================

A try held the port registers of the top in place before the stations were placed by script.
Only its name and the fact that it was dropped are known.
Its script and report were not kept, so the figure it gave is not known.

Holding the port registers alone cannot fix the hops between the stations that follow them, which the placer had bunched along their shortest wire (:doc:`top_placer_alone` shows the effect).
The current flow holds the port registers together with every station, each placed from the data flow (:doc:`top_stations_half_density`).
