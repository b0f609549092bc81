# Ashtabula-RTT

Ashtabula-RTT is a TCP round-trip-time monitor for one 3.2 Tb/s pipe of a 51.2 Tb/s data-center switch, in ASAP7 at 1.5 GHz.
Each cycle it takes four IPv4 TCP header slots from the pipe's parser, remembers the send time of every data segment under a hash of its flow and expected acknowledgment, matches each acknowledgment against those entries, and exports the RTT sample with a smoothed RTT and variance for each of 4,096 flows.
Four identical hardened partitions, each a lane and a shard with 20 table SRAMs, sit under a top level that holds the parser stations, the crossbar, the estimator with 32 flow-table SRAMs and the register block.

![Routed top level](doc/images/rtt_top_routed.png)

The routed top level of `c2d0e88`, the layout that `make handoff` builds (eight threads): the four partitions in their mirrored 2 x 2 cluster with pin corners at the centre, the station band along the south edge, and the estimator's four banks of flow-table SRAMs in the east strip.

## Status

The RTL of commit `f767fb1` mends four faults that lost samples or exported false ones with legal input: a timestamp step of 2^23 ns or more, entries that outlived the scrubber's window, repeated ACKs, and slot skew (rows R58 to R61 of [doc/design_review.rst](doc/design_review.rst)).
Commit `e545fb1` mends a fifth, a record of a late slot that waited in its lane queue and took the shard's time back (row R72), and commit `a0b4253` a sixth, a record of a late slot within the slot skew of the last record of an idle early slot that did the same (row R73); such a record now takes the time back no further than the highest timestamp issued before it. In both the step that followed held the scrubber, so that expired entries could match again with a false RTT.
Commits `4306f49` and `cac7a80` mend a seventh (row R74): after more than 2^23 ns with no operation issued, the highest timestamp issued lay behind every new timestamp, so late slots within the slot skew took the time back again and held the scrubber; it now moves to 2^21 ns below the time once the time runs 2^22 ns past it, by a registered test that adds nothing to the paths of the time. The Shard time, Table flush and Expiry sections of [doc/interface.rst](doc/interface.rst) describe the mended behaviour.
The release run of `860ca2d` gave SIGNOFF PASS at both levels but missed flat timing by 12.6 ps ([runs/highest_release.rst](runs/highest_release.rst)).
One run of `make signoff NUM_CORES=8` on a clean checkout of commit `cac7a80` built both levels from the sources and judged them ([runs/pause_release.rst](runs/pause_release.rst)), and every figure below comes from that run unless its row says otherwise:

* `rtt_partition` does not have SIGNOFF PASS: 27 checks pass and `slack` fails on hold in `shift` at FF, by 3.8 ps on `scan_en` into SE pins of the lane's mix-line registers (11 endpoints). Setup is met by 13.3 ps, 5.2 ps less than the 18.5 ps of the release run of `860ca2d`.
* `rtt_top` was not judged: the machine stopped its sign-off for want of memory after 11 checks had passed (bench, coverage, equivalence, gate-level simulation, mutants among them), while other runs shared the machine. The top's flow ended at +1.22 ps setup and +7.43 ps hold, against +3.12 ps and +8.41 ps in the flow of `860ca2d`.
* Flat timing across both levels fails: setup misses by 4.9 ps at SS in `func` (TNS -57.9 ps), worst on the register-port input `reg_addr[1]` into `u_regs.addr_q[1]`, 7.7 ps less than the 12.6 ps of `860ca2d`. Hold is met by 4.3 ps at FF in both modes, setup in `shift`, and every boundary register lies within 30 ps of its mean.
* The hand-off, the target checks and the scan shift of every chain (8 in the partition, 40 at the top) pass.

