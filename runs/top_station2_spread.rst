Crossbar stations 2 spread along the channel
============================================

The global route of the placed top overflowed at the cluster centre, where each lane's crossbar station 2 stood as one block of 187 flops beside the crossing.
Every one of those flops fed a station 3 west and a station 3 east, so about 1,500 wires left two blocks of 24 x 12 um.
Repair had also filled the channels with about 30,000 buffers, because the placement estimate used the kit's average wire, on which a 300 um hop looks 2.5 times slower than on M6 and M7.

A station 2 flop can stand anywhere between its two stations 3 without adding wire, so each flop now stands on its own lane's side of the centre, halfway to the nearer station 3 (``STATION_2 = spread`` in ``flow/rtt_top/config.mk``).
Placement times wires as on M6 and M7 (``SIGNAL_WIRE_LAYERS``), where the router puts the long nets.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS (ps)
     - Placed TNS (ps)
     - Global-route WNS (ps)
     - Gcell overflow, H + V
     - Peak
   * - stations 2 beside the centre, average estimate
     - -15.6
     - -158
     - -312.7
     - 8,199 + 9,873
     - 385%
   * - the same, estimate on M6 and M7
     - -18.0
     - -82
     - -255.5
     - 1,247 + 3,647
     - 302%
   * - estimate on M6 and M7, stations 2 in the vertical channel
     - -127.0
     - -7,454
     - -493.6
     - 140 + 48
     - 167%
   * - estimate on M6 and M7, stations 2 spread
     - -18.4
     - -155
     - -257.0
     - 2 + 48
     - below the report's limit
   * - the same, lower macro of each flow-table column turned over
     - +19.8
     - 0
     - -337.4
     - 11 + 64
     - below the report's limit

Buffers inserted by placement repair fell from about 22,000 to about 9,000 with the new estimate.
The global-route slacks are before any repair on the routes; the worst paths that remain are the register bus and the shard samples between the partitions' pin corners and the stations where the horizontal channel meets the strip, about 230 um, which repair on the global routes is expected to close.

All runs are at four threads on the RTL of commit ``8166275``, placed through ``make place route-estimate`` with the change named in the row.
