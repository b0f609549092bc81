# Ashtabula-RTT

Ashtabula-RTT is a TCP round-trip-time monitor for one 3.2 Tb/s pipe of a 51.2 Tb/s data-center switch, in ASAP7 at 1.5 GHz.
Each cycle it takes four IPv4 TCP header slots from the pipe's parser, remembers the send time of every data segment under a hash of its flow and expected acknowledgment, matches each acknowledgment against those entries, and exports the RTT sample with a smoothed RTT and variance for each of 4,096 flows.
Four identical hardened partitions, each a lane and a shard with 20 table SRAMs, sit under a top level that holds the parser stations, the crossbar, the estimator with 32 flow-table SRAMs and the register block.

![Routed top level](doc/images/rtt_top_routed.png)

The routed top level: the four partitions in their mirrored 2 x 2 cluster with pin corners at the centre, the station band along the south edge, and the estimator's four banks of flow-table SRAMs in the east strip.

## Status

The RTL of commit `f767fb1` mends four faults that lost samples or exported false ones with legal input: a timestamp step of 2^23 ns or more, entries that outlived the scrubber's window, repeated ACKs, and slot skew (rows R58 to R61 of [doc/design_review.rst](doc/design_review.rst)).
Commit `e545fb1` mends a fifth: a record of a late slot that waited in its lane queue took the shard's time back, and the step that followed held the scrubber (row R72). The Shard time, Table flush and Expiry sections of [doc/interface.rst](doc/interface.rst) describe the mended behaviour.
One run of `make signoff NUM_CORES=8` on a clean checkout of commit `8621655` built both levels of it from the sources and judged them ([runs/lag_release.rst](runs/lag_release.rst)), and every figure below comes from that run unless its row says otherwise:

* `rtt_partition` has SIGNOFF PASS (28 checks), with setup met by 14.1 ps and hold by 6.7 ps.
* `rtt_top` is not signed off. The sign-off command gives SIGNOFF FAIL with 28 checks passed, `slack`, `drc`, `lvs`, `routing`, `ir` and `clocks` among them (setup met by 3.0 ps at SS and hold by 9.1 ps at FF), and `electrical` failed on one pin: the slew at `u_crossbar.g_lane[0].u_station_2.data_q[86]/D` is 321.5 ps at SS against a limit of 320 ps, at the end of 54.5 fF of crossbar wire behind one buffer.
* Flat timing across both levels meets setup by 2.1 ps at SS and hold by 6.7 ps at FF in both modes, and keeps every boundary register within 30 ps of its mean clock arrival.
* The hand-off, the target checks and the scan shift of every chain (8 in the partition, 40 at the top) pass.

