Top routing: pin tracks, register fence and station places
==========================================================

The top's detailed route had stopped at its 40-minute limit with 8,224 violations, about 3,700 of them in the estimator banks' pin channels and about 4,500 where the horizontal channel leaves the cluster centre.
This record follows the causes through sixteen runs from placement to global route, three of which were also routed in detail.
Every run is at four threads on the top alone, with the partition's routed views of the current main.

Flow-table pins on M5 tracks
----------------------------

Every violation of the banks (3,667) lay at x 646.6 um, on the pin edge of the west column of each bank, and named the macro and its ``VDD`` or ``VSS`` bars.
That edge's pin centres sat exactly on M5 tracks, so the router dropped each via on the pin, within 0.024 um of the ends of the macro's M4 supply bars:

.. code-block:: text

   Metal Spacing  net:VSS net:net36442                                 (646.632, 32.016) on M4
   Metal Spacing  net:net36442 inst:u_estimator.g_bank[0]...g_macro[0]  (646.580, 32.016) on M4
   net36442 ... NEW M4 ( 646668 32028 ) VIA45

The facing edge of the same channel and both edges of the second channel, at the same 6.48 um width and the same pin count, had no violation, because their pins lay off the tracks and took a stub into the channel first.
With a 6.48 um channel one of two facing edges always lies on the tracks.
The columns now stand where their pins lie halfway between M5 tracks, with a 6.504 um channel (:doc:`../doc/plan` gives the derivation).

Die area
--------

The partition has grown to 210.6 um square, so the head layout's die had become 685.8 x 456.84 um (313,301 um2), over the 310,400 um2 goal.
A first try kept the 682.56 um width and took the band down to 19.37 um; the strip now instead gives way to the area goal, and the die is 679.32 x 456.84 um (310,340 um2, aspect 1.49).

The clock tree stage's repair
-----------------------------

Runs 1, 2, 3, 5 and 6 global-routed with 10,000 to 19,000 gcell edges short of tracks, up to 555%, against 92 for the head layout.
In each of them the clock tree stage's setup repair rebuilt the design and inserted 10,000 to 14,000 buffers (3 in the head run), which all stand in the channels and pull every net that they split back into them.
It did so while its worst paths, the register block's (head run), the parser counters' ``u_parser.dropped_q`` to ``u_parser.clear_drops_q`` and the sample clock gate enables, stayed 150 to 440 ps out of reach.
Run 4, the same scripts on the wider die, had a calm repair and routed with 118 edges.

* The register block's registers now stand in a fence beside the channel end (placement region ``register_block``, found from the partitions' boxes in ``flow/rtt_top/place.tcl``), and the register port and scan pins moved under it.
  The port registers stay over their pins: with them in the fence, the register port missed by 178 ps on 450 um of wire (run 2).
* The parser's counters ``records_q`` and ``clear_drops_q`` stand with their event registers at the foot of the vertical channel, so their adders no longer span the die; the register read that fetches them is a plain select, which the register block's read pipelining will carry.

With both, the clock tree stage met to -110 ps (run 7) and then -5 ps (run 8) and inserted no more buffers, but the runaway came back once more in run 15, so these two fixes make it rarer without ruling it out.

Centre of the cluster
---------------------

