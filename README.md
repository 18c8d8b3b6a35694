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

## Release 1.0

Release 1.0 is commit b5f822d. On a clean checkout of it,
with an empty home folder and a build folder that started empty
(run record Release 1.0 in `runs/`):

- `make signoff SIGNOFF_FLAGS=--release` rebuilt both levels from committed
  files and ran `signoff run signoff/NAME.toml --release` at each level,
  which applies the release bars. Both ended in SIGNOFF PASS: `ipf_bank`
  with 29 checks passed and `basalt_ipf` with 30 (the bank's own whole run
  among them), the goals check judging the locked outline at both levels and
  the record check finding every main figure equal to `runs/signoff.csv`.
  Every project check then passed, with no open item.
- `make handoff` built every hand-off view into `build/handoff` with its
  manifest, and read each back.
- `make model` passed both protocol models, and each of their eight
  variants stopped on the error that it plants.

After the release, the counter wrap check joined the project's checks. On a
clean clone of commit 40179fe, CI passed 16 of 16 steps and `make signoff
SIGNOFF_FLAGS=--release` again ended in SIGNOFF PASS at both levels with
every figure equal to the record and every project check passing (run
record After the release).

Signed off: `basalt_ipf` at 627.3 x 317.5 um with four copies of `ipf_bank`
and 34 SRAMs, at 851 ps, every mode and corner, with flat timing across both
levels positive at both corners and every bank port group inside its budget
in all four copies.

Open, with its figure and reason:

- The responses of `u_bank3` reach the top's return register 4.9 ps inside
  their budget of 700 ps at the slow corner. The budget was re-derived from
  670 ps, since a register stage over each bank did not route (Port Budgets,
  Responses), and the bank's layout still aims at 670 ps, because a bank
  laid out against 700 ps took the top's global routing over capacity (run
  record Response budget re-derived at 700 ps). The top's routing is thus
  sensitive to the bank's timing view.
- Antennas are not judged, since the kit has no antenna rules. The DRC deck
  ran on the windows that the command drew, 48 of the bank's 240 and 404 of
  the top's 2,016, without the rules that the kit's own blocks break, and
  ASAP7 has no LVS deck, so LVS traced the GDS's metal and vias to the
  cells' pins without extracting devices. Figures on paths through the SRAMs
  rest on their typical-only timing views and are estimates, and so is the
  hint SRAMs' power of 1.2 mW each.
- The block has 371,823 placed cells against the estimate of about 267,000.
  Ordering the scan chains by clock leaf would save about 35,000; it and the
  other savings wait for after the release, since each new bank layout needs
  the top routed again (run record Cell growth from synthesis to routing,
  Recovery list).
- The event counters' wrap needs 2^32 events, and no port can preset a
  counter, so the sign-off bench does not reach it. Since the release,
  `make check-counters` presets each count of the counter unit by name and
  counts it through the wrap (Project Checks, Event counter wrap); the
  preset itself is a write that no port makes. Nine mutants survive with
  their reasons (run record Third mutant runs). The outputs' earliest
  arrivals are reported against their minimum budgets and not judged
  (Project Checks, Flat timing).
- CI does not run near the aim of 30 minutes on the machine that replaced
  the release's: 3,462 s for the landing of commit a100571, and 4,105 s and
  3,783 s on clean clones of commits 40179fe and e0d0c60, against 1,873 s
  for CI of commit d0144d3 on the release's machine (run record After the
  release, CI on a clean clone), whose steps were the same but for the
  counter wrap check. Every step took about twice as long. The longest chain
  is the flow and then the sign-off command's routing check of the top,
  which checks the die in 20 strips one after another, each a session that
  reads the whole top again.

The RTL froze at commit acb1503. From then on an RTL change needs a reason
from a report, a review or a failing test, written in its commit. The
north-edge pin order is written down in the integration notes (North-edge
pin order) and in `flow/basalt_ipf/pin_order.txt`, from which the flow
places the pins, and the outline is derived in the specification
(Floorplan).

## Targets and results

