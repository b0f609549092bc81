# Ashtabula-RTT

Ashtabula-RTT is a TCP round-trip-time monitor for one 3.2 Tb/s pipe of a 51.2 Tb/s data-center switch, in ASAP7 at 1.5 GHz.
Each cycle it takes four IPv4 TCP header slots from the pipe's parser, remembers the send time of every data segment under a hash of its flow and expected acknowledgment, matches each acknowledgment against those entries, and exports the RTT sample with a smoothed RTT and variance for each of 4,096 flows.
Four identical hardened partitions, each a lane and a shard with 20 table SRAMs, sit under a top level that holds the parser stations, the crossbar, the estimator with 32 flow-table SRAMs and the register block.

![Routed top level](doc/images/rtt_top_routed.png)

The routed top level: the four partitions in their mirrored 2 x 2 cluster with pin corners at the centre, the station band along the south edge, and the estimator's four banks of flow-table SRAMs in the east strip.

## Status

The RTL of commit `f767fb1` mends four faults that lost samples or exported false ones with legal input: a timestamp step of 2^23 ns or more, entries that outlived the scrubber's window, repeated ACKs, and slot skew (rows R58 to R61 of [doc/design_review.rst](doc/design_review.rst)).
Commit `e545fb1` mends a fifth, a record of a late slot that waited in its lane queue and took the shard's time back (row R72), and commit `a0b4253` a sixth, a record of a late slot within the slot skew of the last record of an idle early slot that did the same (row R73); such a record now takes the time back no further than the highest timestamp issued before it. In both the step that followed held the scrubber, so that expired entries could match again with a false RTT. The Shard time, Table flush and Expiry sections of [doc/interface.rst](doc/interface.rst) describe the mended behaviour.
On the layout of `a0b4253` the top's ECO missed setup by 186.9 ps; commit `860ca2d` counts the top's clock delay buffers at their measured delay and keeps the ECO's later rounds to a few cells at a time ([runs/top_delay_unit.rst](runs/top_delay_unit.rst)).
One run of `make signoff NUM_CORES=8` on a clean checkout of commit `860ca2d` built both levels from the sources and judged them ([runs/highest_release.rst](runs/highest_release.rst)), and every figure below comes from that run unless its row says otherwise:

* `rtt_partition` has SIGNOFF PASS (28 checks), with setup met by 18.5 ps and hold by 7.9 ps.
* `rtt_top` has SIGNOFF PASS (29 checks), with setup met by 3.6 ps at SS and hold by 8.2 ps at FF.
* Flat timing across both levels fails: setup misses by 12.6 ps at SS in `func` (TNS -202.2 ps), worst on the register-port input `reg_wdata[18]` into `u_regs.wdata_q[18]`, which the top's sign-off met by 3.6 ps. Hold is met by 7.9 ps at FF in both modes, setup in `shift`, and every boundary register lies within 30 ps of its mean. The balance of `860ca2d` leaves the top's boundary registers 16 to 19 ps before the partitions', so the mean clock arrival that the port budgets count from is later in flat timing than in the top's sign-off. So the design is not closed: `make signoff` ends with its flat-timing step failed.
* The hand-off, the target checks and the scan shift of every chain (8 in the partition, 40 at the top) pass.

The layout was built whole from the sources, and the ECO, its wire split included, is a stage of the flow, so no separate ECO script or metal patch is in the tree.
The commits after `860ca2d` change documents only.
The last layout signed off as a whole, both levels and flat timing, is release 1.2, commit `8884a1f`, of the RTL before the mends: one run of `make signoff` on a clean checkout gave SIGNOFF PASS for `rtt_partition` (28 checks) and `rtt_top` (29 checks) ([runs/release_1_2.rst](runs/release_1_2.rst)).
Release 1.1 (`9aa24d4`) was signed off too, and release 1.0 (`e39192e`) was not.
The runs that led here are in [runs/](runs/README.rst).
Timing is at SS (0.63 V, 100 C) for setup and FF for hold, with scan flops, clock gates, 5% OCV and 20 ps setup and 8 ps hold uncertainty, on extracted wires.
The SRAM views are typical only and derated by 10%, so every path through a macro is an estimate.

