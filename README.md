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

## Sign-off

Both levels are signed off on the layouts of commit d1b393f. The top was
laid out again after the stream file was mended so that each wave's launches
and demand fetches act in the order in which the ports took them, and the
bank's layout is that of release 1.0 (run record Launches and fetches in the
order taken). On a clean clone of commit d1b393f, with an empty home folder
and a build folder that started empty:

- `make signoff SIGNOFF_FLAGS=--release` rebuilt both levels from committed
  files and ran `signoff run signoff/NAME.toml --release` at each level.
  Both ended in SIGNOFF PASS: `ipf_bank` with 28 checks passed and
  `basalt_ipf` with 29 (the bank's own whole run among them), the goals
  check judging the locked outline at both levels and the record check
  finding every main figure within 2% of `runs/signoff.csv`. Every project
  check then passed, with no open item. The lock check is not applicable in
  a clone outside the project's folder, and `signoff run signoff/NAME.toml
  --only lock` passed 2 of 2 items at each level in the project's folder.
- `make handoff` built every hand-off view into `build/handoff` with its
  manifest, and read each back.

Signed off: `basalt_ipf` at 627.3 x 317.5 um with four copies of `ipf_bank`
and 34 SRAMs, at 851 ps, every mode and corner, with flat timing across both
levels positive at both corners and every bank port group inside its budget
in all four copies.

Open, with its figure and reason:

- The top's global routing has little room in the middle of the strip's
  north side, where the return crossbar, the slot arbiter and the stream
  file meet. At a placement density of 0.62 the new top stopped in global
  routing, and at 0.56 it routes with 87.9% of the horizontal tracks across
  the middle cut in use (run record Launches and fetches in the order
  taken). The bank's layout aims at 670 ps for its responses, inside their
  sign-off budget of 700 ps, because a bank laid out against 700 ps took
  the top's global routing over capacity (run record Response budget
  re-derived at 700 ps).
- Antennas are not judged, since the kit has no antenna rules. The DRC deck
  ran on the windows that the command drew, 48 of the bank's 240 and 404 of
  the top's 2,016, without the rules that the kit's own blocks break, and
  ASAP7 has no LVS deck, so LVS traced the GDS's metal and vias to the
  cells' pins without extracting devices. Figures on paths through the SRAMs
  rest on their typical-only timing views and are estimates, and so is the
  hint SRAMs' power of 1.2 mW each.
- The block has 379,270 placed cells against the estimate of about 267,000
  (147,230 at the top and 58,010 in each bank, as the flow counts them).
  Ordering the scan chains by clock leaf would save about 35,000; it and the
  other savings are deferred, since each new bank layout needs the top
  routed again (run record Cell growth from synthesis to routing, Recovery
  list).
- The event counters' wrap needs 2^32 events, and no port can preset a
  counter, so the sign-off bench does not reach it. `make check-counters`
  presets each count of the counter unit by name and counts it through the
  wrap (Project Checks, Event counter wrap); the preset itself is a write
  that no port makes. Ten mutants survive the sign-off run: the nine of
  the run record Third mutant runs, and one that inverts the reset of wave
  59's launch record, since the prefetch run's new case launched waves 40
  to 47 only. Commit 47ee141, after that run, launches every wave in the
  case; a scratch copy with that mutant then fails the prefetch run, and the
  sign-off bench passes at both levels, but the whole sign-off was not run
  again. The outputs' earliest arrivals are reported
  against their minimum budgets and not judged (Project Checks, Flat
  timing).
- CI runs above the aim of 30 minutes: 2,080 s for `.ci/run` on a clean
  clone of commit d1b393f with an empty home folder (16 of 16 steps passed,
  the top's routing check 1,420 s of it and the test command 1,791 s beside
  it; run record Launches and fetches in the order taken), and 3,601 s for
  the landing of commit 71e0ebd. The longest chain is the flow and then the
  sign-off command's routing check of the top, which checks the die in 20
  strips one after another, each a session that reads the whole top again.

## Release 1.0

Release 1.0 is commit b5f822d. Its layouts are those signed off at commit
8648214: the bank with 58,010 routed cells as the flow counts them and the
block with 371,823. On a clean checkout of it, `make signoff
SIGNOFF_FLAGS=--release` ended in SIGNOFF PASS at both levels with every
project check passing, and `make handoff` and `make model` passed (run
record Release 1.0); CI and the same sign-off passed again on a clean clone
of commit 40179fe (run record After the release). The signed-off top of
commit d1b393f replaces its top layout.

The RTL froze at commit acb1503. From then on an RTL change needs a reason
from a report, a review or a failing test, written in its commit. The
north-edge pin order is written down in the integration notes (North-edge
pin order) and in `flow/basalt_ipf/pin_order.txt`, from which the flow
places the pins, and the outline is derived in the specification
(Floorplan).

## Targets and results

Every figure names the run that made it (the records are in `runs/`). The
sign-off rows come from `make signoff SIGNOFF_FLAGS=--release` on a clean
clone of commit d1b393f (run record Launches and fetches in the order
taken), and the project checks' rows from the same run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit bandwidth, four ports, no bank conflicts | at least 300 GB/s | 300.8 GB/s | sign-off bench, `+test=workload` |
| Hit latency, input register to output register | at most 8 cycles | 7 cycles | sign-off bench, `+test=workload` |
| Back-to-back misses to one line merge | one L2 request | one request, both waves answered | testbench `+test=merge` |
| Bank setup and hold, every mode and corner | 0 ps or better | +10.1 and +7.5 ps | bank sign-off |
| Top setup and hold, every mode and corner (banks by their timing views) | 0 ps or better | +32.2 and +10.1 ps | top sign-off |
| Flat timing across both levels, setup and hold | 0 ps or better | slow +33.2 and +22.0 ps, fast +183.7 and +7.6 ps | `make check-flat-timing` (Project Checks, Flat timing) |
| Bank port arrivals inside their budgets, four copies, both corners | every port group | every port group; the responses of `u_bank0` to `u_bank3` at 610.3, 642.2, 638.9 and 646.0 ps against 700 ps | `make check-flat-timing` |
| Fetch port output registers from their pins | at most 60 um | 24.7 to 37.4 um | `make check-floorplan-basalt_ipf` |
| Port-register clock skew (5% of the period) | at most 42.55 ps | bank 14.7 ps, top 17.6 ps | sign-off clock checks |
| Static IR drop, bank and top shares of 2.5% | 1.0% and 1.5% | bank 0.58%, top 1.36% (worse rail) | sign-off IR checks |
| Power on the workload, typical corner | | bank 46.1 mW, top 234.9 mW with four banks | sign-off power checks |
| Gate-level simulation, synthesized and final netlists, random and all-ones starts | every run passes | both levels pass | sign-off gate-level checks |
| Mutants caught, all modules and control logic | 85% and 70% | bank 96.7% and 90%, top 90% and 80% | sign-off mutant checks |
| Lines and branches covered | at least 90% | 100% and 100% at both levels; top 990 of 990 lines and 390 of 390 branches, one unreachable arm excluded | sign-off coverage checks |
| DRC and LVS | no violation | bank and top pass (the deck on 48 of 240 and 404 of 2,016 windows) | sign-off DRC and LVS checks |
| SLVT share of cells | at most 35% | bank 10.8%, top 18.9% (routed) | the flow's route reports, `make check-vt-*` before routing |
| Bank starting utilization | 63% | 62.8% | `make check-floorplan-ipf_bank` |
| Outline, long edge north | about 2:1 | 627.3 x 317.5 um (1.98:1) | `make check-floorplan-basalt_ipf` |
| Channels between partitions | at most 12 um | 9.94 to 10.37 um | `make check-floorplan-basalt_ipf` |
| North-edge pins in the written order | bit for bit | 2,576 of 2,576 | `make check-pins` |
| Bank cells (estimate 57,500) | MISS_ENTRIES 16 to 64 | 44,965 synthesized at 64 entries, 58,010 routed | bank sign-off size check, the flow's routed report |
| Top cells (estimate 37,000) | 1.5 times the planned 74,000 | 87,810 synthesized, 147,230 routed | top sign-off size check, the flow's routed report |
| Whole block as placed (estimate about 267,000) | | 379,270 cells and 34 SRAMs (top and four banks, physical cells aside) | the flows' routed reports |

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
