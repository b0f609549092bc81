Moved port registers
====================

A try moved the port registers of the top before the stations were placed by script.
Only its name and the fact that it was dropped are known.
Its script and report were not kept, so how far the registers moved and the figure it gave are not known.

The port registers are now placed over their own pins after the wire-length placement, legalized and held before the timing-driven placement, which then places the logic around them (:doc:`top_stations_half_density`).
