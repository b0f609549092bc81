# Ashtabula-RTT

Ashtabula-RTT is a TCP round-trip-time monitor for one 3.2 Tb/s pipe of a 51.2 Tb/s data-center switch, in ASAP7 at 1.5 GHz.
Each cycle it takes four IPv4 TCP header slots from the pipe's parser, remembers the send time of every data segment under a hash of its flow and expected acknowledgment, matches each acknowledgment against those entries, and exports the RTT sample with a smoothed RTT and variance for each of 4,096 flows.
Four identical hardened partitions, each a lane and a shard with 20 table SRAMs, sit under a top level that holds the parser stations, the crossbar, the estimator with 32 flow-table SRAMs and the register block.

![Routed top level](doc/images/rtt_top_routed.png)

The routed top level: the four partitions in their mirrored 2 x 2 cluster with pin corners at the centre, the station band along the south edge, and the estimator's four banks of flow-table SRAMs in the east strip.

## Status

The sign-off command passes both levels on the layout of commit `8884a1f`, with SIGNOFF PASS for `rtt_partition` (28 checks) and for `rtt_top` (29 checks), from one run of `make signoff` on a clean checkout with `build/` empty ([runs/release_1_2.rst](runs/release_1_2.rst)).
That run is release 1.2, commit `8884a1f`. The later commits change no layout: the top's final DEF built from them is the same, byte for byte.
The top meets setup by 0.8 ps at SS and hold by 6.4 ps at FF in both modes, and its static drop is 1.52% on VDD and 1.61% on VSS, within its 2.0% share.
Flat timing across both levels on the sign-off command's parasitics meets setup (+0.8 ps) and hold (+6.8 ps) in both modes, with every boundary register within 30 ps of its mean clock arrival.
The same run's target checks and the scan shift of every chain (8 in the partition, 40 at the top) passed, so the design is signed off.
`signoff/pending` is empty.

The last steps to this layout keep the station registers that the top's ECO sizes fixed in place, give copied clock parents the tree's wire rule, and have the ECO's repair rounds aim at 5 ps of setup slack ([runs/top_eco_review.rst](runs/top_eco_review.rst)).
With them the top's setup margin in sign-off went from 2.9 ps in release 1.1 (commit `9aa24d4`, [runs/release_1_1.rst](runs/release_1_1.rst)), which was signed off too, to 0.8 ps.
Release 1.0 (commit `e39192e`, [runs/release_1_0.rst](runs/release_1_0.rst)) was not signed off: its top failed DRC (8 markers) and missed setup by 0.4 ps.
The runs that led here are in [runs/](runs/README.rst).
Timing is at SS (0.63 V, 100 C) for setup and FF for hold, with scan flops, clock gates, 5% OCV and 20 ps setup and 8 ps hold uncertainty, on extracted wires.
The SRAM views are typical only and derated by 10%, so every path through a macro is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock, setup at SS | 1.5 GHz (666.67 ps) | partition +22.3 ps; top +0.8 ps in `func`, through the partitions' views (`8884a1f`, release 1.2) | sign-off `slack` of each level |
| hold at FF | 8 ps uncertainty | partition +8.9 ps; top +6.4 ps, every corner and mode (`8884a1f`) | sign-off `slack` |
| flat timing across both levels | met | setup +0.8 ps at SS in `func`, met in `shift`; hold +6.8 ps at FF in both modes; every boundary register within 30 ps of its mean (557.5 ps at SS, 352.9 ps at FF) (`8884a1f`, the sign-off command's parasitics) | `make flat-timing` |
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
| static IR drop | 3% per rail: 1.0% partition, 2.0% top | partition within its 1.0% (sign-off `ir` passed); top 1.52% on VDD and 1.61% on VSS (10.7 and 11.3 mV), 442 mW in all with each partition at its 81.1 mW (`8884a1f`) | sign-off `ir`, [runs/top_power_grid.rst](runs/top_power_grid.rst) |
| slew, capacitance, fanout | the kit's limits | met at both levels, every corner and mode (`8884a1f`) | sign-off `electrical` |
| size | about 300,000 cells, `STAGES` 1 to 5 | 57,191 logic cells a partition and 29,218 at the top at synthesis at `STAGES` = 5, 112 macros | sign-off `size` |
| testbench, coverage | 90% lines and branches | 9 runs pass at RTL and gate level; 100% and 100% at both levels | sign-off `bench`, `gatesim`, `coverage` |
| mutants | 26 of 30, 14 of 20 control | top 29 and 18, partition 28 and 20 | sign-off `mutants` |
| equivalence with the RTL | proved | both levels' routed netlists proved | `make equiv`, sign-off `equiv` |
| DRC and LVS | no class of error beyond a stock block's | both levels pass DRC and LVS (`8884a1f`, the top's deck on 626 of 3,128 windows); release 1.0 had 8 M4.S.2 markers at the top, mended in [runs/partition_sram_pin_vias.rst](runs/partition_sram_pin_vias.rst) | sign-off `drc`, `lvs` |

Closed: the specification, the reference model, the RTL of both levels at full size, the testbench with its latency, four-state, scan and unit benches, coverage and mutants, the constraints of both modes, scan chains, both levels through routing, GDS and a clean sign-off, the top's power grid within its 2.0% share, the clock balanced across the levels on the routed tree, flat timing across both levels, the measured bus plan, `make handoff`, and releases 1.1 and 1.2 from a clean checkout.
Open: the review rows R35 to R37, R43, R44, R48 and R52 to R54 of [doc/design_review.rst](doc/design_review.rst). The most telling are the clock-delay buffers counted at 20 ps where they take about 25 ps, the clock gate whose leaves stay late because it shares its net with copied parents, and the ECO's setup aim, which its routed repair does not keep, so the top's sign-off margin is 0.8 ps.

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
It then runs the early sign-off of both placed levels, the floorplan and target checks, the bus plan command with its bad inputs, the places of the cells fixed before the ECO with the check's bad inputs, the flow's slack and router violations against `signoff/pending`, the equivalence of each level's last netlist with the RTL, and the scan shift of both levels, and closes with a line of passed and failed counts.
CI's run of it after the landing of `22950dc` took 30 minutes (1,780 s), within its limit of 180 and at the aim of 30. The checks added since then read the two largest DEF files of each level once more, which adds about two minutes.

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
