# Ashtabula-RTT

Ashtabula-RTT is a TCP round-trip-time monitor for one 3.2 Tb/s pipe of a 51.2 Tb/s data-center switch, in ASAP7 at 1.5 GHz.
Each cycle it takes four IPv4 TCP header slots from the pipe's parser, remembers the send time of every data segment under a hash of its flow and expected acknowledgment, matches each acknowledgment against those entries, and exports the RTT sample with a smoothed RTT and variance for each of 4,096 flows.
Four identical hardened partitions, each a lane and a shard with 20 table SRAMs, sit under a top level that holds the parser stations, the crossbar, the estimator with 32 flow-table SRAMs and the register block.

![Routed top level](doc/images/rtt_top_routed.png)

The routed top level: the four partitions in their mirrored 2 x 2 cluster with pin corners at the centre, the station band along the south edge, and the estimator's four banks of flow-table SRAMs in the east strip.

## Status

The design is not signed off.
The partition is routed to GDS and passes every check of the sign-off command; its layout and views were rebuilt in this pass with the same reports, and its whole sign-off run passed again (on the layout rebuilt at commit `aaeacf9`).
The top routes to GDS with 6,364 router violations left at the cluster centre, misses setup by 96.0 ps on hops longer than their budgets, and meets hold at every corner and mode.
Its whole sign-off run has not reached a verdict on this layout, so it has no recorded whole-run figures: the figures below come from the sign-off command's `--only` runs of the checks named.
Flat timing across both levels misses setup by 91.9 ps at SS and hold by 0.5 ps at FF.

The figures come from the layout of commit `aaeacf9` at four threads (its flow and RTL are those of the landing commit), with the runs recorded in [runs/](runs/README.rst), above all [runs/top_closure_pass.rst](runs/top_closure_pass.rst) and [runs/clock_across_levels.rst](runs/clock_across_levels.rst).
Timing is at SS (0.63 V, 100 C) for setup and FF for hold, with scan flops, clock gates, 5% OCV and 20 ps setup and 8 ps hold uncertainty, on extracted wires.
The SRAM views are typical only and derated by 10%, so every path through a macro is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock, setup at SS | 1.5 GHz (666.67 ps) | partition +22.8 ps (both modes, all corners); top -96.0 ps in `func` (131 of 16,489 endpoints, shard outputs into sample station 1 and other long hops), through the partitions' views | partition and top sign-off `slack` |
| hold at FF | 8 ps uncertainty | partition +6.7 ps; top met at every corner and mode | sign-off `slack` |
| flat timing across both levels | met | setup -91.9 ps at SS (TNS -2.3 ns), hold -0.5 ps at FF; 63 boundary registers at SS lie beyond 30 ps of their mean (7,429 in the first pass), none at FF | `make flat-timing` |
| scan shift | 100 MHz, full scan | 8 chains a level, 40 in all; every chain shifts in simulation | sign-off `slack` in `shift`, `tests/scan/run.sh` |
| I/O delays | 267 ps parser in, 300 ps samples out, 333 ps register port | partition budgets met; the top's ports are timed against them in the top's `slack` figures | sign-off `timing`, `slack` |
| parser pins to lane input register | at most 4 cycles | 4 for every lane | `tests/latency` |
| lane output to shard input register | at most 4 cycles, equal for all pairs | 4 for all 16 pairs | `tests/latency` |
| register access | at most 4 cycles (top), 10 (partition) | 4 and 8 | unit benches, bench `registers` |
| operations per cycle | 4.0 | 4.009 (the measurement can read up to 0.028 high) | bench run `workload` |
| top outline | about 3:2, at most 310,400 um2 | 679.32 x 456.84 um (1.49), 310,340 um2 | `make check-targets` |
| channels between partitions | at most 12 um | 11.928 and 11.976 um | floorplan check |
| south-edge pin order | the neighbours' order, parser field by field with slots interleaved | checked pin by pin | floorplan check |
| partition outline and utilization | near-square, 63% at the start, at most 44,400 um2 | 210.6 um square (44,352 um2), 62.4% at the start, 61.8% as routed | floorplan check, sign-off `placement` |
| routing layers | partition M1 to M5, top M6 and M7 over the partitions | as specified | sign-off `routing` |
| feedthroughs | identical in all four partitions | none; one master for all four | `make check-targets`, `make bus-plan` |
| SLVT share | at most 25% of cells at each level | 0% at both levels (LVT and RVT only) | `make check-targets` |
| static IR drop | 3% per rail: 1.0% partition, 2.0% top | partition 0.50% (3.5 mV); top 1.56% on VDD and 1.64% on VSS (10.9 and 11.5 mV) with each partition loaded with its 82.8 mW, 451 mW in all, against 8.0% and 7.7% on the first route | sign-off `ir` (`--only ir,grid,power`), [runs/top_power_grid.rst](runs/top_power_grid.rst) |
| slew, capacitance, fanout | the kit's limits | partition met; top 72 slew misses at SS, up to 0.376 ns (221, up to 0.98 ns, in the first pass) | sign-off `electrical` |
| size | about 300,000 cells, `STAGES` 1 to 5 | 57,191 logic cells a partition and 29,218 at the top at synthesis at `STAGES` = 5, 112 macros | sign-off `size` |
| testbench, coverage | 90% lines and branches | 9 runs pass at RTL and gate level; 100% and 100% at both levels | sign-off `bench`, `gatesim`, `coverage` |
| mutants | 26 of 30, 14 of 20 control | top 29 and 18, partition 28 and 20 | sign-off `mutants` |
| equivalence with the RTL | proved | both levels' routed netlists proved | `make equiv`, sign-off `equiv` |
| DRC and LVS | no class of error beyond a stock block's | partition clean; top not judged on this layout, since its route leaves 6,364 router violations | router report `5_route_drc.rpt` |

