Design review
=============

The plan was reviewed before any design work against the requirements alone, by working concrete cases through it.
Each row below is a case that broke the plan, the change that followed, and the test or run that now covers it.
Rows R13 to R16 come from a second reading of the plan and the requirements, R17 from the tests written for the scrubber, R18 to R25 from a review of the changed floorplan, bus plan, clock, scan and power sections, R26 to R33 from a review of the clock trees, bank channels, register block, split crossbar stations, power grid and latencies as revised during closure, R34 to R45 from a review of the top's clock steps and its repair on routed wires in the ECO, R46 to R51 from a review of the ECO's register sizing and copied clock parents, R52 to R57 from a review of the ECO changes that followed release 1.1, R58 to R62 from cases worked against the interface with legal input after release 1.2, R63 to R71 from a review of the shard time, table flush and probe invalidations that mend them and of the layout runs that followed, and R72 to R74 from cases worked against that shard time with legal input.
Bench runs are named by their ``+test=`` value in ``designs/rtt_top.json``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Data from A to B is inserted with direction 0, and B's ACK probes with its own direction 1, so the stage hashes differ and no ACK ever matches. A combined record carries one direction bit for two operations that need opposite values.
     - serious
     - An insert hashes the record's direction and a probe the opposite one.
     - bench ``handshake``: data and its ACK on different lanes give exactly one sample, and again with the ACK carried on reverse data
   * - R2
     - A flow-table row needs SRTT 24, RTTVAR 24, the last ACK 32 and a flag, 81 bits, but the 32 macros give 64 bits a row.
     - serious
     - The row keeps an 11-bit fold of the ACK. The interface states the false-duplicate rate (1 in 2,048).
     - elaboration check in ``rtt_partition`` that every record's fields add up to its width; bench ``estimator``: two ACKs with equal folds, against the model
   * - R3
     - With one last ACK a row, B's response segments all carry the same ACK. After A's next ACK, the following B segment matches the still-valid request entry again and gives a growing false sample.
     - serious
     - The row keeps one ACK tag for each direction, and a sample is a duplicate when its direction's tag matches.
     - bench ``handshake``: a request with a 20-segment response gives one sample per direction per new ACK
   * - R4
     - Every data segment after the handshake carries the ACK flag, so four small combined records per cycle ask for 8 operations against 4, and about half are dropped.
     - moderate
     - None to the rate, which the requirements fix at one operation per shard per cycle. The interface states that a combined record is two operations and that the excess is dropped and counted.
     - bench ``overflow``: sustained combined records, drop counters against the model
   * - R5
     - The estimator's clocked read plus subtract, select, compressor, adder and forward mux is about 900 ps. With the read data registered, a row read at cycles 0 and 2 reads before the first write lands, loses that update and escapes the duplicate test.
     - serious
     - The read data is registered, each item is compared with every update in flight and takes the newest, and a read during a write returns old data.
     - bench ``estimator``: same-row items at distances 1, 2 and 3, with a duplicate at distance 2
   * - R6
     - The estimator loop holds two 24-bit adders, about 770 ps with OCV and uncertainty against 667 ps.
     - serious
     - The next item's error is computed a cycle early, in parallel with the SRTT update, so each loop stage holds one compressor and one adder.
     - placed setup at SS on the banks; bench ``estimator``
   * - R7
     - A retransmission whose insert lands in the original's stage overwrites it, so its ACK finds one match and yields a false sample.
     - serious
     - None to the scheme, since the requirements fix one stage in turn. The interface states the case and its rate (one in ``STAGES``), and the model does the same. It remains a known weakness.
     - bench ``retransmit``: a retransmission into the original's stage and one into another stage
   * - R8
     - Send times wrap after 2^24 ns, so an entry matched and left alone revives 16.8 ms later for a new ACK with the same number. A timeout of 2^24 ns or more keeps every entry live.
     - serious
     - A scrubber invalidates expired entries on idle macro cycles, and the timeout register is capped at 2^23 - 1 ns. A probe also invalidates what it matched (R58 to R61).
     - bench ``expiry``: timestamps step past 2^24 ns, which now clears the tables, and the stale entry gives no sample, and two entries expire in every stage of every shard; bench ``scrub``: planted entries probed again 2^24 + 300 ns after their send time give no sample; a write above the cap reads back capped
   * - R9
     - A parser record in the first cycle after ``rst_n`` rises meets units still held by the synchronizer and tree, and is lost without being counted.
     - moderate
     - The interface gives the reset window in exact edges. Nothing is accepted or counted in it, and records during the table clear are dropped and counted.
     - bench ``reset``: a record on every cycle through the window and a register request held from the reset on; four-state run ``tests/xstate``
   * - R10
     - Four macros stacked in one column fill 168 of 175 um, and the pins of three columns must leave through a 7 um gap.
     - serious
     - At most two macros a column, with columns in facing pairs across a pin channel open at both ends.
     - floorplan check in CI; partition global route with no overflow
   * - R11
     - Mirrored partitions put each crossbar bit at mirrored places, so all 748 lane-bit nets cross the centre through channels of about 187 tracks on M6 and M7.
     - serious
     - The crossbar crosses over the partition corners on M6 and M7 and keeps only its stations in the channels. The bus plan counts tracks per arm and layer.
     - top global route with no overflow at the centre, then detailed routing
   * - R12
     - The mix line meets 667 ps only in LVT or SLVT, but the plan had RVT by default.
     - moderate
     - The mix lines are mapped in LVT, and SLVT stays under 25% of cells.
     - placed setup at SS with scan, clock gates, OCV and uncertainty; the SLVT share script
   * - R13
     - A segment and its retransmission sit in two stages. The ACK matches twice and yields nothing, so the row's tag stays at an older ACK. Once another flow overwrites one copy, a repeat of that ACK matches once and yields a false sample that the duplicate test does not catch.
     - serious
     - A probe with two or more matches sends a tag-only update, which stores the ACK's tag without touching SRTT or RTTVAR. Since R60 the probe also invalidates both copies, so the repeat finds nothing.
     - bench ``retransmit``: the repeated ACK after the overwrite misses and is counted in ``PROBE_MISSES``, and nothing is exported
   * - R14
     - Time enters only as timestamps of records, so the scrubber's time stops when traffic stops and an entry never expires. Queues can also serve a later timestamp before an earlier one, which makes a fresh entry look 2^24 ns old.
     - serious
     - Each shard keeps its own nanosecond count, 2 ns every 3 cycles, moved by issued timestamps, and ages near 2^24 count as negative and fresh. R58 to R61 changed the rules of both.
     - bench ``expiry``: an insert, about 18,000 idle cycles, then an ACK stamped 2^24 ns and more after it gives no sample; lanes out of order keep the fresh entry; four-state run and model test of the time loaded from the first operation
   * - R15
     - The scrubber reads an expired entry, an insert then writes the same row, and the scrubber's late write invalidates the new entry.
     - serious
     - An insert to the same entry after the scrubber's read cancels the pending invalidation.
     - shard unit bench in ``tests/unit``: an insert in each cycle of the window; no port-level case, because the scrubber's position is not visible at the ports
   * - R16
     - The top's IR run loads only its own 32 macros, so the grid over the partitions looks almost unloaded while the four partitions draw about 160 mW of SRAM power and all their cells' power through it.
     - serious
     - The top's IR run loads each partition's supply pins with that partition's full power from its own sign-off run.
     - top sign-off ``ir``, with each partition loaded with its own run's power
   * - R17
     - Operations that use one macro of a stage in every cycle hold that stage's scrubber, since it takes only free macro cycles. With 500 such probes in a row a stage's walk stopped for 499 cycles, so under that traffic an expired entry can outlive the bound of two passes.
     - moderate
     - None in the design: a guaranteed scrubber cycle would cost operations, and the requirements fix one operation per shard per cycle. Only traffic whose stage hashes keep hitting one macro can do it. The interface states that a pass has no bound under such traffic.
     - bench ``scrub``: one stage held behind the others by probes to one macro, with ``SCRUB_PASSES`` and ``SCRUB_INVALIDATIONS`` checked against each other
   * - R18
     - At the partition boundary the stations stand beside the pins, so a station to lane or shard input path has about 36 ps of data delay at FF against about 33 ps of hold, uncertainty and OCV, and any skew beyond a few ps makes it miss. The partition's budgets give no minimum delay.
     - serious
     - None in the budgets yet. The top's hold repair pads these paths in the channels; the partition's own hold is met at FF in its sign-off.
     - flat timing at FF in both modes (``make flat-timing``)
   * - R19
     - The top's port registers are balanced to the partitions' insertion delay, so they are clocked about 400 ps after the ``clk`` pin; counted from the pin, a sample output would miss by about 137 ps.
     - serious
     - None: the sign-off command counts port budgets from the mean clock arrival at the registers, and the constraints follow it after the tree is built. The integration notes give the insertion delay that the chip's clock must allow for.
     - top sign-off ``timing`` (port budgets) and ``clocks``
   * - R20
     - The partition's insertion spans about 100 ps, and the top balances to one value, so a port register could sit 50 ps from the mean against the budgets' 30 ps.
     - moderate
     - None needed as built: the routed partition's port registers lie within 24 ps of each other.
     - partition sign-off ``clocks`` (port skew 24 ps)
   * - R21
     - An SRAM clocked with its leaf's registers needs 50 ps of hold at its inputs, which a flop's clock-to-output alone does not give at FF.
     - moderate
     - Hold repair pads the SRAM inputs; the SRAM's own buffer also clocks it 20 to 40 ps after its leaf.
     - partition sign-off ``slack`` (hold at FF)
   * - R22
     - ``scan_out`` was timed in ``func``, where a chain ending far from its pin misses the 533 ps budget.
     - moderate
     - Setup is taken off the scan paths in ``func``, where ``scan_en`` is 0 and nothing reads them; ``shift`` times them fully.
     - sign-off ``exceptions`` and ``slack`` in ``shift``
   * - R23
     - Spreading the crossbar stations 2 was said to add no wire, but it lengthens the station 1 to station 2 hop and sends the far-side wire back across the centre, about 46 mm more in all.
     - minor
     - The plan now gives the cost. The run record shows the two changes apart: the wire estimate alone left 1,247 and 3,647 gcells of overflow, and the spread took them to 2 and 48.
     - :doc:`../runs/top_station2_spread`
   * - R24
     - The port budgets leave out 5% OCV on about 340 ps of clock on each side, about 34 ps at SS, so a partition using its whole keep would miss flat by about 29 ps.
     - minor
     - None in the budgets yet; each level's sign-off times its ports with the derates.
     - flat timing at SS (``make flat-timing``)
   * - R25
     - The bump grid's half-pitch stagger would put a VSS bump over a VDD strap if the pitch is read as the repeat of one net.
     - minor
     - The plan now says that each rail's bumps stand on every second strap of its own net; the generator fails on a bump with no strap of its net under it.
     - ``make power-sources``
   * - R26
     - The port budgets let a 345 um hop take 131 ps (0.38 ps/um), but the routed boundary hops run at 1.2 to 1.4 ps/um: the register request hop (268 um, 345 ps) misses the 250 ps input budget by about 12 ps even with its station clocked at the partition's mean, the shard-sample and register-response hops (289 and 259 um, 372 and 402 ps) overrun the 200 ps output budget, and crossbar station 2's enable register now takes the lane's output valid over up to 310 um.
     - serious
     - None taken yet. Stations beside the partition pins met the budgets but overfilled the cluster centre (:doc:`../runs/top_partition_stations`, not taken); the misses stand in ``signoff/pending`` under ``rtt_top:slack`` and ``flat_timing_setup``.
     - flat timing at SS (``make flat-timing``), top sign-off ``slack``, ``make bus-plan``
   * - R27
     - With crossbar station 2 split, the longest station 2 to station 3 hop stays at about 325 um and 527 ps as routed, which with 120 ps of clock-to-output, setup and derate and 20 ps of uncertainty fills the whole 667 ps cycle, and the fixed 4-cycle latency leaves no room for another station.
     - serious
     - None taken yet; one station 2 flop for each station 3 copy, each halfway to its copy, would shorten the second hop to about 108 um. Listed under ``rtt_top:slack``.
     - top sign-off ``slack``, ``make bus-plan``
   * - R28
     - The reset tree's stage 1 stands beside the synchronizer at the south edge and its stage 2 flops reach the east strip, a 652 um hop of 562 ps, which misses setup by about 35 ps at zero skew, and the reset window is stated in exact edges.
     - moderate
     - None taken yet; placing stage 1 near the middle of its sinks would keep every hop within about 350 um. Listed under ``rtt_top:slack``.
     - top sign-off ``slack``, ``make bus-plan``
   * - R29
     - The plan's measured bus table came from an earlier layout (commit ``0c262d9``): it shows crossbar stations 2 only in the horizontal channel, the sample and register stations at the channel end and the register block in the south band, none of which the revised plan has.
     - moderate
     - The table is generated again from the routed top of the layout that the README's figures come from, and names that commit; the command does not yet refuse a database older than the floorplan settings.
     - ``make bus-plan``
   * - R30
     - The track count covers only the east arm of the horizontal channel. By the same count the west arm carries about 908 wires against about 630 tracks, and moving the east lanes' stations 2 into the vertical channel adds about 185 nets at the cut beside the centre against 51 to 66 spare tracks.
     - moderate
     - The larger cause was the repeaters that fill the arms (about 12,300 in the channels, in chains of up to ten on a hop): the first setup round on the global routes buffers the late hops anew, no cell stands in the crossing, and the ECO's detailed route closes the few hundred violations that the first route leaves (:doc:`../runs/top_hop_buffers`). The arms' track count itself is unchanged.
     - the top's detailed route (``5_route_drc.rpt``, ``5_3_eco_drc.rpt``), top sign-off ``drc`` and ``lvs``
   * - R31
     - Hold padding at the top's own ports costs their setup: 225 of the 268 repeaters on the register port inputs and 2,485 of the 3,271 on the sample outputs are hold buffers, and those hops miss setup by 20.1 and 3.7 ps, because every port has a minimum delay of 0 against registers at the mean clock arrival.
     - moderate
     - The minimum delays stay at 0, since the limits' budgets give only maximum delays. The ECO takes hold buffers off each input-port path with less than 30 ps of setup slack, the last ones first, while hold at that end keeps its 2 ps margin: on the layout of ``991a50e`` sign-off read 852 input-port ends late by up to 33.5 ps, with 58.9 ps of hold to spare at the worst (:doc:`../runs/top_hop_buffers`).
     - top sign-off ``slack``, ``flow/hold_buffers.tcl`` (input and output port classes)
   * - R32
     - The bus plan gave the register bus as 4 x 75 bits each way, where it is 42 bits in and 33 out for each partition.
     - minor
     - The plan now says 4 x 42 in and 4 x 33 out.
     - floorplan check (pin counts)
   * - R33
     - The partition size table gave a 209.52 um die at 63.1%, where the floorplan builds 210.6 um with a 208.44 um core at 62.4%, since the stack of two bands needs two halos and the 0.288 um gap in each column.
     - minor
     - The table now derives the built size.
     - floorplan check, ``make check-targets``
   * - R34
     - The target of the branch delays leaves out the slew at the partition clock pins. The view's clock tree paths rise from 309.2 ps on an ideal edge to 317.4 ps at the 32 ps that the top's pins see, so the target lies 8.2 ps before the partitions' registers, and it takes the mean of all registers (322.3 ps) where the limit concerns the port registers (323.9 ps).
     - moderate
     - The late side now reads the partitions' registers at their pin slew from the view (``view_slew_delay``), and flat timing puts them within 9 ps of that figure. The branch delays keep the old target, because their buffers come out about twice the unit (R35) and the two errors cancel on this layout.
     - flat timing at SS and FF (``make flat-timing``)
   * - R35
     - The branch delays count 20 ps for each ``BUFx4``, where one measured 39.6 ps at SS and 23.2 ps at FF on the routed top, and nothing times the tree again after the insertion, so a 10 ps shortfall puts a branch about 30 ps late.
     - serious
     - Tried and taken back. Timing each buffer in place (``aabc8c6``) measured 25 to 28 ps a ``BUFx4`` and kept twelve buffers on lower branches in place of the one at the east strip's root, but the register block's clock moved about 15 ps at FF and flat hold on its inputs missed by 6.2 ps, so ``51024e8`` went back to the counted unit (:doc:`../runs/top_eco_review`). With the target of R34 as well (``8e739e8``) the ECO met setup, but 20 boundary registers under the parser's lane 1 station 3 gate lay up to 30.5 ps from the mean, so ``16d0c3d`` took it back. The late leaves under that gate must be sped up first (R54). The unit is now 35 ps (``860ca2d``): on the layout of ``a0b4253`` two buffers counted at 20 ps added 74.5 ps on the east strip's branch, and the register-bus hop to the partitions missed setup by 186.9 ps after the ECO. Buffers are still counted, not timed in place.
     - flat timing at SS and FF; the top's ECO log
   * - R36
     - ``round()`` on the shortfall and a guard on the 90th percentile let a branch's latest tenth of registers pass the 30 ps limit by up to about 30 ps.
     - moderate
     - None yet.
     - flat timing at SS and FF
   * - R37
     - A delayed leaf leaves its macro's clock buffer, which hangs on the leaf's input net, behind by one buffer.
     - moderate
     - None yet. On this layout the only delay buffer stands above the macro nets.
     - setup and hold on the estimator's macro paths at the top's sign-off
   * - R38
     - The integration notes and the plan gave clock figures from older layouts, and neither described the repair on routed wires.
     - minor
     - Both are restated from the layout that the README's figures come from.
     - reading; ``make flat-timing``
   * - R39
     - The late-leaf step judged each leaf by its mean against the branch target, 8.2 ps before the partitions' registers, so it swapped leaves that were not late and missed late registers on leaves whose mean was early enough.
     - moderate
     - Each leaf is now judged by its latest register against the partitions' registers, with 5 ps of the limit kept back for routing (``99943f4``) and 12 ps from ``76ff6ef``.
     - flat timing at SS and FF
   * - R40
     - The larger leaves load their parents, which clocks the leaves beside them later, and the branch delays that follow can move a sped-up leaf late again.
     - moderate
     - The step times the tree again between passes and swaps the parent of a leaf that already has the faster cell. The branch delays still run after it. On ``99943f4`` two registers lie up to 32.1 ps after the mean at SS and five up to 33.5 ps at FF.
     - flat timing at SS and FF; ``flat_timing_skew`` in ``signoff/pending``
   * - R41
     - The place-and-route tool's repair on routed wires may move the clocks of late registers near a narrow miss, and nothing holds it to the 30 ps limit on boundary and port registers.
     - serious
     - None in the call. On ``99943f4`` the clock nets of the ECO's database differ from those of the route only by the nine swapped cells and the one delay buffer, so the repair moved no clock.
     - flat timing at SS and FF; the top's sign-off ``clocks``
   * - R42
     - The repair on routed wires runs the crosstalk cures that the top turns off for limit repair, which added some 15,000 buffers in a round that was then taken back.
     - moderate
     - The repair now leaves them out where the level turns them off (``44d80e6``). On ``76ff6ef`` its first round met setup with no limit missed.
     - the ECO log
   * - R43
     - The router report that the project checks count may come from a round that the repair took back.
     - moderate
     - None yet. On ``99943f4`` the report is empty and comes from the third round, which was taken back; the sign-off command's DRC judges the layout that was kept.
     - the top's sign-off ``drc``
   * - R44
     - Time limits on detailed routing make a route that does not converge depend on the load of the machine.
     - minor
     - None yet. On ``99943f4`` the repair's routes took about 6 of their 20 minutes, and the layout of ``d929595``, built again at four threads on a new machine, gave the same figures. The layout of ``6ee6930`` came out with the same final DEF, byte for byte, at four threads in one working tree and at eight in the release clone (:doc:`../runs/top_slow_registers`).
     - ECO log; a second build compared by checksum
   * - R45
     - Some steps pass over work without a line: the balancing when no partition means are given, and the late-leaf step for a leaf whose parent already has the faster cell.
     - minor
     - The late-leaf step now gives such a leaf a copy of its parent to itself, and reports a leaf with nothing left to do (``6ee6930``, :doc:`../runs/top_slow_registers`); on that layout it copied the parent of ``clkbuf_leaf_32_clk``, ``clkbuf_leaf_34_clk`` and ``clkbuf_leaf_35_clk``, and flat timing put every boundary register within 30 ps. The balancing without partition means, and a late leaf under a clock gate, now give a line too (``9324649``); the top's log names four leaves under the clock gate of the parser's lane 1 station 3, up to 2 ps past their limit.
     - the ECO log; flat timing at SS and FF
   * - R46
     - A station register that the sizing step frees from ``FIRM`` is open to every later repair round, so it can be sized again and moved away from the place that the station script gave it, and no check after placement holds the stations' places.
     - moderate
     - The freed registers stand ``FIRM`` again after the first detailed placement (``aabc8c6``), so later rounds neither move nor size them. On ``8884a1f`` that register stayed ``SDFHx2`` and moved 54 nm, and the other station registers kept their places (:doc:`../runs/top_eco_review`). The first round is still open to them (R53).
     - station places compared between the routed and the final DEF
   * - R47
     - The net of a copied clock parent is routed without the tree's non-default rule (double spacing), which the nets around it carry.
     - moderate
     - A copy's net takes the rule of its parent's net (``aabc8c6``). On ``8884a1f`` the three copies' nets carry ``CTS_NDR_0``.
     - the final DEF's net rules; sign-off timing
   * - R48
     - After a parent is copied, its old output net and the new net are timed on estimated wires until the ECO routes them, so the late-leaf step's later passes, the branch delays and the first repair decide on estimates.
     - moderate
     - None yet.
     - flat timing at SS and FF
   * - R49
     - The sizing step does not consult the level's don't-use list, so a ``DFFHQN`` register would be sized to another don't-use cell.
     - minor
     - The sizing skips a larger cell that matches the level's don't-use list and says so (``9324649``). The routed top holds only ``SDFH`` registers, so no register was skipped.
     - the ECO log's list of sized registers
   * - R50
     - The sized registers load their clock leaves after the leaves were balanced, and their faster clock-to-output shortens hold at FF, on the scan paths too.
     - minor
     - The ECO's hold repair follows the sizing. On ``6ee6930`` sign-off reads hold +5.4 ps and flat timing +5.0 ps at FF in both modes.
     - sign-off ``slack``, flat timing, the scan shift simulation
   * - R51
     - The sizing step's slack limit is tied to the port-path target of the hold-buffer trim, two settings with different reasons, and some of the new comments are longer than the team's style.
     - minor
     - ``ECO_REGISTER_SLACK`` has its own value and reason (``9324649``), and the ECO's comments are shorter (``8b3c12e``).
     - reading of ``flow/eco.tcl`` and ``flow/rtt_top/config.mk``
   * - R52
     - The ECO's 5 ps setup margin reaches only its own repair rounds, which still end about 8 ps short. The routed repair that closes the gap aims at 0 ps, so the worst register-bus hop, ``g_csr[3].u_request_station.data_q[14]`` into ``u_partition_3/csr_wdata[14]``, is left at +1.08 ps in the flow, where sign-off read such a hop 3.7 ps slower on ``76ff6ef``. The setting's comment said that setup was repaired to 5 ps.
     - serious
     - The comment now says what the margin reaches (``8b3c12e``). In release 1.2's sign-off the five worst setup paths lie within 3.6 ps and none is a register-bus hop, so that hop meets by more; the top's margin is 0.8 ps, on parser record registers into the register block (:doc:`../runs/release_1_2`). The aim itself is still not kept.
     - the top's sign-off ``slack``
   * - R53
     - The station registers that the sizing frees stay open to the first round's repairs and detailed placement before they are fixed again, and no check after placement compares the stations' places.
     - moderate
     - ``flow/check_places.py``, which ``tests/check.sh`` runs on both levels, fails where a cell fixed in the routed layout moves more than 0.5 um or is no longer fixed in the final layout. It passes on ``8884a1f``, where all 19 sized registers stayed ``SDFHx2`` and one moved 54 nm, and fails on release 1.1, whose 19 sized registers were left unfixed. It failed again on the first layout of the shard-time mend, where the repairs pushed one 3.942 um, so the ECO now legalizes the sized registers before its repairs, and one that the wider cell would move more than 0.5 um keeps its cell and place (``9cc4a1d``).
     - ``flow/check_places.py`` on both levels, and its bad inputs in ``tests/cases/places``
   * - R54
     - The late-leaf step passed over a fast leaf without a parent and a leaf whose parent was changed in the same pass, and it ended without timing the tree again.
     - minor
     - The step says when a leaf has no parent to speed up, and ends by naming each leaf still late (``8b3c12e``). On ``8884a1f`` it names eight leaves under the clock gate of the parser's lane 1 station 3, up to 575.0 ps against its 571.8 ps, which keeps 12 ps of the limit back; flat timing puts every boundary register within 30 ps of its mean. That gate hangs on ``clknet_leaf_5_clk`` beside ``clkbuf_12_5__f_clk`` and the three copies of it that the step makes, so each copy loads the gate's input; the step does not yet speed up the parent of a gate.
     - the ECO log; flat timing at SS and FF
   * - R55
     - The don't-use test of the register sizing matched the level's patterns a second time by hand, which would part from the tool's reading for a pattern with brackets or a library name.
     - minor
     - The sizing reads the library cell's don't-use mark (``8b3c12e``).
     - the ECO log's list of sized registers
   * - R56
     - The builds that decided the ECO changes had no run record, and the log of ``51024e8`` was replaced by the next build.
     - minor
     - :doc:`../runs/top_eco_review` records all four builds; the figures of ``51024e8`` were read from its log before it was replaced.
     - reading
   * - R57
     - Some new comments ran long, strung facts along, cited an old commit or did not begin with a verb, and one test could never hold.
     - minor
     - Mended in ``8b3c12e``.
     - reading of ``flow/eco.tcl`` and ``flow/lib/clock.tcl``
   * - R58
     - A timestamp step forward of 2^23 ns or more leaves every later timestamp behind the shard's time, which never stepped back, so the scrubber ages each new entry 2^24 ns less the step and removes it within a pass. After a step of 2^23 + 2^22 ns no probe gave a sample until reset (none from 3,968 probes with 40 connections).
     - serious
     - The shard's time follows a record behind it by more than the slot skew of 4,096 ns and at most 65,536 ns. A record further behind, or ahead by the step size or more, clears the tables before it issues (a table flush of 273 cycles) and sets the time.
     - bench ``step``: the one-flow case and the 40-connection run with the step in mid-traffic give samples after the step; unit ``rtt_shard_tb``: steps back by 4,096, 4,097, 65,536 and 65,537 ns
   * - R59
     - The scrubber expired an entry only while its age lay between the timeout and 2^23 ns. At ``TIMEOUT`` = 2^23 - 1 that window is empty, near it shorter than a pass, and a forward step can carry an age past it at once, so the entry matched again 2^24 ns after its write (one sample of 100 ns in every bank).
     - serious
     - The scrubber expires ages above the timeout plus 8,192 ns and below 2^24 less 65,536 ns, which leaves at least 8.3 ms at any ``TIMEOUT``. Steps that reach the step size, the timeout plus 8,192 ns but at most 2^21 ns, alone or added up before every stage finishes a pass, flush the tables.
     - bench ``step``: inputs a and b give no sample; unit ``rtt_shard_tb``: the scrubber at the largest timeout, and steps at and 1 ns below the limit
   * - R60
     - A probe left its entry valid, so a repeated ACK matched again, and the estimator's one tag per direction dropped it only when no other ACK of that direction had reached the row in between. A repeat of K1 behind K2 gave a third, longer sample, also when K2 came from another connection sharing the row.
     - serious
     - A probe invalidates every entry it matched. The invalidation waits in one of 8 places per stage for a free cycle of its macro, and each probe is compared with the places and with the four probes ahead of it in the stage, so that a repeat at any distance misses unless its data was inserted again.
     - bench ``repeats``: eight rounds give 16 samples and the repeats miss, also 1 to 8 cycles behind; unit ``rtt_shard_tb``: repeats at 1 to 12 and 3,000 cycles, an insert between, another flow's insert onto a waiting invalidation
   * - R61
     - The scrubber aged entries against the shard's time, which the most advanced slot sets, with no allowance for slot skew: with slot 0 running 3,000 ns behind and ``TIMEOUT`` = 5,000, six of ten ACKs within the timeout found their entries removed.
     - serious
     - The interface bounds the slot skew at 4,096 ns and a slow source's lag, and the scrubber keeps a slack of 8,192 ns above the timeout for both and for the queue time.
     - bench ``skew``: all ten ACKs give samples
   * - R62
     - The hand-off SDC files were written without the built tree, so every port delay counted from the ideal edge at the clock pin and a timer reading them with the tree found hold short on every input at FF and the sample outputs short at SS.
     - moderate
     - See :doc:`../runs/shard_time_mend`.
     - ``make handoff`` and a read-back of its SDC files
   * - R63
     - Only 24 bits of time reach the shard, so a step of 2^24 ns plus a few hundred looks like a small step and old entries match again with small ages.
     - serious
     - None in the design. The lane record's 187 bits, which the requirements fix, carry 24 bits of time. The interface states the steps that are not seen.
     - reading of the interface
   * - R64
     - A step below the step size that reaches one slot up to the slot skew before another made the other slot's records look far behind, which flushed the tables or moved the time back and forth, and the entries of those records were scrubbed against the new time. The band for records from before a step was narrower than the skew, and covered only the last flush.
     - serious
     - Every forward move of the time by more than the slot skew opens a window of 8,191 cycles. In it, a record within 8,192 ns of the time before the move, and one behind by more than the slot skew, neither marks a step nor moves the time, and the scrubbers invalidate nothing.
     - unit ``rtt_shard_tb``: records from before a step inside and after the window; bench ``step``: a slot left on the old time for 5 us
   * - R65
     - Traffic that keeps one macro of a stage busy holds its scrubber without bound, so an entry left alone for 16.7 ms looks fresh again.
     - moderate
     - When a stage's walker has not read for 64 cycles, the shard grants nothing for one cycle, which bounds a pass at 53.2 us under any traffic.
     - bench ``overflow``: walkers held 63 and 144 cycles in every stage of every shard, with the drops that the skipped grants cause
   * - R66
     - The slow-source tolerance counted the lag over clock time instead of the time in which the timestamps advance by the timeout, and left nothing for queue time. A record that waits through a flush broke the ``TIMEOUT`` ordering window. Whether steps that add up reach the step size depends on scrubber progress that the ports do not show.
     - moderate
     - The interface gives the tolerance as 4,000 ns over an advance of the timeout, widens the ``TIMEOUT`` window by 273 cycles for each flush waited through, and says where the order is free.
     - reading of the interface
   * - R67
     - A repeat still gives a sample when its data was inserted again in between (a third copy after a tag-only update on an unsampled row, or a further retransmission and another ACK of the row), and when a stage's 8 invalidation places are full.
     - moderate
     - None: one 11-bit tag per direction cannot tell connections apart, and the places fill only under traffic that keeps one macro busy. The interface states each case.
     - reading of the interface
   * - R68
     - The plan did not describe the shard's time, the flush, the invalidation places and their compares, nor their cells and latencies.
     - moderate
     - The plan has a Shard section with them.
     - reading of the plan
   * - R69
     - At the end of a scrubber round the reference count took the time as it stood before the edge, so it lagged 2 ns when the time ticked on that edge and a step 1 ns below the limit cleared the tables.
     - minor
     - It takes the value that the time takes at that edge.
     - unit ``rtt_shard_tb``: a step 1 ns below the limit after a completed round
   * - R70
     - Sized from 63% starting utilization, the partition with the mend's cells grew to 214.92 um, above the outline of RTL freeze (at most 44,400 um2).
     - moderate
     - The core keeps the 208.44 um side of RTL freeze and starts at 65.3%.
     - ``make check-floorplan``; sign-off ``goals``
   * - R71
     - The partition's tree came out 21 ps shallower as routed, and the top, whose tree builder places the partitions' clock pins by their views only roughly, clocked its register-bus stations 52 ps after the partitions' port registers: the bus missed setup by 25 ps after the ECO.
     - serious
     - The partition's clock tree stage delays its root by whole buffers to a mean register insertion of 372 ps on estimated wires, that of release 1.2's partition.
     - the top's ECO and final reports; flat timing
   * - R72
     - The time followed a record back when it issued more than the slot skew behind, however long the record had waited in its queue. Records of slots that ran within the skew but waited a few cycles took it back, the next record of an earlier slot then counted as a step, and the next such wait opened the window again soon after it closed. The scrubber was held as long as that traffic lasted, so an expired entry could match again 2^24 ns after its write. With three slots 3,900 ns behind slot 0 and a step of 500 ns every 256 edges, the scrubber had removed none of 16 expired entries about 8,200 cycles after their write.
     - serious
     - A record is tested against the time in the cycle in which it joins its lane queue, as for the flush mark, and only a record that is then behind by more than the slot skew takes the time back when it issues.
     - bench ``skew``: three late slots whose records wait while every timestamp steps forward, with all 16 expired entries counted by the scrubber, and then, at ``TIMEOUT`` = 10,000, four rounds in which a source 20,000 ns behind the time runs alone, each round through the next slot so that every lane queue of every shard carries one, and whose data still gives a sample 1.4 us later with no entry counted by the scrubber; ``tests/model``: a record within the skew on arrival and one behind it, both issued after a move ahead
   * - R73
     - The test on arrival compared a record with the time, which has run on since the last record of an earlier slot. A record of a later slot taken some cycles after that record lay within the slot skew of it and of every record before it, but more than the skew behind the time, so it took the time back to its own timestamp, the next record of the earlier slot counted as a step, and the windows that followed held the scrubber. With slot 0 sending every 320 edges and slots 1 to 3 sending 300 edges later, 4,000 ns below slot 0's record, the scrubber had removed 2 of 16 expired entries some 20,000 cycles after their write.
     - serious
     - The shard keeps the highest timestamp issued, and a record that lies within the slot skew below it takes the time back no further than that timestamp. A record above every earlier timestamp is still followed back to its own, as a slow source is; once the earlier slots have been idle that long, their next record can still be a step.
     - bench ``skew``: slot 0 idle for 300 edges before each record of slots 1 to 3, with all 16 expired entries counted by the scrubber and no step, and then every slot at a third of real time, which the time follows back twice in every shard while all 120 ACKs give their samples; ``tests/model``: a record within the skew of an idle slot's record, taken back only to it, and one beyond the skew, followed to its own timestamp; the shard's unit bench: a record 4,095 ns below the last one taken back only to it, and 40,000 cycles of slots 1 to 3 stamped 4,100 ns behind real time 8 to 13 edges after slot 0's record, with no stale window and all 16 expired entries removed
   * - R74
     - The highest timestamp issued moved only to a timestamp ahead of it. After more than 2^23 ns with no operation issued, every new timestamp lay behind it modulo 2^24, so it kept the last one from before the pause. A record of a later slot within the slot skew of slot 0's record then lay far more than the skew below it, took the time back to its own timestamp, the next record of slot 0 counted as a step, and the windows that followed held the scrubber. At the largest timeout, with 16 data segments, a pause of 2^23 + 5,500 ns, slots 1 to 3 stamped 4,091 to 4,095 ns below slot 0's last record, and four forward moves of 1,990,000 ns, 10 to 15 of the 16 ACKs 2^24 + 100 ns after their data gave a sample of 100 ns.
     - serious
     - Once the time runs 2^22 ns past the highest timestamp issued, that timestamp is set to 2^21 ns below the time, too far behind for any record to be taken back to it, and a record at the time is again ahead of it. The test is registered and the move comes two edges later, so that it adds nothing to the paths of the time.
     - the shard's unit bench: that traffic after the pause, with only the four forward moves opening a window, all 16 entries removed by the scrubber and no sample from the ACKs; ``tests/model``: the rule at and past 2^22 ns and across the wrap