The remaining overflow sat on the vertical gcell edges along both sides of the horizontal channel between x 240 and 320 um, where wires that spill onto M6 over partitions 1 and 3 cross the partition edges on M7.
The count in :doc:`../doc/plan` (channel tracks) gives about 1,480 wires along the east arm there against about 630 tracks, and the east lanes' crossbar stations 2 stood in the same stretch, so their 378 inputs took the crossings that the spill needed.
Those stations now stand in the vertical channel halfway between their stations 1 and the centre (``STATION_2 = split``), and the sample and register bus stations stand in the strip halves, so that their buses leave the channel at the pin corners.
Moving every lane's station 2 to the west arm instead (run 2) only moved the peak there.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS, TNS (ps)
     - Buffers added by the clock tree stage's repair
     - First global route: gcell edges short, peak
     - Repaired global route: edges, WNS, TNS (ps), hold (ps)
   * - head
     - layout of the head build
     - -26.6, -422
     - 3
     - 92, 145%
     - 91, -196.7, -26,377, +7.8
   * - 1
     - pins off the M5 tracks, band 19.37 um (682.56 x 454.68 um)
     - -36.1, -629
     - 12,240
     - 12,575, 383%
     - not finished
   * - 2
     - 1, register block fenced with its port registers, stations 2 all in the west arm
     - +5.8, 0
     - 13,758
     - 18,984, 555%
     - 15,458, -199.9, -64,308
   * - 3
     - 1, port registers over their pins, register port and scan pins under the fence
     - +32.8, 0
     - 9,946
     - 12,491, 480%
     - 10,995, -294.3, -46,136, +0.4
   * - 4
     - 3 on the head's 685.8 x 456.84 um die
     - -39.8, -979
     - none
     - 139, 162%
     - 118, -163.7, -19,337, -0.04
   * - 5
     - 3 with the strip held to the area goal (679.32 x 456.84 um)
     - not kept
     - 12,256
     - 13,936, 406%
     - 11,143, -228.5, -30,214, -1.3
   * - 6
     - 5, sample and register bus stations in the strip halves
     - -12.2, -37
     - 10,226
     - 12,655, 400%
     - 10,570, -195.5, -26,433, -1.8
   * - 7
     - 6, parser counters with their events
     - 0.0, 0
     - none
     - 340, 162%
     - 267, -175.6, -9,352, -0.05
   * - 8
     - 7, east lanes' stations 2 in the vertical channel
     - +53.4, 0
     - 9
     - 23, 160%
     - 5, -123.5, -2,125, +1.4
   * - 14
     - 8, the widest ``scan_en`` net split after placement's repairs
     - +53.4, 0
     - 9
     - 18, 158%
     - 5, -118.6, -3,661, +4.5
   * - 16
     - 14, the flow-table groups 56 nm apart
     - +49.4, 0
     - 10
     - 11, 159%
     - 7, -193.3, -9,508, -0.3

Run 8's clock tree stage ends at -5.0 ps (TNS -9 ps), and its worst path on global routes runs from a register request station in the strip to a partition's ``csr_wdata`` pin.
Its five short gcell edges lack one track each: four on the north edge of the channel at x 288 to 299 um, and one at the vertical channel's east edge at y 118.6 um.

Run 8's placement failed the floorplan check, because one ``scan_en`` net in the parser's band array drove 68 pins against the check's 64 (60 in the head layout); repair builds that tree with no fanout setting, so its widest net moves with any placement.
Five more runs from run 8 tried other station places or held that tree to 64, and were dropped:

.. list-table::
   :header-rows: 1

   * - Run
     - Change from run 8
     - Result
   * - 9
     - east lanes' stations 2 spread along the vertical channel by their own station 1 flops, and a fanout limit of 64 on the whole design
     - 10 short edges after the first repair round, then hold on global routes ran to -420 ps at the parser's port registers
   * - 10
     - the parser counters in an array of their own beside the band's array
     - 26 short edges, -168.3 ps, and a ``scan_en`` net of 71 pins in the strip's station array
   * - 11
     - a fanout limit of 64 on the whole design
     - 11 short edges, then hold on global routes ran to -754 ps at the crossbar's stations 2
   * - 12
     - the widest ``scan_en`` nets split in two by place after repair
     - 6 short edges at the first route and 11 after repair, then hold on global routes ran to -1,125 ps at the crossbar's stations 2
   * - 15
     - run 14, with each east lane station 2 flop halfway between the station 1 flop that feeds it and the centre
     - the clock tree stage's repair ran away again (10,836 buffers), and 7,904 short edges

Each time the ``scan_en`` tree was changed before the timing repairs of placement, by a fanout limit or by splitting its widest net, the last setup repair on global routes left hold 0.4 to 1.1 ns short, which it never did with the tree that repair builds alone.
This was not understood.
Run 14 splits the widest net in two by place as the last step of placement instead: its clock tree stage is the same as run 8's, the floorplan check passes, and the global route keeps run 8's five short edges.

Detailed route
--------------

Runs 8, 14 and 16 were routed in detail, and run 17, which is run 16 with every lane's station 2 spread along the horizontal channel as in run 7 (``STATION_2 = spread``; placed +40.3 ps, 75 short gcell edges, -124.7 ps and TNS -11,428 ps on global routes).
Each stopped early, after two to four rounds (4 to 10 minutes), because the violations left lay at obstructions, pins or supply wires and no longer moved.
The places with the most violations in run 16 were in the east arm, at x 307 um on both sides of the channel's middle (58 and 53 violations within about 1.2 um), where the router found more nets than tracks.

