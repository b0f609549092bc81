# Ashtabula-RTT

Ashtabula-RTT is a TCP round-trip-time monitor for one 3.2 Tb/s pipe of a 51.2 Tb/s data-center switch, in ASAP7 at 1.5 GHz.
Each cycle it takes four IPv4 TCP header slots from the pipe's parser, remembers the send time of every data segment under a hash of its flow and expected acknowledgment, matches each acknowledgment against those entries, and exports the RTT sample with a smoothed RTT and variance for each of 4,096 flows.
Four identical hardened partitions, each a lane and a shard with 20 table SRAMs, sit under a top level that holds the parser stations, the crossbar, the estimator with 32 flow-table SRAMs and the register block.

![Placed top level](doc/images/rtt_top_place.png)

The placed top level: the four partitions in their mirrored 2 x 2 cluster with pin corners at the centre, the station band along the south edge, and the estimator's four banks of flow-table SRAMs in the east strip.

## Status

The design is not signed off.
The RTL, the reference model and the testbench are complete at full size, and both levels are synthesized, floorplanned and placed.
Clock trees, routing, GDS and the whole sign-off run are not done yet.

The figures below come from commit `fb46e6c`, layout runs at four threads recorded in [runs/](runs/README.rst) and the sign-off runs in [runs/signoff_trial_netlist.rst](runs/signoff_trial_netlist.rst), with coverage from commit `aac1211`.
Timing is at SS (0.63 V, 100 C) with scan flops, clock gates, 5% OCV and 20 ps setup uncertainty, on an ideal clock after placement, so none of it is a sign-off figure.
The SRAM views are typical only and derated by 10%, so every path through a macro is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock, setup at SS | 1.5 GHz (666.67 ps) | partition +50.8 ps, top -15.6 ps placed; on global routes partition +45.0 ps, top -226.3 ps | `reports/3_place.rpt`, `make route-estimate` |
| hold at FF | 8 ps uncertainty | not run (no clock tree yet) | |
| scan shift | 100 MHz | constrained; not timed on a layout | early sign-off |
| I/O delays | 267 ps parser in, 300 ps samples out, 333 ps register port | constrained as specified; early sign-off passes sdc, constrained and exceptions at both levels | `signoff --early` |
| parser pins to lane input register | at most 4 cycles | 4 for every lane | `tests/latency` |
| lane output to shard input register | at most 4 cycles, equal for all pairs | 4 for all 16 pairs | `tests/latency` |
| operations per cycle | 4.0 | 4.009 (the measurement can read up to 0.028 high) | bench run `workload` |
| top outline | about 3:2 | 682.56 x 454.68 um (1.50) | floorplan check |
| channels between partitions | at most 12 um | 11.928 and 11.976 um | floorplan check |
| partition outline and utilization | near-square, 63% at the start | 209.52 um square, 63.1% | floorplan check |
| routing layers | partition M1 to M5, top M6 and M7 over the partitions | set in the flow; nothing routed yet | floorplan check |
| feedthroughs | identical in all four partitions | none | plan |
| SLVT share | at most 25% of cells at each level | 0% (LVT and RVT only) | synthesis |
| static IR drop | 3% per rail, 1.5% a level | not run | |
| size | about 300,000 cells, `STAGES` 1 to 5 | 258,282 cells at synthesis and 306,957 as placed (no taps or macros) at `STAGES` = 5, 112 macros | `doc/plan.rst` |
| testbench, coverage | 90% lines and branches | 9 runs pass; 100% and 100% | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 control | top 28 and 17, partition 27 and 20 | [runs/signoff_trial_netlist.rst](runs/signoff_trial_netlist.rst) |
| equivalence of the placed netlists with the RTL | proved | proved at both levels | `make equiv` |

Closed: the specification, the reference model, the RTL of both levels at full size, the testbench with its latency, four-state and unit benches, coverage and mutants, the constraints of both modes, and the floorplans, power grids, scan flop swap and placement of both levels, with placed timing within 5% of the period.
Open: the top misses setup by 15.6 ps after placement (listed in `signoff/pending`) and by 226 ps on global routes, because the crossbar and register bus crowd the cluster centre (review row R11); scan stitching, clock trees, routing, GDS, the partition views from a routed layout, flat timing, IR drop and the whole sign-off run are not done.

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | ports, records, registers and behaviour, the specification that the model and testbench follow |
| [doc/plan.rst](doc/plan.rst) | levels, clocking, reset, latencies, memories, size, floorplan, budgets and power |
| [doc/design_review.rst](doc/design_review.rst) | the cases that broke the plan, their fixes and the tests that cover them |
| [runs/README.rst](runs/README.rst) | the layout runs that decided something |
| [tools/README.rst](tools/README.rst) | the tools, their versions and which one runs each step |

## Building and testing

You need the machine's synthesis, place-and-route, simulation and equivalence tools (see [tools/README.rst](tools/README.rst)), OpenROAD, Verilator, Python 3 with pytest, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the sign-off command `signoff`, which judges every level and is the only sign-off of this design.

The test command, which CI runs, is:

    tests/check.sh

It runs the model's tests, the vector check, the unit, latency and four-state benches, the sign-off function checks (lock, design, bench, mutants) of both levels, the layout flow of both levels through placement at full size, the early sign-off of both placed levels, the floorplan check, placed slack against `signoff/pending` and the equivalence of the placed netlists with the RTL, and closes with a line of passed and failed counts.

Other targets:

| Command | Result |
|---|---|
| `make place` | both levels through synthesis, floorplan, power grid, scan flop swap and placement, in `build/` |
| `make check-floorplan` | the floorplan and scan targets held against the placed levels |
| `make images` | the placement pictures in `doc/images/` |
| `python3 model/cases.py` | the testbench vectors in `tb/vectors/`, from the reference model |
| `signoff run signoff/rtt_top.toml` | the sign-off of the top level (each level has its own configuration in `signoff/`) |
