Runs
====

Each run below decided something about the layout, and each has a short record beside this file.
Figures are at SS with scan flops, clock gates, 5% OCV and 20 ps setup uncertainty on an ideal clock, as ``reports/3_place.rpt`` gives them, unless a record says otherwise.
Global-route figures come from ``make route-estimate``.
The table SRAM and flow-table views are typical only and derated by 10%, so every figure that passes through a macro is an estimate.

You can repeat the last rows with ``make place route-estimate equiv NUM_CORES=6``, since they were run at six threads and the figures hold only at a fixed thread count.
Earlier rows need their commit and four threads, and the experiments need the change that their record names.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Commit
   * - :doc:`partition_first_place`
     - partition
     - placed
     - +31
     - 0
     - not kept
     - not run
     - not run
     - not kept
     - ``750a0db``
   * - :doc:`top_first_place`
     - top
     - placed
     - -96
     - not kept
     - not kept
     - not run
     - not run
     - not kept
     - ``ae54117``
   * - :doc:`top_two_pass_repair`
     - top
     - placed
     - -44
     - not kept
     - not kept
     - not run
     - not run
     - not kept
     - ``420fad5``
   * - :doc:`top_register_read`
     - top
     - placed
     - -194.4
     - -4,483
     - -6.7
     - not run
     - not run
     - 163,936
     - ``4156ffd``
   * - :doc:`top_regions` (dropped)
     - top
     - placed
     - -1,072
     - not kept
     - not kept
     - not run
     - not run
     - not kept
     - not kept
   * - :doc:`top_density_090` (dropped)
     - top
     - placed
     - not kept
     - not kept
     - not kept
     - not run
     - not run
     - not kept
     - not kept
   * - :doc:`top_moved_port_flops` (dropped)
     - top
     - placed
     - not kept
     - not kept
     - not kept
     - not run
     - not run
     - not kept
     - not kept
   * - :doc:`top_held_port_flops` (dropped)
     - top
     - placed
     - not kept
     - not kept
     - not kept
     - not run
     - not run
     - not kept
     - not kept
   * - :doc:`top_timing_driven_from_scratch` (dropped)
     - top
     - placed
     - -312.9
     - -11,346
     - -7.2
     - not run
     - not run
     - 163,982
     - not kept
   * - :doc:`top_placer_alone`
     - top
     - placed
     - -212.2
     - -7,779
     - -6.6
     - not run
     - not run
     - 164,063
     - ``4156ffd``, working RTL
   * - :doc:`top_stations_first_cut` (dropped)
     - top
     - placed
     - -295.4
     - -22,833
     - -6.7
     - not run
     - not run
     - 163,994
     - ``4156ffd`` with the first station script
   * - :doc:`top_stations_half_density`
     - top
     - global route
     - +22.7 placed, -267 routed
     - 0 placed, -20,130 routed
     - -6.7
     - 7% of the die
     - not run
     - 164,152
     - ``4156ffd`` with the station script
   * - :doc:`top_bus_layer_estimate` (dropped)
     - top
     - global route
     - -39.5 placed, -688 routed
     - -2,081 placed, -60,628 routed
     - -6.8
     - not kept
     - not run
     - 163,878
     - ``4156ffd`` with M6 and M7 in the estimate
   * - :doc:`top_station2_vertical` (dropped)
     - top
     - global route
     - -144.6 placed, -285 routed
     - -5,993 placed, -40,108 routed
     - -6.7
     - 6% of the die
     - not run
     - 163,820
     - ``4156ffd`` with stations 2 in the vertical channel
   * - :doc:`top_three_sample_hops`
     - top
     - global route
     - +17.4 placed, -240 routed
     - 0 placed, -19,453 routed
     - -6.7
     - 7% of the die
     - not run
     - 164,216
     - ``96e1a49``, working RTL
   * - :doc:`top_outline_3_2`
     - partition
     - global route
     - +33.0 placed, +28.7 routed
     - 0
     - -6.8
     - none reported
     - not run
     - 21,470
     - ``a35b1e8``
   * - :doc:`top_outline_3_2`
     - top
     - global route
     - +15.2 placed, -299 routed
     - 0 placed, -25,586 routed
     - -6.7
     - 7% of the die, up to 353%
     - not run
     - 164,367
     - ``a35b1e8``, working RTL

   * - :doc:`top_committed_rtl`
     - partition
     - global route
     - +33.0 placed, +28.7 routed
     - 0
     - -6.8
     - none reported
     - not run
     - 21,470
     - ``2a7c5ce``
   * - :doc:`top_committed_rtl`
     - top
     - global route
     - +16.3 placed, -258.5 routed
     - 0 placed, -26,520 routed
     - -6.7
     - 6% of the die, up to 347%
     - not run
     - 163,975
     - ``2a7c5ce``

   * - :doc:`partition_five_stages`
     - partition
     - global route
     - +50.8 placed, +45.0 routed
     - 0
     - -7.2
     - none reported
     - not run
     - 25,618
     - ``1a070a2``
   * - :doc:`partition_five_stages`
     - top
     - global route
     - -17.5 placed, -226.3 routed
     - -371 placed, -38,129 routed
     - -6.8
     - 6% of the die, up to 351%
     - not run
     - 193,684
     - ``1a070a2``
   * - :doc:`top_channel_width`
     - top
     - placed
     - -15.6
     - -158
     - -6.7
     - not run
     - not run
     - 193,679
     - the commit that adds its record
   * - :doc:`target_checks`
     - both, flat
     - placed
     - -15.9
     - -160
     - -7.4
     - not run
     - not run
     - 193,679
     - the commit that adds its record

   * - :doc:`scan_chains`
     - partition
     - placed
     - +11.5
     - 0
     - -7.8
     - not run
     - not run
     - 25,680
     - the commit that adds its record
   * - :doc:`scan_chains`
     - top
     - placed
     - -827.6
     - -42,407
     - -6.7
     - not run
     - not run
     - 193,558
     - the commit that adds its record
   * - :doc:`top_station2_spread`
     - top
     - global route
     - +19.8 placed, -337.4 on unrepaired global routes
     - 0 placed
     - not run
     - 75 gcells
     - not run
     - 193,145
     - ``531fc22``
   * - :doc:`partition_first_route`
     - partition
     - GDS, sign-off
     - +14.6
     - 0
     - +8.4
     - none
     - 1
     - 26,743
     - ``7f661a5``
   * - :doc:`partition_first_route`, chains stitched
     - partition
     - GDS, sign-off
     - +22.8
     - 0
     - +6.7
     - none
     - 0
     - 26,845
     - ``3e4279a``
   * - :doc:`top_first_route`
     - top
     - GDS, sign-off
     - -172.5
     - -22,925
     - +5.6
     - about 60 gcell edges
     - 7,027
     - 197,815
     - ``99eeb49``
   * - :doc:`flat_timing`
     - both, flat
     - GDS, extracted
     - -634.6
     - -272,790
     - -360.0
     - as the top's route
     - as the top's route
     - not kept
     - ``fcd3267``
   * - :doc:`top_bus_plan`
     - top
     - routed, extracted
     - -235.9
     - -20,638
     - +10.8
     - as the top's route
     - 8,224
     - 197,257
     - ``f139eb1``, measured at ``0c262d9``
   * - :doc:`clock_across_levels`
     - both, flat
     - routed, extracted
     - -143.9 flat, -152.6 top
     - -10,782 flat
     - +3.2 flat
     - as the top's route
     - 9,059
     - 197,301
     - ``204069a``
   * - :doc:`top_station_gates`
     - top
     - global route
     - +41.9 placed, -175.1 routed
     - 0 placed, -16,268 routed
     - +6.3
     - 53 gcell edges, up to 157%
     - not run
     - 197,691
     - ``6bfd737``
   * - :doc:`top_station_gates`
     - top
     - detailed route, extracted
     - -234.3
     - -7,926
     - +2.8
     - as the global route
     - 8,139
     - 197,691
     - ``6bfd737``
   * - :doc:`top_limit_repair`
     - top
     - final, extracted, sign-off ``electrical``
     - -157.3
     - -17,240
     - +10.1
     - 220 gcell edges at the route's start
     - 8,878
     - 196,952
     - ``ba00f9f``
   * - :doc:`top_route_congestion`, head layout
     - top
     - detailed route
     - -26.6 placed, -196.7 on global routes
     - -422 placed, -26,377 on global routes
     - +7.8
     - 91 gcell edges
     - 8,224
     - 197,257
     - ``f139eb1``
   * - :doc:`top_route_congestion`, run 8
     - top
     - detailed route
     - +53.4 placed, -123.5 on global routes
     - 0 placed, -2,125 on global routes
     - +1.4
     - 5 gcell edges
     - 5,493
     - 197,624
     - ``a6e171e``
   * - :doc:`top_route_congestion`, run 16
     - top
     - detailed route
     - +49.4 placed, -193.3 on global routes
     - 0 placed, -9,508 on global routes
     - -0.3
     - 7 gcell edges
     - 7,080
     - 197,120
     - ``49786e9``
   * - :doc:`top_route_congestion`, run 17 (stations 2 spread)
     - top
     - detailed route
     - +40.3 placed, -124.7 on global routes
     - 0 placed, -11,428 on global routes
     - +3.2
     - 75 gcell edges
     - 6,729
     - 197,481
     - ``49786e9`` with ``STATION_2 = spread``
   * - :doc:`top_partition_stations`, not taken
     - top
     - global route
     - +39.6 placed, -169.3 clock tree, -292.2 routed
     - 0 placed, -7,896 clock tree, -33,292 routed
     - -34.4
     - 1,811 gcell edges, up to 234%
     - not run
     - 197,926
     - ``c9304e6``
   * - :doc:`top_power_grid`
     - top
     - GDS, sign-off ``ir`` and ``grid``
     - -172.1
     - -12,176
     - +6.8
     - 59 gcells
     - 7,955
     - 197,333
     - ``3704e41``
   * - :doc:`top_closure_pass`
     - top
     - routed, extracted
     - -106.9
     - -3,051
     - +0.8
     - 417 after repair
     - 6,364
     - 196,374
     - ``4cae48d``
   * - :doc:`top_hop_buffers`
     - top
     - ECO, extracted
     - -16.1
     - -74
     - +0.9
     - 1 gcell after repair
     - 576 after the route stage, none after the ECO
     - 196,184
     - ``991a50e``
   * - :doc:`release_1_0`
     - both
     - sign-off of both levels, flat timing
     - -11.25 flow, -0.4 sign-off
     - -11.36 flow
     - +1.24 flow, +8.3 sign-off
     - as ``top_hop_buffers``
     - none in the router's check; 8 M4.S.2 in sign-off ``drc``
     - 196,115
     - ``825441a``
   * - :doc:`partition_sram_pin_vias`
     - partition
     - power grid, GDS, sign-off of the partition
     - +17.5 flow, +22.3 sign-off
     - 0
     - +9.3 flow, +8.9 sign-off
     - none
     - none in the router's check; the kit's M4.S.2 rule alone finds none in the GDS
     - 26,835
     - ``b306bec``
   * - :doc:`top_clock_balance`
     - top
     - ECO, extracted, flat on the flow's parasitics
     - -8.9 flat and top alone
     - -110 flat
     - +7.6 flat at FF
     - as ``top_hop_buffers``
     - none in the router's check
     - 196,079
     - ``d929595``
   * - :doc:`top_late_leaves`
     - top
     - ECO with late leaves and repair on routed wires, extracted, flat on the flow's parasitics
     - +0.8 flat, -1.10 top alone
     - 0 flat
     - +7.5 flat at FF
     - as ``top_hop_buffers``
     - none in the router's check
     - 196,084
     - ``99943f4``
   * - :doc:`top_late_leaves`
     - top
     - as above, 12 ps guard and no crosstalk cures in the routed repair
     - +0.8 flat, +0.81 top alone
     - 0 flat
     - +3.7 flat at FF
     - as ``top_hop_buffers``
     - none in the router's check
     - 196,066
     - ``76ff6ef``
   * - :doc:`top_slow_registers`
     - top
     - ECO with slow-slew registers sized up and a copied clock parent; sign-off timing and flat on the sign-off command's parasitics
     - +2.9 flat and sign-off, +0.68 flow
     - 0 flat
     - +5.0 flat, +5.4 sign-off at FF
     - as ``top_hop_buffers``
     - none in the router's check
     - 196,065
     - ``6ee6930``
   * - :doc:`release_1_1`
     - both
     - sign-off of both levels, flat timing
     - +2.9 sign-off, +0.68 flow
     - 0
     - +5.4 sign-off, +7.48 flow
     - as ``top_hop_buffers``
     - none in the router's check after the ECO; sign-off ``drc`` and ``routing`` passed
     - 196,065
     - ``6ee6930``
   * - :doc:`top_eco_review`
     - top
     - ECO with the sized station registers fixed again, the copied parents on the tree's wire rule and a 5 ps setup aim; two balancing trials taken back; flat on the flow's parasitics
     - +0.97 flow, +1.0 flat
     - 0
     - +3.01 flow, +6.9 flat at FF
     - as ``top_hop_buffers``
     - none in the router's check
     - 196,064
     - ``8884a1f``
   * - :doc:`release_1_2`
     - both
     - sign-off of both levels, flat timing
     - +0.8 sign-off, +0.97 flow
     - 0
     - +6.4 sign-off, +8.38 flow
     - as ``top_hop_buffers``
     - none in the router's check after the ECO; sign-off ``drc`` and ``routing`` passed
     - 196,064
     - ``8884a1f``
   * - :doc:`shard_time_mend`
     - both
     - the RTL of the shard-time mend: the partition kept at the outline of RTL freeze and its clock root delayed; a delay of the partitions' clock pins at the top tried and taken back; the top's checks of the sign-off command alone
     - +3.1 sign-off, +1.24 flow
     - 0
     - +8.2 sign-off, +0.75 flow
     - as ``top_hop_buffers``
     - none in the router's check after the ECO
     - 196,192
     - ``e3229a5``
   * - :doc:`shard_time_mend`
     - both
     - the ECO's sized station registers legalized before its repairs; partition sign-off; flat timing
     - partition +18.2 sign-off; top +0.82 flow, met flat with 0.0
     - 0
     - partition +6.9 sign-off; top +0.67 flow, +6.9 flat
     - as ``top_hop_buffers``
     - none in the router's check after the ECO; partition sign-off ``drc`` and ``routing`` passed
     - 196,190
     - ``9cc4a1d``
   * - :doc:`mend_release`
     - both
     - ``make signoff`` on a clean checkout; reading the constraints again after extraction tried and not kept
     - partition +18.2 sign-off; top -2.0 sign-off, +4.59 flow, -3.8 flat
     - 0
     - partition +6.9 sign-off; top -0.5 sign-off, -11.51 flow, +0.6 flat
     - as ``top_hop_buffers``
     - none; sign-off ``drc`` and ``routing`` passed at both levels
     - 196,033
     - ``eabf033``
   * - :doc:`lag_release`
     - both
     - ``make signoff`` on a clean checkout, with the budgets counted from sign-off's registers and request stations sized twice; the ECO's wire split tried on its routed database
     - partition +14.1 sign-off; top +3.0 sign-off, +3.69 flow, +2.1 flat
     - 0
     - partition +6.7 sign-off; top +9.1 sign-off, +9.33 flow, +6.7 flat
     - as ``top_hop_buffers``
     - none; sign-off ``drc`` and ``routing`` passed at both levels, top ``electrical`` failed on one slew
     - 196,258
     - ``8621655``
   * - :doc:`lag_release`
     - top
     - the ECO's wire split on the release's routed database, then the sign-off command on the top alone
     - +3.0 sign-off, +3.70 flow, +2.1 flat
     - 0
     - +9.1 sign-off, +9.33 flow, +6.7 flat
     - as ``top_hop_buffers``
     - none; sign-off ``electrical``, ``drc`` and ``routing`` passed, ``levels`` and ``record`` failed for want of the partition's run in the same build
     - 196,258
     - ``1468ebe``
   * - :doc:`top_delay_unit`
     - top
     - ECO of the layout of ``a0b4253``: as committed, then with the clock delay unit at 35 ps and small later rounds
     - -186.9 as committed; +3.12 with both changes
     - 0 with both changes
     - +6.7 as committed; +8.41 with both changes
     - as ``top_hop_buffers``
     - none in the ECO's last route
     - 195,964 with both changes
     - ``a0b4253``, ``860ca2d``
   * - :doc:`highest_release`
     - both
     - ``make signoff`` on a clean checkout, with the shard's highest-timestamp rule and the ECO of ``860ca2d``
     - partition +18.5 sign-off; top +3.6 sign-off, +3.12 flow, -12.6 flat
     - -202.2 flat
     - partition +7.9 sign-off; top +8.2 sign-off, +8.41 flow, +7.9 flat
     - as ``top_hop_buffers``
     - none; sign-off ``drc`` and ``routing`` passed at both levels
     - 195,964
     - ``860ca2d``
   * - :doc:`pause_release`
     - both
     - the paused-traffic mend: its two forms, trials on the partition and the top's balance, and ``make signoff`` on a clean checkout of ``cac7a80``
     - partition +13.3 sign-off; top +1.22 flow, not timed by sign-off; -4.9 flat
     - -57.9 flat
     - partition -3.8 sign-off (``shift``, FF); top +7.43 flow; +4.3 flat
     - as ``top_hop_buffers``
     - none in the top's last route; partition sign-off ``drc`` and ``routing`` passed
     - 196,178
     - ``78ca9e4``, ``cac7a80``

:doc:`equivalence` records the proofs of both placed netlists against the RTL and the failure on a netlist changed by hand.
"Working RTL" means the RTL of the top as it stood in the working tree during these runs, before it was committed: the last crossbar station split into a west and an east copy, the estimator loop being reworked and, for a while, a third sample station.
Area is the design area of the level, macros and partitions included.
The flat row times both levels' placed netlists together with placement estimates of the wires and an ideal clock, as its record describes.