| Target | Specification | Measured (`860ca2d`, release run) | Source |
|---|---|---|---|
| core clock, setup at SS | 1.5 GHz (666.67 ps) | partition +18.5 ps; top +3.6 ps in `func` through the partitions' views; missed by 12.6 ps across both levels flat | sign-off `slack`, `make flat-timing` |
| hold at FF | 8 ps uncertainty | partition +7.9 ps; top +8.2 ps; +7.9 ps across both levels flat | sign-off `slack`, `make flat-timing` |
| flat timing across both levels | met | not met: setup -12.6 ps at SS in `func` (TNS -202.2 ps, register-port inputs), +537.8 ps in `shift`; hold +7.9 ps at FF in both modes; every boundary register within 30 ps of its mean (574.2 ps at SS, 363.6 ps at FF) | `make flat-timing` |
| scan shift | 100 MHz, full scan | 8 chains a level, 40 in all; every chain shifts in simulation | sign-off `slack` in `shift`, `tests/scan/run.sh` |
| I/O delays | 267 ps parser in, 300 ps samples out, 333 ps register port | met at both levels in sign-off; the register port's inputs miss by up to 12.6 ps in flat timing | sign-off `slack`, `make flat-timing` |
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
| static IR drop | 3% per rail: 1.0% partition, 2.0% top | partition 0.50% on VDD and 0.52% on VSS; top 1.61% on VDD and 1.70% on VSS | sign-off `ir` |
| power at TT on the bench run `workload` | no limit | partition 85.7 mW, top 460.9 mW with each partition at its own run's figure | sign-off `power` |
| slew, capacitance, fanout | the kit's limits | met at both levels; worst slew 316.5 ps in the partition and 299.4 ps at the top, against 320 ps | sign-off `electrical` |
| size | about 300,000 cells, `STAGES` 1 to 5 | 68,074 cells a partition and 28,711 at the top at synthesis at `STAGES` = 5, 112 macros | sign-off `size` |
| testbench, coverage | 90% lines and branches | every run passes at RTL and at gate level (15 items at each level); 100% of lines and branches at both levels | sign-off `bench`, `gatesim`, `coverage` |
| mutants | 26 of 30, 14 of 20 control | top 29 (one set aside) and 18, partition 29 and 20; each survivor makes the change of one explained in `runs/rtl_freeze_candidates.rst` | sign-off `mutants` |
| equivalence with the RTL | proved | both levels' routed netlists proved | sign-off `equiv`, `rtl` |
| DRC and LVS | no class of error beyond a stock block's | both levels pass both | sign-off `drc`, `lvs` |

Closed: the specification, the reference model, the RTL of both levels at full size with the mends of the shard's time (steps, queue time and idle early slots), expiry, repeated ACKs and slot skew, the testbench with its latency, four-state, scan and unit benches, the constraints of both modes with the port budgets counted from sign-off's registers in the flow and the hand-off, scan chains, both levels through routing and GDS, the measured bus plan, `make handoff`, releases 1.1 and 1.2 from a clean checkout, and SIGNOFF PASS of both levels of the mended RTL in one release run.
Open: flat timing of that release, which misses setup by 12.6 ps on the register port's inputs because the clock balance leaves the top's registers 16 to 19 ps before the partitions' (the next step is a balance that reaches the partitions' mean without the coarse unit of R35, then one more run of `make signoff`); and the review rows R35 to R37, R43, R44, R48, R52 to R54, R63 and R67 of [doc/design_review.rst](doc/design_review.rst). The most telling are the steps that 24 bits of time cannot see (R63), the repeats that still give a sample after their data is inserted again (R67), and the clock-delay buffers that are counted rather than timed (R35).

## RTL freeze

The RTL was frozen at commit `cb25016`.
Any later RTL change needs a reason from a report, a review or a failing test, and reruns the bench, mutants and coverage.
Two changes of the top have been made since, each for a report line of the top's first route ([runs/top_station_gates.rst](runs/top_station_gates.rst)): every station clock gate takes its enable from a register beside it, and the register block reads its own registers over two cycles, so that a top register access takes 4 cycles, the interface's bound.
Stations beside the partition pins on the sample and register buses were tried and not taken ([runs/top_partition_stations.rst](runs/top_partition_stations.rst)).
The partition's RTL changed three times after freeze, in `f767fb1` for the four faults of rows R58 to R61 of [doc/design_review.rst](doc/design_review.rst), in `e545fb1` for the queue time of row R72 and in `a0b4253` for the idle early slot of row R73, each for cases worked against the interface; the bench, coverage and mutants were run again on each, and coverage still needs no exclusion.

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
CI's last run of it took 22 minutes (1,330 s), within its limit of 180, and a run of `.ci/run` on a clean checkout of `16b44d7` here took 31 minutes at four threads beside a release run. The twelve bench runs take 28.5 s of RTL simulation at the top in the release run, which the mutants checks repeat many times.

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
