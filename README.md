# Basalt-IPF

Basalt-IPF is the instruction prefetch and fill-merge engine of a GPU shader
cluster. It takes fetches from four wave schedulers, returns a 64-byte line
to each of them per cycle on hits, merges misses to the same line in a flop
CAM with a 64-wave waiter bitmap per entry, and prefetches ahead of each
wave from a table of branch-target hints. It is built in ASAP7 at 1.175 GHz
(851 ps at SS, 0.63 V, 100 C) as one top level, `basalt_ipf`, and four
copies of one hardened cache-bank partition, `ipf_bank`.

![Routed top level: the strip of top logic along the north edge, the four banks below it](doc/images/basalt_ipf.png)

The design is **not signed off**. The flow takes both levels to routed
layouts and GDS, and the sign-off command's layout and slack checks pass on
both. The whole sign-off (DRC, LVS, power, IR drop, crossings, gate-level
simulation, coverage) has not been run, and the mutant scores are open items
in `signoff/pending`. Figures on paths through the SRAMs are estimates,
because their timing views are typical only.

## Targets and results

Every figure names the run that made it (the records are in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit bandwidth, four ports, no bank conflicts | at least 300 GB/s | 300.8 GB/s | testbench `+test=workload` |
| Hit latency, input register to output register | at most 8 cycles | 7 cycles | testbench `+test=workload` |
| Back-to-back misses to one line merge | one L2 request | one request, both waves answered | testbench `+test=merge` |
| Bank setup and hold, routed, every mode and corner | 0 ps or better | +10.2 and +6.2 ps (sign-off slack check) | CI at be9f5e3, `runs/ci_first.rst` |
| Top setup and hold, routed, every mode and corner (banks by their timing views) | 0 ps or better | +15.3 and +7.3 ps (sign-off slack check) | CI at be9f5e3, `runs/ci_first.rst` |
| Router violations, both levels | none | 0 | CI at be9f5e3 |
| Flat timing across both levels, setup and hold | 0 ps or better | slow +25.5 and +12.8 ps, fast +177.6 and +6.4 ps | `make check-flat-timing`, `doc/checks.rst` |
| SLVT share of cells | at most 35% | bank 10.0%, top 16.0% (routed) | CI at be9f5e3 |
| Bank starting utilization | 63% | 62.9% | `make check-floorplan-ipf_bank` |
| Outline, long edge north | about 2:1 | 627.3 x 317.5 um (1.98:1) | `make check-floorplan-basalt_ipf` |
| Channels between partitions | at most 12 um | 9.94 to 10.37 um | `make check-floorplan-basalt_ipf` |
| North-edge pins in the written order | bit for bit | 2,576 of 2,576 | `make check-pins` |
| Bank cells (estimate 57,500) | MISS_ENTRIES 16 to 64 | 44,983 at 64 entries | `make bank-synth`, `runs/trial_synthesis.rst` |
| Top cells (estimate 37,000) | | 87,762 synthesized | `runs/trial_synthesis.rst` |
| Mutants caught, all modules and control logic | 85% and 70% | top 63% and 60%, bank 73% | `runs/mutants_first.rst`, open |
| Static IR drop, bank and top shares of 2.5% | 1.0% and 1.5% | not run | open |
| Sign-off at both levels | SIGNOFF PASS | not run whole | open |

## Building and testing

The project needs the machine's installed tools: the `signoff` command,
OpenROAD-flow-scripts in `/opt/orfs/flow` with its ASAP7 platform, OpenROAD,
KLayout, Verilator, and the synthesis, layout, simulation and equivalence
tools that `tools/README.rst` lists with their versions. `make model` also
needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make test` | lock, design, testbench and mutant checks of the sign-off command at both levels (the test command) |
| `make model` | the two Murphi protocol models, outside CI |
| `make ci-flow` | the bank through routing and its abstract, then the top through routing |
| `make ci-early`, `make ci-layout` | the sign-off command's early checks on the placed levels, and its placement, macro, grid, routing and slack checks on the routed levels |
| `make ci-equivalence` | the last netlist of each level against the RTL |
| `make ci-checks`, `make checks` | the project's own floorplan, pin-order and threshold checks (`doc/checks.rst`) |
| `make signoff` | every check of the sign-off command at both levels, and the project's own checks |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC, pin order, budgets and the flat timing report in `build/handoff` |

`.ci/run` runs the test command beside the flow, then the early, layout,
equivalence and floorplan checks. Every result is rebuilt from committed
files under `build/`, and a stage reruns when the content of its inputs
changes.

## Documents

The specification, the interface (ports, registers, cycle rules and
collisions), the design review, the protocol models, the port budgets, the
flow, the project's checks and the integration notes are in `doc/`. The
tools and the steps that each runs are in `tools/README.rst`.
