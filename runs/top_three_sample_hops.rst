Three sample stations
=====================

The RTL in the working tree added a third station on each shard's way to the estimator, and the station script took it up: stations 1 halfway along the east arm of the horizontal channel, stations 2 where the channel meets the strip, and stations 3 level with their bank.
This placement is the one of commit ``96e1a49``.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS (ps)
     - Placed TNS (ps)
     - Global-route WNS (ps)
     - Global-route TNS (ps)
   * - two sample stations (:doc:`top_stations_half_density`)
     - +22.7
     - 0
     - -267
     - -20,130
   * - three sample stations
     - +17.4
     - 0
     - -240
     - -19,453

The worst placed paths stay inside the estimator loop (``operand_state_q[1]`` to ``operand_state_q[21]`` in bank 1, +17.4 ps).
On global routes the first sample hop from the partition pins is no longer the worst; the crossbar's reset register to the east stations 3 and the station 2 to east station 3 hops are, all through the congested centre.
Area was 164,216 um2.
