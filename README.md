# Basalt-IPF

Basalt-IPF is the instruction prefetch and fill-merge engine of a GPU shader
cluster. It takes fetches from four wave schedulers, returns a 64-byte line
to each of them per cycle on hits, merges misses to the same line in a flop
CAM with a 64-wave waiter bitmap per entry, and prefetches ahead of each
wave from a table of branch-target hints. It is built in ASAP7 at 1.175 GHz
(851 ps at SS, 0.63 V, 100 C) as one top level, `basalt_ipf`, and four
copies of one hardened cache-bank partition, `ipf_bank`.

![Routed top level: the strip of top logic along the north edge, the four banks below it](doc/images/basalt_ipf.png)

![Routed bank: four data SRAMs along the south edge, the tag SRAMs under the north pins](doc/images/ipf_bank.png)

Both levels are signed off. The sign-off command's whole run ends in
SIGNOFF PASS for `ipf_bank` (27 checks passed) and for `basalt_ipf` (29
checks passed, the bank's own whole run among them), on the layouts built
from commit 979f2a0 (`runs/signoff_full.rst`). `make signoff` on a clean
checkout of commit 230341e rebuilt both levels from committed files, with
routed DEFs byte for byte equal to those, and ended with SIGNOFF PASS at
both levels and every project check passed (`runs/signoff_clean.rst`). Antennas are not judged,
since the kit has no antenna rules. The DRC deck ran on the windows that
the command drew, 48 of the bank's 240 and 404 of the top's 2,016, without
the rules that the kit's own blocks break, and ASAP7 has no LVS deck,
so LVS traced the GDS's metal and vias to the cells' pins without extracting
devices. Figures on paths through the SRAMs rest on their typical-only
timing views and are estimates, and so is the hint SRAMs' power of 1.2 mW
each.

Open items, each held by the project's checks to its recorded figure
(`scripts/open_items.txt`, measured on the layouts built from commit
b860283): the output registers of fetch ports 0, 1 and 3 stand 240.7, 172.5
and 84.5 um from their pins against the specification's 60 um (Port
registers), and the slot wave reaches the westmost bank at its 660 ps
budget, under 0.05 ps over, in flat timing at the slow corner. Fences that
put the output registers under their pins met the limit, but the top then
failed sign-off on the far banks' responses (`runs/port_registers.rst`), so
the layout stays that of commit b860283. The whole sign-off was not rerun on
those layouts; the sign-off rows below are those of the earlier runs that
they name.

The RTL froze at commit acb1503. From then on an RTL change needs a reason
from a report, a review or a failing test, written in its commit. The
north-edge pin order is written down in the integration notes (North-edge
pin order) and in `flow/basalt_ipf/pin_order.txt`, from which the flow
places the pins, and the outline is derived in the specification
(Floorplan).

## Targets and results

Every figure names the run that made it (the records are in `runs/`). The
sign-off rows come from the whole sign-off runs recorded in
`runs/signoff_full.rst`, made on the layouts built from commit 979f2a0.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit bandwidth, four ports, no bank conflicts | at least 300 GB/s | 300.8 GB/s | sign-off bench, `+test=workload` |
| Hit latency, input register to output register | at most 8 cycles | 7 cycles | sign-off bench, `+test=workload` |
| Back-to-back misses to one line merge | one L2 request | one request, both waves answered | testbench `+test=merge` |
| Bank setup and hold, every mode and corner | 0 ps or better | +10.9 and +6.9 ps | bank sign-off |
| Top setup and hold, every mode and corner (banks by their timing views) | 0 ps or better | +30.8 and +6.4 ps | top sign-off |
| Flat timing across both levels, setup and hold | 0 ps or better | slow +35.3 and +13.0 ps, fast +191.6 and +6.6 ps | `make check-flat-timing` at ae0d94e, `doc/checks.rst` |
| Port-register clock skew (5% of the period) | at most 42.55 ps | bank 20.0 ps, top 18.9 ps | sign-off clock checks |
| Static IR drop, bank and top shares of 2.5% | 1.0% and 1.5% | bank 0.58%, top 1.35% (worse rail) | sign-off IR checks |
| Power on the workload, typical corner | | bank 45.7 mW, top 230 mW with four banks | sign-off power checks |
| Gate-level simulation, synthesized and final netlists, random and all-ones starts | every run passes | both levels pass | sign-off gate-level checks |
| Mutants caught, all modules and control logic | 85% and 70% | bank 93% and 90%, top 90% and 85% | sign-off mutant checks |
| Lines and branches covered | at least 90% | 100% and 100% at both levels | sign-off coverage checks |
| DRC and LVS | no violation | bank and top pass (the deck on 48 of 240 and 404 of 2,016 windows) | sign-off DRC and LVS checks |
| SLVT share of cells | at most 35% | bank 9.3%, top 17.4% (routed) | the flow's route reports, `make check-vt-*` before routing |
| Bank starting utilization | 63% | 62.9% | `make check-floorplan-ipf_bank` |
| Outline, long edge north | about 2:1 | 627.3 x 317.5 um (1.98:1) | `make check-floorplan-basalt_ipf` |
| Channels between partitions | at most 12 um | 9.94 to 10.37 um | `make check-floorplan-basalt_ipf` |
| North-edge pins in the written order | bit for bit | 2,576 of 2,576 | `make check-pins` |
| Bank cells (estimate 57,500) | MISS_ENTRIES 16 to 64 | 44,975 synthesized at 64 entries | bank sign-off size check, `runs/trial_synthesis.rst` |
| Top cells (estimate 37,000) | 1.5 times the planned 74,000 | 88,054 synthesized | top sign-off size check |

## Building and testing

The project needs the machine's installed tools: the `signoff` command,
OpenROAD-flow-scripts in `/opt/orfs/flow` with its ASAP7 platform, OpenROAD,
KLayout, Verilator, and the synthesis, layout, simulation and equivalence
tools that `tools/README.rst` lists with their versions. `make model` also
needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make test` | lock, design, testbench, coverage and mutant checks of the sign-off command at both levels (the test command) |
| `make model` | the two Murphi protocol models, outside CI |
| `make ci-flow` | the bank through routing and its abstract, then the top through routing |
| `make ci-early`, `make ci-layout` | the sign-off command's early checks on the placed levels, and its placement, macro, grid, routing and slack checks on the routed levels |
| `make ci-equivalence` | the last netlist of each level against the RTL |
| `make ci-checks`, `make checks` | the project's own floorplan, pin-order, threshold and flat timing checks, and in `make checks` also the four-state and scan shift simulations (`doc/checks.rst`) |
| `make signoff` | every check of the sign-off command at both levels, and the project's own checks |
| `make bumps` | the top's bump feed points for the IR drop analysis (`signoff/basalt_ipf.bumps.toml`), from the placed top's straps |
| `make picture` | the layout pictures of both levels in `doc/images` |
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