Every figure names the run that made it (the records are in `runs/`). The
sign-off rows come from `make signoff SIGNOFF_FLAGS=--release` on a clean
checkout of commit b5f822d (run record Release 1.0), and the project checks'
rows from the same run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit bandwidth, four ports, no bank conflicts | at least 300 GB/s | 300.8 GB/s | sign-off bench, `+test=workload` |
| Hit latency, input register to output register | at most 8 cycles | 7 cycles | sign-off bench, `+test=workload` |
| Back-to-back misses to one line merge | one L2 request | one request, both waves answered | testbench `+test=merge` |
| Bank setup and hold, every mode and corner | 0 ps or better | +10.1 and +7.5 ps | bank sign-off |
| Top setup and hold, every mode and corner (banks by their timing views) | 0 ps or better | +22.1 and +6.0 ps | top sign-off |
| Flat timing across both levels, setup and hold | 0 ps or better | slow +37.2 and +16.6 ps, fast +204.7 and +6.4 ps | `make check-flat-timing` (Project Checks, Flat timing) |
| Bank port arrivals inside their budgets, four copies, both corners | every port group | every port group; closest `u_bank3`'s responses, 695.1 ps against 700 ps | `make check-flat-timing` |
| Fetch port output registers from their pins | at most 60 um | 26.2 to 36.7 um | `make check-floorplan-basalt_ipf` |
| Port-register clock skew (5% of the period) | at most 42.55 ps | bank 14.7 ps, top 21.7 ps | sign-off clock checks |
| Static IR drop, bank and top shares of 2.5% | 1.0% and 1.5% | bank 0.58%, top 1.36% (worse rail) | sign-off IR checks |
| Power on the workload, typical corner | | bank 46.1 mW, top 234.8 mW with four banks | sign-off power checks |
| Gate-level simulation, synthesized and final netlists, random and all-ones starts | every run passes | both levels pass | sign-off gate-level checks |
| Mutants caught, all modules and control logic | 85% and 70% | bank 96.7% and 90%, top 90% and 85% | sign-off mutant checks |
| Lines and branches covered | at least 90% | 100% and 100% at both levels; top 985 of 985 lines and 388 of 388 branches, one unreachable arm excluded | top: `signoff run signoff/basalt_ipf.toml --only design,bench,coverage` at commit 0f07125 (run record Register port reset at the walk end); bank: sign-off coverage checks |
| DRC and LVS | no violation | bank and top pass (the deck on 48 of 240 and 404 of 2,016 windows) | sign-off DRC and LVS checks |
| SLVT share of cells | at most 35% | bank 10.8%, top 19.1% (routed) | the flow's route reports, `make check-vt-*` before routing |
| Bank starting utilization | 63% | 62.8% | `make check-floorplan-ipf_bank` |
| Outline, long edge north | about 2:1 | 627.3 x 317.5 um (1.98:1) | `make check-floorplan-basalt_ipf` |
| Channels between partitions | at most 12 um | 9.94 to 10.37 um | `make check-floorplan-basalt_ipf` |
| North-edge pins in the written order | bit for bit | 2,576 of 2,576 | `make check-pins` |
| Bank cells (estimate 57,500) | MISS_ENTRIES 16 to 64 | 44,965 synthesized at 64 entries, 58,010 routed | bank sign-off size check, the flow's routed report (run record After the release) |
| Top cells (estimate 37,000) | 1.5 times the planned 74,000 | 88,061 synthesized, 139,783 routed | top sign-off size check, run record Cell growth from synthesis to routing |
| Whole block as placed (estimate about 267,000) | | 371,823 cells and 34 SRAMs (top and four banks, physical cells aside) | the flows' routed reports (run record After the release) |

## Building and testing

The project needs the machine's installed tools: the `signoff` command,
OpenROAD-flow-scripts in `/opt/orfs/flow` with its ASAP7 platform, OpenROAD,
KLayout, Verilator, and the synthesis, layout, simulation and equivalence
tools that the Tools notes in `tools/` list with their versions. `make model` also
needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make test` | lock, design, testbench, coverage and mutant checks of the sign-off command at both levels (the test command) |
| `make model` | the two Murphi protocol models, outside CI |
| `make ci-flow` | the bank through routing and its abstract, then the top through routing |
| `make ci-early`, `make ci-layout` | the sign-off command's early checks on the placed levels, and its placement, macro, grid, routing and slack checks on the routed levels |
| `make ci-equivalence` | the last netlist of each level against the RTL |
| `make ci-checks`, `make checks` | the project's own floorplan, pin-order, threshold and flat timing checks, and the event counter wrap, and in `make checks` also the four-state and scan shift simulations (Project Checks) |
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
tools and the steps that each runs are in the Tools notes in `tools/`.