Commit `c2d0e88`, after that run, repairs hold in `shift` once more on the partition's routed wires. On its partition the sign-off command's `slack` check alone passes (setup +13.2 ps, hold +10.6 ps at FF in `shift`), and the top built on it ends its ECO at +4.90 ps setup and +7.02 ps hold in the flow. The sign-off command run alone on that top (not through `make signoff`, after the partition's two checks only) passed 28 checks, setup +4.7 ps at SS and hold +6.8 ps at FF among them, and failed `levels`, since no whole run of its own had judged the partition's GDS, and `record`, whose top power of 119.3 mW left the partitions out for the same reason; flat timing was not run on it. Neither level has been through a whole `make signoff` with it. So the design is not closed: the partition's setup is still below that of `860ca2d`, flat timing misses on the register port's inputs, and `make signoff` has not run on `c2d0e88`.
`make handoff` at this commit builds the layout of `c2d0e88`. The layout is built whole from the sources, and the ECO, its wire split and its hold repair in shift included, is a stage of the flow, so no separate ECO script or metal patch is in the tree.
The commits after `cac7a80` change the flow's stage inputs (`ab2e775`, no change to a clean build), the floorplan check and its bad-input case (`43b496a`), the partition's hold repair in shift (`c2d0e88`, which changes the layout of both levels), the shard's unit bench and the bad-input runners (`0457ddc`, `510d258`, same cases and assertions), and documents.
The last layout signed off as a whole, both levels and flat timing, is release 1.2, commit `8884a1f`, of the RTL before the mends: one run of `make signoff` on a clean checkout gave SIGNOFF PASS for `rtt_partition` (28 checks) and `rtt_top` (29 checks) ([runs/release_1_2.rst](runs/release_1_2.rst)).
Release 1.1 (`9aa24d4`) was signed off too, and release 1.0 (`e39192e`) was not.
The runs that led here are in [runs/](runs/README.rst).
Timing is at SS (0.63 V, 100 C) for setup and FF for hold, with scan flops, clock gates, 5% OCV and 20 ps setup and 8 ps hold uncertainty, on extracted wires.
The SRAM views are typical only and derated by 10%, so every path through a macro is an estimate.

| Target | Specification | Measured (`cac7a80`, release run, unless the row names another) | Source |
|---|---|---|---|
| core clock, setup at SS | 1.5 GHz (666.67 ps) | partition +13.3 ps (`860ca2d`: +18.5 ps); top not timed by sign-off in this run, +1.22 ps in its flow (`860ca2d`: +3.6 ps in sign-off); missed by 4.9 ps across both levels flat | sign-off `slack`, `make flat-timing` |
| hold at FF | 8 ps uncertainty | partition -3.8 ps in `shift` (missed; +10.6 ps with the repair of `c2d0e88`, by the `slack` check alone), +7.9 ps in `func`; top +7.43 ps in its flow; +4.3 ps across both levels flat | sign-off `slack`, `make flat-timing` |
| flat timing across both levels | met | not met: setup -4.9 ps at SS in `func` (TNS -57.9 ps, register-port inputs), +555.2 ps in `shift`; hold +4.3 ps at FF in both modes; every boundary register within 30 ps of its mean (552.1 ps at SS, 346.6 ps at FF) | `make flat-timing` |
| scan shift | 100 MHz, full scan | 8 chains a level, 40 in all; every chain shifts in simulation | sign-off `slack` in `shift`, `tests/scan/run.sh` |
| I/O delays | 267 ps parser in, 300 ps samples out, 333 ps register port | met in the partition's sign-off and in the top's flow; the register port's inputs miss by up to 4.9 ps in flat timing | sign-off `slack`, `make flat-timing` |
| parser pins to lane input register | at most 4 cycles | 4 for every lane | `tests/latency` |
| lane output to shard input register | at most 4 cycles, equal for all pairs | 4 for all 16 pairs | `tests/latency` |
| register access | at most 4 cycles (top), 10 (partition) | 4 and 8 | unit benches, bench `registers` |
| operations per cycle | 4.0 | 4.009 (the measurement can read up to 0.028 high) | bench run `workload` |
| top outline | about 3:2, at most 310,400 um2 | 679.32 x 456.84 um (1.49), 310,341 um2 | `make check-targets` |
| channels between partitions | at most 12 um | 11.928 and 11.976 um | floorplan check |
| south-edge pin order | the neighbours' order, parser field by field with slots interleaved | checked pin by pin | floorplan check |
| partition outline and utilization | near-square, 63% at the start, at most 44,400 um2 | 210.6 um square (44,352 um2), sized at 63% at RTL freeze; with the mends' cells 65.2% as routed | floorplan check, sign-off `placement` |
| routing layers | partition M1 to M5, top M6 and M7 over the partitions | as specified | sign-off `routing` |
| feedthroughs | identical in all four partitions | none; one master for all four | `make check-targets`, `make bus-plan` |
| SLVT share | at most 25% of cells at each level | 0% at both levels (LVT and RVT only) | `make check-targets` |
| static IR drop | 3% per rail: 1.0% partition, 2.0% top | partition 0.56%; top not judged in this run (`860ca2d`: 1.61% on VDD and 1.70% on VSS) | sign-off `ir` |
| power at TT on the bench run `workload` | no limit | partition 85.3 mW; top not judged in this run (`860ca2d`: 460.9 mW) | sign-off `power` |
| slew, capacitance, fanout | the kit's limits | met in the partition; the top not judged in this run (`860ca2d`: worst slew 299.4 ps against 320 ps) | sign-off `electrical` |
| size | about 300,000 cells, `STAGES` 1 to 5 | 68,486 cells a partition at synthesis at `STAGES` = 5 (`860ca2d`: 68,074, and 28,711 at the top), 112 macros | sign-off `size` |
| testbench, coverage | 90% lines and branches | every run passes at RTL and at gate level (15 items at each level); partition 99.6% of lines and 99.5% of branches, the move of the highest timestamp being out of the bench's reach; the top's check passed | sign-off `bench`, `gatesim`, `coverage` |
| mutants | 26 of 30, 14 of 20 control | top 29 (one set aside) and 16, partition 29 and 19; the survivors are explained in `runs/pause_release.rst` and `runs/rtl_freeze_candidates.rst` | sign-off `mutants` |
| equivalence with the RTL | proved | both levels' routed netlists proved | sign-off `equiv`, `rtl` |
| DRC and LVS | no class of error beyond a stock block's | the partition passes both; the top not judged in this run (`860ca2d`: both passed) | sign-off `drc`, `lvs` |

Closed: the specification, the reference model, the RTL of both levels at full size with the mends of the shard's time (steps, queue time, idle early slots and paused traffic), expiry, repeated ACKs and slot skew, the testbench with its latency, four-state, scan and unit benches, the constraints of both modes with the port budgets counted from sign-off's registers in the flow and the hand-off, scan chains, both levels through routing and GDS, the measured bus plan, `make handoff`, and releases 1.1 and 1.2 from a clean checkout.
Open: sign-off of the mended RTL as a whole, that is, one run of `make signoff` on `c2d0e88` or later in which both levels pass alone and flat; the partition's setup, 5.2 ps below that of `860ca2d` since the mend; flat timing on the register port's inputs, 4.9 ps short, where the budget counts from the mean of every register of both levels, most of them in the partitions, and the inputs' paths carry ten hold buffers ([runs/pause_release.rst](runs/pause_release.rst)); and the review rows R35 to R37, R43, R44, R48, R52 to R54, R63 and R67 of [doc/design_review.rst](doc/design_review.rst). The most telling are the steps that 24 bits of time cannot see (R63), the repeats that still give a sample after their data is inserted again (R67), and the clock-delay buffers that are counted rather than timed (R35).

## RTL freeze

The RTL was frozen at commit `cb25016`.
Any later RTL change needs a reason from a report, a review or a failing test, and reruns the bench, mutants and coverage.
Two changes of the top have been made since, each for a report line of the top's first route ([runs/top_station_gates.rst](runs/top_station_gates.rst)): every station clock gate takes its enable from a register beside it, and the register block reads its own registers over two cycles, so that a top register access takes 4 cycles, the interface's bound.
Stations beside the partition pins on the sample and register buses were tried and not taken ([runs/top_partition_stations.rst](runs/top_partition_stations.rst)).
The partition's RTL changed four times after freeze, in `f767fb1` for the four faults of rows R58 to R61 of [doc/design_review.rst](doc/design_review.rst), in `e545fb1` for the queue time of row R72, in `a0b4253` for the idle early slot of row R73 and in `4306f49` and `cac7a80` for the paused traffic of row R74, each for cases worked against the interface; the bench, coverage and mutants were run again on each, and coverage still needs no exclusion, though the last mend's move lies beyond the main bench and is reached by the shard's unit bench.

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
It then runs the early sign-off of both placed levels, the floorplan check and a scan chain inverted once too often that it must reject, the target checks, the bus plan command with its bad inputs, the places of the cells fixed before the ECO with the check's bad inputs, the flow's slack and router violations against `signoff/pending`, the equivalence of each level's last netlist with the RTL, and the scan shift of both levels, and closes with a line of passed and failed counts.
CI's last run of it took 18 minutes (1,068 s), within its limit of 180, and a run of `.ci/run` on a clean checkout of `c2d0e88` here took 25 minutes at four threads beside other runs, with 25 checks passed. The twelve bench runs took 28.5 s of RTL simulation at the top in the release run of `860ca2d`, which the mutants checks repeat many times.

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