The ECO now ends by splitting with a buffer the wire ahead of any pin that its rounds left over the slew limit (commit `1468ebe`). On the routed database of the release it put one buffer on that wire, after which the flow counts no pin over its slew limit and reads setup +3.70 ps and hold +9.33 ps.
The sign-off command, run in full on the top of that layout (built at eight threads from the release's stages up to the route, then the new ECO), passes 28 checks, `electrical` (worst slew 268.2 ps) and `slack` (setup +3.0 ps, hold +9.1 ps) among them, and flat timing on it passes (+2.1 ps and +6.7 ps). Its verdict is still SIGNOFF FAIL, on `levels` and `record`, because the partition's own sign-off lay in another build folder and the power then lacked the partitions' figures. This is the layout that `make handoff` builds, and it is not signed off until one run of `make signoff` on a clean checkout judges it.

The release layout was built whole from the sources, and the wire split is a stage of the flow, so no separate ECO script or metal patch is in the tree.
Of the commits after `8621655`, `ceaa52f` and `7030000` change the bench only (a slow source that takes the shard's time back, in every lane of every shard), and their mutant figures come from the sign-off function checks run on `7030000`.
The last layout signed off as a whole is release 1.2, commit `8884a1f`, of the RTL before the mends: one run of `make signoff` on a clean checkout gave SIGNOFF PASS for `rtt_partition` (28 checks) and `rtt_top` (29 checks) ([runs/release_1_2.rst](runs/release_1_2.rst)).
Release 1.1 (`9aa24d4`) was signed off too, and release 1.0 (`e39192e`) was not.
The runs that led here are in [runs/](runs/README.rst).
Timing is at SS (0.63 V, 100 C) for setup and FF for hold, with scan flops, clock gates, 5% OCV and 20 ps setup and 8 ps hold uncertainty, on extracted wires.
The SRAM views are typical only and derated by 10%, so every path through a macro is an estimate.

| Target | Specification | Measured (`8621655`, release run) | Source |
|---|---|---|---|
| core clock, setup at SS | 1.5 GHz (666.67 ps) | partition +14.1 ps; top +3.0 ps in `func` through the partitions' views; +2.1 ps across both levels flat | sign-off `slack`, `make flat-timing` |
| hold at FF | 8 ps uncertainty | partition +6.7 ps; top +9.1 ps; +6.7 ps across both levels flat | sign-off `slack`, `make flat-timing` |
| flat timing across both levels | met | setup +2.1 ps at SS in `func`, +564.6 ps in `shift`; hold +6.7 ps at FF in both modes; every boundary register within 30 ps of its mean (557.6 ps at SS, 356.5 ps at FF) | `make flat-timing` |
| scan shift | 100 MHz, full scan | 8 chains a level, 40 in all; every chain shifts in simulation | sign-off `slack` in `shift`, `tests/scan/run.sh` |
| I/O delays | 267 ps parser in, 300 ps samples out, 333 ps register port | met at both levels | sign-off `slack` |
| parser pins to lane input register | at most 4 cycles | 4 for every lane | `tests/latency` |
| lane output to shard input register | at most 4 cycles, equal for all pairs | 4 for all 16 pairs | `tests/latency` |
| register access | at most 4 cycles (top), 10 (partition) | 4 and 8 | unit benches, bench `registers` |
| operations per cycle | 4.0 | 4.009 (the measurement can read up to 0.028 high) | bench run `workload` |
| top outline | about 3:2, at most 310,400 um2 | 679.32 x 456.84 um (1.49), 310,341 um2 | `make check-targets` |
| channels between partitions | at most 12 um | 11.928 and 11.976 um | floorplan check |
| south-edge pin order | the neighbours' order, parser field by field with slots interleaved | checked pin by pin | floorplan check |
| partition outline and utilization | near-square, 63% at the start, at most 44,400 um2 | 210.6 um square (44,352 um2), sized at 63% at RTL freeze; with the mend's cells 65.3% at the start and 65% as routed | floorplan check, sign-off `placement` |
| routing layers | partition M1 to M5, top M6 and M7 over the partitions | as specified | sign-off `routing` |
| feedthroughs | identical in all four partitions | none; one master for all four | `make check-targets`, `make bus-plan` |
| SLVT share | at most 25% of cells at each level | 0% at both levels (LVT and RVT only) | `make check-targets` |
| static IR drop | 3% per rail: 1.0% partition, 2.0% top | partition within its 1.0%; top 1.59% on VDD and 1.68% on VSS | sign-off `ir` |
| power at TT on the bench run `workload` | no limit | partition 84.6 mW, top 457.1 mW with each partition at its own run's figure | sign-off `power` |
| slew, capacitance, fanout | the kit's limits | met in the partition; at the top one pin over the slew limit at SS in both modes (321.5 ps against 320 ps), met (268.2 ps worst) on the layout with the ECO's wire split of `1468ebe` in a sign-off run of the top alone | sign-off `electrical` |
| size | about 300,000 cells, `STAGES` 1 to 5 | 67,499 cells a partition and 28,711 at the top at synthesis at `STAGES` = 5, 112 macros | sign-off `size` |
| testbench, coverage | 90% lines and branches | every run passes at RTL and at gate level (15 items at each level); 100% of lines and branches at both levels | sign-off `bench`, `gatesim`, `coverage` |
| mutants | 26 of 30, 14 of 20 control | top 27 and 18, partition 29 and 19; with the bench of `7030000` top 29 and 18, partition 29 and 20 (function checks only) | sign-off `mutants` |
| equivalence with the RTL | proved | both levels' routed netlists proved | sign-off `equiv`, `rtl` |
| DRC and LVS | no class of error beyond a stock block's | both levels pass both | sign-off `drc`, `lvs` |

Closed: the specification, the reference model, the RTL of both levels at full size with the mends of the shard's time, expiry, repeated ACKs and queue time, the testbench with its latency, four-state, scan and unit benches, the constraints of both modes with the port budgets counted from sign-off's registers in the flow and the hand-off, scan chains, both levels through routing and GDS, the clock balanced across the levels on the routed tree, flat timing across both levels, the measured bus plan, `make handoff`, releases 1.1 and 1.2 from a clean checkout, the sign-off of the mended partition in a release run, and the top's timing in sign-off (setup, hold, every mode and corner) and in flat timing.
Open: a release run of `make signoff` on a clean checkout of the layout with the ECO's wire split, and the review rows R35 to R37, R43, R44, R48, R52 to R54, R63 and R67 of [doc/design_review.rst](doc/design_review.rst). The most telling are the steps that 24 bits of time cannot see (R63), the repeats that still give a sample after their data is inserted again (R67), and the clock-delay buffers counted at 20 ps where they take 25 to 48 ps.

## RTL freeze

The RTL was frozen at commit `cb25016`.
Any later RTL change needs a reason from a report, a review or a failing test, and reruns the bench, mutants and coverage.
Two changes of the top have been made since, each for a report line of the top's first route ([runs/top_station_gates.rst](runs/top_station_gates.rst)): every station clock gate takes its enable from a register beside it, and the register block reads its own registers over two cycles, so that a top register access takes 4 cycles, the interface's bound.
Stations beside the partition pins on the sample and register buses were tried and not taken ([runs/top_partition_stations.rst](runs/top_partition_stations.rst)).
The partition's RTL changed twice after freeze, in `f767fb1` for the four faults of rows R58 to R61 of [doc/design_review.rst](doc/design_review.rst) and in `e545fb1` for the queue time of row R72, each for cases worked against the interface; the bench, coverage and mutants were run again on each, and coverage still needs no exclusion.

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | ports, records, registers and behaviour, the specification that the model and testbench follow |
| [doc/plan.rst](doc/plan.rst) | levels, clocking and clock trees, reset, scan, latencies, memories, size, floorplan, bus plan, budgets and power |
| [doc/integration.rst](doc/integration.rst) | the hand-off views, pins, clock, scan and power for chip integration |
| [doc/design_review.rst](doc/design_review.rst) | the cases that broke the plan, their fixes and the tests that cover them |
| [runs/README.rst](runs/README.rst) | the layout runs that decided something |
| [tools/README.rst](tools/README.rst) | the tools, their versions and which one runs each step |

## Building and testing

You need the machine's synthesis, place-and-route, simulation and equivalence tools (see [tools/README.rst](tools/README.rst)), OpenROAD, KLayout's Python module, Verilator, Python 3 with pytest, ImageMagick for the pictures, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the sign-off command `signoff`, which judges every level and is the only sign-off of this design.

The test command, which CI runs, is:

    tests/check.sh

It runs the model's tests, the vector check, the unit, latency and four-state benches and the sign-off function checks (lock, design, bench, mutants, coverage) of both levels, while the layout flow builds the partition and then the top to GDS at full size.
It then runs the early sign-off of both placed levels, the floorplan and target checks, the bus plan command with its bad inputs, the places of the cells fixed before the ECO with the check's bad inputs, the flow's slack and router violations against `signoff/pending`, the equivalence of each level's last netlist with the RTL, and the scan shift of both levels, and closes with a line of passed and failed counts.
CI's last run of it took 22 minutes (1,324 s), within its limit of 180. The twelve bench runs now take about 29 s against 18 s before the mend, which the mutants checks repeat many times.

Other targets:

| Command | Result |
|---|---|
| `make place` | both levels through synthesis, floorplan, power grid, scan flop swap, placement and scan stitching, in `build/` |
| `make partition-gds`, `make top-gds` | a level through clock tree, routing, ECO, fill and GDS (the top needs the partition's views) |
| `make signoff` | both levels to GDS, the sign-off command on each, flat timing, the target checks and the scan shift |
| `make handoff` | the hand-off views in `build/handoff/` |
| `make flat-timing` | both levels timed together from the sign-off command's netlists and parasitics |
| `make check-floorplan`, `make check-targets` | the floorplan, scan and other targets held against the layouts |
| `make power-sources`, `make macro-views` | the IR feed points in `signoff/`, and the SRAM views without power that sign-off reads |
| `make images` | the placed and routed pictures in `doc/images/` |
| `make bus-plan` | the measured bus table `doc/bus_plan.rst`, from the routed top |
| `make ir-estimate` | a static IR estimate of the top's grid with the bump feed and each partition at its own power, in a few minutes |
| `make DESIGN_NAME=rtt_top congestion-image` | a picture of one layer's use by the top's global route |
| `make DESIGN_NAME=rtt_top tcl SCRIPT=flow/hold_buffers.tcl` | the top's hold buffers counted by where their paths start and end |
| `python3 model/cases.py` | the testbench vectors in `tb/vectors/`, from the reference model |
| `signoff run signoff/rtt_partition.toml` | the sign-off of one level; each level has its own configuration in `signoff/` |