Closed: the specification, the reference model, the RTL of both levels at full size, the testbench with its latency, four-state, scan and unit benches, coverage and mutants, the constraints of both modes, scan chains, clock trees balanced across the levels (the partition's views give its port registers' arrival), the partition through routing, GDS, its views and a clean sign-off, the top routed to GDS with hold met, the top's power grid within its 2.0% share, and the measured bus plan.
Open: the top's detailed route at the cluster centre, setup on the hops that review rows R26 to R28 name, slew on the scan enable tree, the top's whole sign-off run, flat timing, and `make handoff` and the release run from a clean checkout (see `signoff/pending` for each miss with its figure and cause).
The project checks (`tests/check.sh`) took 38 minutes at four threads on a clean clone of `aaeacf9`, and passed 21 of 21.

## RTL freeze

The RTL was frozen at commit `cb25016`.
Any later RTL change needs a reason from a report, a review or a failing test, and reruns the bench, mutants and coverage.
Two changes of the top have been made since, each for a report line of the top's first route ([runs/top_station_gates.rst](runs/top_station_gates.rst)): every station clock gate takes its enable from a register beside it, and the register block reads its own registers over two cycles, so that a top register access takes 4 cycles, the interface's bound.
Stations beside the partition pins on the sample and register buses were tried and not taken ([runs/top_partition_stations.rst](runs/top_partition_stations.rst)).
The partition's RTL has not changed, and coverage is still 100% of lines and branches at both levels, with no exclusions.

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
It then runs the early sign-off of both placed levels, the floorplan and target checks, the bus plan command with its bad inputs, the flow's slack and router violations against `signoff/pending`, the equivalence of each level's last netlist with the RTL, and the scan shift of both levels, and closes with a line of passed and failed counts.
A whole run took 38 minutes at four threads on a clean clone, most of it the top's detailed routing, which stops at its 40-minute limit or earlier.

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
