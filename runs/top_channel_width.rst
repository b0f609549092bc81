Centre channels at most 12 um
=============================

The requirements allow at most 12 um between partitions.
With the channel set to 12 um, the mirrored partitions were moved onto the routing tracks when they were placed, and the channels came out 11.976 and 12.024 um wide.
The floorplan check accepted any width within 0.1 um of 12, so it passed the wider channel.

The channel is now set to 11.952 um, and the same snapping gives 11.928 and 11.976 um.
The check now fails any channel over 12 um, and it failed on the earlier floorplan:

.. code-block:: text

   FAIL: centre channels 11.976 and 12.024 um wide, at most 12 um
   pass: centre channels 11.928 and 11.976 um wide, at most 12 um

.. list-table::
   :header-rows: 1

   * - Channel setting
     - Widths (um)
     - Placed WNS (ps)
     - Placed TNS (ps)
   * - 12 um
     - 11.976, 12.024
     - -17.5
     - -371
   * - 11.952 um
     - 11.928, 11.976
     - -15.6
     - -158

Both runs are at four threads on the five-stage RTL.
The global route of the new placement was not run.
