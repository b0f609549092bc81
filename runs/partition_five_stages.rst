Five-stage partition floorplan and placement
============================================

At ``STAGES = 5`` each shard holds 20 ``fakeram_256x64`` macros, which form five 2 x 2 groups of 39.92 x 84 um.
Both levels were placed on that RTL (commit ``d04801d``) at six threads with ``make place``, ``make check-floorplan``, ``make equiv`` and ``make route-estimate``.
The floorplan check changed in ``c5f5eb6``, the partition's floorplan in ``0577a7a`` and its placement in ``83f6ae2``, and the top's outline and banks in ``1a070a2``.

Partition floorplan
-------------------

Five groups in one band need 5 x 39.92 + 1.08 + 14.04 = 214.72 um for the band, its halo and a row long enough for taps at the east pin edge, while the core at 63% is 206.92 um on a side.
The floorplan script now fills a band along the south edge with as many groups as leave that tap gap, and stacks the rest in a second band above it at the west, with a street of two channel widths between the bands.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - cells
     - 9,683 um2
     - 57,266 cells from synthesis
   * - keep-out of two bands
     - 17,384 um2
     - (5 x 39.92 + 2 x 1.08) x (84 + 2 x 1.08)
   * - core side
     - 207.36 um
     - sqrt((9,683 + 17,384) / 0.63) = 207.27, rounded up to 1.08 um
   * - groups in the south band
     - 4
     - (207.27 - 1.08 - 14.04) / 39.92 = 4.8
   * - height of the stack
     - 202.56 um
     - 6.48 + 2 x 84 + 12.96 + 1.08 + 14.04, within the side
   * - starting utilization
     - 62.9% (script), 63.1% (check)
     - the check counts the core that holds no row

The south band runs from x = 1.08 to 160.76 um and y = 7.58 to 91.58 um, and the fifth group stands above its west end from y = 104.54 to 188.54 um.
That leaves a street of 12.96 um, 19.90 um of rows between the upper group and the north pin edge, and 47.68 um between the south band and the east pin edge.
The die is 209.52 um square, against 191.16 um at four stages.

The first cut split the groups three below and two above.
It placed at +38.5 ps but missed by 72 ps on global routes, and global routing ended with 875 gcells over capacity in the street and at the east end of the upper band:

.. code-block:: text

   rebuffer1950/Y (BUFx4f_ASAP7_75t_R)                    100.19 fF   358.15
   u_shard.g_stage[3].u_stage.g_macro[1].u_sram.u_macro/wd_in[7]    998.48   -72.12 slack

A group in the upper band closes the north end of the channel below it, and M2 and M4 are blocked over the macros, so both channels reach the logic only sideways through the street or the north strip.
With two groups above, four channels of about 330 nets each shared those two ways, and stage 3's write data ran 80 um west and back.
Filling the south band first leaves one group above another, and the same partition then placed at +47.7 ps and routed at +34.2 ps without congestion.

Partition output registers
--------------------------

The top's first placement missed by 58 ps from the west partitions' ``shard_out_sample`` pins to sample station 1.
The partition's clock-to-output on ``shard_out_sample[19]`` had risen from 142 to 190 ps, because its register stood 117 um from its pin (69 um at four stages), which the partition's own budget of 447 ps allows.
The placement script now holds every output register except scan at its pin after the first global placement.
It holds 293 registers, and the clock-to-output falls to 65 ps.

Top outline and placement
-------------------------

The top's die follows the partition, and its east strip now widens until the outline is 3:2, which gives 249.36 um and a die of 682.56 x 454.68 um (1.50) in place of 627.5 x 418.0 um.
Its first placement missed by 62 ps, and setup repair stopped early because it took the target as out of reach.

.. list-table:: Worst slack by group at the top, placed (ps)
   :header-rows: 1

   * - Endpoints
     - First placement
     - Final
   * - parser record counter
     - -62.0
     - -17.5
   * - sample stations 1
     - -58.0
     - +126.2
   * - estimator banks
     - -55.6
     - -12.5
   * - register block
     - -50.7
     - +12.7
   * - export registers
     - -39.8
     - +20.8
   * - ``sample_valid_q``
     - -25.0
     - +37.5
   * - crossbar stations 2
     - -12.4
     - +34.1