.. list-table:: Router violations by region (from the violation reports; the router's totals count a few more)
   :header-rows: 1

   * - Region
     - Head layout
     - Run 8
     - Run 14
     - Run 16
     - Run 17
   * - flow-table pin channels
     - 3,667
     - 48
     - 45
     - 27
     - 10
   * - east arm of the horizontal channel, with the partition edges beside it
     - 4,505
     - 4,223
     - 5,294
     - 5,697
     - 6,046
   * - centre crossing
     - 48
     - 11
     - 136
     - 294
     - 555
   * - west arm
     - 0
     - 130
     - 133
     - 170
     - 87
   * - vertical channel, south arm, at the stations 2 of lane 1
     - 3
     - 1,058
     - 863
     - 861
     - 5
   * - vertical channel, north arm
     - 1
     - 0
     - 1
     - 0
     - 0
   * - total, router's count
     - 8,224
     - 5,493
     - 6,505
     - 7,080
     - 6,729

The flow-table channels are clean but for a few end-of-line violations on M4 and M5 inside the first channel; run 14's 24 spacing violations between the groups' backs are gone in run 16.
The east arm is not: with 5 to 7 short gcell edges instead of 91 it still leaves 4,200 to 6,000 violations, mostly M4 and M2 end-of-line and M6 and M7 shorts among the stations 3 and the repeaters of the long crossbar and partition nets, which can stand nowhere else.
The global route's overflow does not foretell these, since the router fails on pin access and local track use in a channel whose rows are full of repeaters (about 2,900 buffers and 310 flops between x 224 and 330 um in run 8, against 4,400 and 690 in the head layout).
The spread between runs 8, 14 and 16, whose scripts differ only in one ``scan_en`` buffer and the groups' 48 nm, is the noise of the flow's repairs, about 1,500 violations.
The east lanes' stations 2, each lane placed as one group, made a new spot of about 900 violations in the vertical channel at y 150 um.

The congestion pictures below (``make DESIGN_NAME=rtt_top congestion-image IMAGE_LAYER=M7 IMAGE_AREA='150 170 350 310'``, the global route's use of M7 tracks, red full) show the cause in both layouts: M7 is full over partitions 1 and 3 in a band about 12 um deep along the east arm, where the spill from the channel climbs onto M6 over the partitions.

.. image:: ../doc/images/rtt_top_congestion_m7_head.png
   :alt: M7 use around the cluster centre in the head layout

.. image:: ../doc/images/rtt_top_congestion_m7.png
   :alt: M7 use around the cluster centre in run 16

What failed or went unchecked
-----------------------------

* The global route still leaves 5 to 7 gcell edges one track short, so the detailed routes were started with congestion allowed, as the level's settings permit.
* The east arm of the horizontal channel is not closed. It carries about twice as many wires as it has tracks (:doc:`../doc/plan`, channel tracks), and its rows fill with the repeaters of those wires, so no place of the stations tried here took it below 4,200 violations. Closing it needs fewer wires through the centre, a change of the bus plan or the RTL, or repeaters that may stand over the partitions, which the 12 um channel requirement and the hardened partitions leave no room for.
* The clock tree stage's repair is bistable on this design: small changes to the floorplan turned it from no buffers to over 10,000 (runs 1 to 3, 5, 6 and 15).
  Its script was not changed; a repair there that touches only failing paths, or none while the target is out of reach, would remove the risk.
* Why a change of the ``scan_en`` tree before placement's timing repairs throws the hold repair on global routes off (runs 9, 11 and 12) is not known.
* Runs 1 to 3, 5, 6 and 9 change more than one thing at a time, so the cause of their runaway repair is read from the repair's log, not proven by a run that changes it alone.
* The register block's paths are no longer among the worst on global routes; run 16's worst is the valid bit of lane 1's station 2, now in the vertical channel, to the clock gate enable of its stations 3 (-193.3 ps).
* Run 17 gives 6,729 violations against run 16's 7,080, within the flow's noise: with the east lanes' stations 2 back in the east arm, the 860 violations of the vertical channel move into the arm and the crossing. The split stays, since it keeps the global route at a few short edges (75 in run 17) and the clock tree stage's worst path near zero.
* No sign-off check was run on these layouts; the floorplan and target checks pass on run 16's placement.

The figures of runs 1 to 12 and 15 come from the working tree on the way to commit ``a6e171e``, which holds run 8's scripts exactly; run 14 is ``320ce0a``, run 16 is ``49786e9``, and run 17 is ``49786e9`` with ``STATION_2 = spread``.
