First partition placement
=========================

The partition was placed for the first time at commit ``750a0db``, with its scan flops, at SS with 5% OCV and 20 ps setup uncertainty on an ideal clock.
It placed at 60% utilization with +31 ps of setup slack, so the partition met the placed-timing gate from its first run.

Synthesis and setup repair had left about nine tenths of the mix-line cells in RVT, although the design review maps the hash in LVT (R12).
Commit ``35490e1`` swaps every RVT cell under ``u_mix_line`` to its LVT twin as the last step of placement.
All 5,661 mix-line cells are now LVT, 31% of the partition's cells.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Area (um2)
   * - first placement, ``750a0db``
     - +31
     - 0
     - not kept
   * - mix lines in LVT, ``35490e1``
     - +32
     - 0
     - not kept
   * - current flow (``a35b1e8``)
     - +33
     - 0
     - 21,470 (60%)

Hold (-6.8 ps before the clock tree) was not repaired, and the SLVT share was not counted here.
The partition has not been routed, so overflow and DRC were not measured at that time.
On global routes the current placement gives +29 ps (``make route-estimate``).