The taller core had spread the estimator banks over the strip, which put bank 3 at y = 347 um and lengthened the export hop from each bank to its sample pins.
The banks are now stacked from the foot of the strip with gaps of 12.96 um, so bank 3 starts at y = 270 um.
With that and the partition's output registers at their pins, the top placed at -17.5 ps and 60 failing endpoints in place of 251.
The bank stacking was not measured apart from the output registers.

A further run placed the parser's counters among the station registers of the parser array and the register block's read register in the band at the foot of the strip.
It placed at -290.8 ps and was dropped: the band around the array was full, so the counter's adder went 100 um east, and the read register's address decode climbed to the estimator's counters and back.

The remaining worst paths are the parser's record counter, whose adder the placer still draws out along its read wire, and the estimator loop inside the banks.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Placed WNS (ps)
     - Placed TNS (ps)
     - Global-route WNS (ps)
     - Global-route TNS (ps)
     - Cells as placed
   * - ``rtt_partition``
     - four stages (:doc:`top_committed_rtl`)
     - +33.0
     - 0
     - +28.7
     - 0
     - 51,088
   * - ``rtt_partition``
     - three groups below and two above (dropped)
     - +38.5
     - 0
     - -72.1
     - -377
     - not kept
   * - ``rtt_partition``
     - four below and one above, output registers held
     - +50.8
     - 0
     - +45.0
     - 0
     - 59,951
   * - ``rtt_top``
     - four stages (:doc:`top_committed_rtl`)
     - +16.3
     - 0
     - -258.5
     - -26,520
     - 64,599
   * - ``rtt_top``
     - first placement on the 3:2 outline
     - -62.0
     - -6,669
     - not run
     - not run
     - not kept
   * - ``rtt_top``
     - counters and read register placed by design (dropped)
     - -290.8
     - -15,783
     - not run
     - not run
     - not kept
   * - ``rtt_top``
     - banks stacked, partition output registers held
     - -17.5
     - -371
     - -226.3
     - -38,129
     - 67,404

Cells as placed leave out taps and macros, and give about 307,000 cells for the design.
Hold is -7.2 ps in the partition and -6.8 ps at the top, and waits for the clock tree.
On global routes 6% of the top's die is again over capacity, up to 351% near the cluster centre at (240.5, 244.0) um, as at four stages.

Checks
------

The floorplan check now asks that every column opens at both ends into free core a channel width deep across its whole pair, that every macro stands clear of the pin edges (14.04 um plus the halo in the partition, the south band at the top), that every row holds a tap, and it measures the starting utilization from the rows.
On a floorplan with a street of 2.16 um it failed:

.. code-block:: text

   FAIL: macros in columns of at most two, in facing pairs across pin channels open at both ends
   {u_shard.g_stage\[3\].u_stage.g_macro\[0\].u_sram.u_macro closes the north end of the channel of u_shard.g_stage\[0\].u_stage.g_macro\[1\].u_sram.u_macro} ...

The check before this change passed those closed channels and reported that floorplan at 70.9%, because it took one box around all macros.
With a tap gap of 5.4 um, which puts five groups in one band, it failed with ``u_shard.g_stage\[4\].u_stage.g_macro\[2\].u_sram.u_macro 7.76 um from east``.
A floorplan with no street, whose columns stack four macros, failed too (``column at x 1.08 stacks 4 macros``).
Both levels pass at the floorplan and after placement, and so do partitions floorplanned at one to four stages, which keep one band (189.0 um at four stages, as before).

``make equiv`` proved both placed netlists equivalent to their RTL (20 boxes in 22 s, 36 boxes in 9 s).
The early sign-off gave SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc passed on both placed DEFs.

Clock tree, detailed routing, DRC, the SLVT share and timing at TT and FF were not run.
