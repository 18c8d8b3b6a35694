Whole sign-off with the output registers under their pins
=========================================================

``make signoff SIGNOFF_CORES=8 THREADS=6 SIGNOFF_FLAGS=--record`` was run on
a fresh clone of commit 8648214, in a build folder that started empty and
with an empty home folder. Its flow is that of commit b96fdab (the fetch
ports' output registers fenced under their pins, the bank's budget view in
the top's layout flow) with the fences removed from the final database and
DEF (commit eb610d8). The target rebuilt both levels from committed files,
ran every check of the sign-off command on the bank and then on the top,
and then the project's checks, the four-state and scan shift simulations,
the flat timing and the equivalence of both routed netlists. It ended with
exit 0 after 1 h 47 min, with a peak of 27.3 GB resident.

The routed DEFs are byte for byte equal to those of the working builds: the
bank's to the bank built at commit b860283, and the top's to the top built
from the same flow inputs in a working copy, on which the flat timing, the
project's checks and ``make handoff`` were first run.

Verdicts
--------

.. code-block:: text

   signoff 1.6d: ipf_bank (block, asap7)
   PASS  slack        36 of 36 items passed, 161 s
   PASS  drc          3 of 3 items passed, 859 s
   PASS  gatesim      24 of 24 items passed, 928 s
   PASS  ir           2 of 2 items passed, 1106 s
   PASS  mutants      2 of 2 items passed, 1137 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ipf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   signoff 1.6d: basalt_ipf (block, asap7)
   PASS  placement    4 of 4 items passed, 112 s
   PASS  slack        36 of 36 items passed, 1038 s
   PASS  ir           2 of 2 items passed, 1629 s
   PASS  clocks       16 of 16 items passed, 2768 s
   PASS  lvs          7 of 7 items passed, 2958 s
   PASS  mutants      2 of 2 items passed, 3730 s
   PASS  routing      6 of 6 items passed, 3860 s
   PASS  drc          3 of 3 items passed, 4400 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS basalt_ipf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The excerpt keeps the placement check, which had stopped on the fence
regions at commit b96fdab, the slowest checks and the verdicts; every other
check passed as well. The goals check judged ``die_area_um2`` against the
locked outline at both levels, with the hit bandwidth and latency at the
top. The record check compares nothing in a run that writes the record:
``runs/signoff.csv`` holds this run's figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ipf_bank``
     - ``basalt_ipf``
     - Earlier record (layouts of commit 979f2a0)
   * - setup and hold slack, worst mode and corner
     - +10.1 and +7.5 ps
     - +22.1 and +6.0 ps
     - bank +10.9 and +6.9, top +30.8 and +6.4 ps
   * - cell area
     - 9,091 um²
     - 19,284 um², banks aside
     - 9,000 and 19,012 um²
   * - power on the workload, typical corner
     - 46.1 mW
     - 234.8 mW, four banks included
     - 45.7 and 229.6 mW
   * - wire length
     - 487,011 um
     - 2,332,030 um
     - 484,377 and 2,149,740 um
   * - synthesized cells
     - 44,965
     - 88,061
     - 44,975 and 88,054
   * - static IR drop, worse rail
     - 0.58% (limit 1.0%)
     - 1.36% (limit 1.5%)
     - 0.58% and 1.35%
   * - port-register clock skew, worst corner
     - 14.7 ps
     - 21.7 ps (limit 42.55 ps)
     - 20.0 and 18.9 ps
   * - mutants caught, all and control
     - 96.7% and 90%
     - 90% and 85%
     - the same draw and survivors (``mutants_third.rst``)
   * - hit bandwidth and latency
     - 300.8 GB/s and 7 cycles
     - 300.8 GB/s and 7 cycles
     - the same

The mutant survivors are those of the third runs: bank 28, 92 and 101, top
20, 23, 29, 95, 98 and 100, each with the reason given there. The top's
setup slack fell by 8.7 ps against the unfenced layout, and its wire length
rose by 8.5%, on the lines from the crossbar to the output registers that
now cross the strip.

Project checks
--------------

- floorplan: bank 38 items and top 77 items met; the fetch ports' output
  registers 35.7, 26.2, 36.7 and 26.3 um from their pins (limit 60 um), the
  input registers 143.4 to 354.2 um and the ready registers 129.7 to 336.5
  um (limit 400 um); outline 627.3 x 317.5 um (1.98:1), channels 9.94 to
  10.37 um
- pin order: 2,576 of 2,576 north-edge pins in the written order
- threshold flavours: SLVT 4.6% of 44,965 and 8.7% of 48,855 cells in the
  bank, 6.6% of 88,061 and 14.2% of 107,176 at the top (synthesized and
  placed)
- four-state simulation: no control output unknown after reset (865 core
  and 145 register-port cycles)
- scan shift: 4 chains and 12,860 stages in the bank, 21 chains and 72,815
  stages at the top, every bit as expected
- flat timing, 142 items at each corner: slow setup +37.2 ps and hold +16.6
  ps, fast setup +204.7 ps and hold +6.4 ps; no item missed, and the three
  open items of ``scripts/open_items.txt`` at their recorded figures: the
  responses of ``u_bank0``, ``u_bank2`` and ``u_bank3`` at 684.5, 678.3 and
  695.1 ps against 670 ps at the slow corner
- equivalence of each level's routed netlist to the RTL: equivalent, in 9 s
  at the bank and 17 s at the top

The flat timing's closest inputs at the slow corner are ``slot_port`` of
``u_bank0`` at 616.0 ps against 660 and ``scan_in`` of ``u_bank0`` at 274.7
ps against 320; at the fast corner ``slot_kind`` of ``u_bank1`` arrives
earliest against its minimum, 41.9 ps against 40. Every input lies inside
both of its budgets in all four copies at both corners. The slot wave, an
open item of the unfenced layout at 660.1 ps, reaches ``u_bank0`` at 597.5
ps.

Not run in this record
----------------------

- ``signoff run --release`` at either level, and ``make model``: the
  release waits for the responses' budget.
- A whole sign-off of the top in the working build, started before this run,
  was killed after 38 min (exit 137) with the machine's memory full,
  while the flow of this run and ``make handoff`` ran beside it. Every check
  that it had finished had passed, the placement check among them.

Hand-off
--------

``make handoff`` ran on the same checkout right after ``make signoff``, in
16 min 40 s with at most 2.8 GB resident. It built every view of both levels
into ``build/handoff`` with its manifest, and every read-back check passed:
the SDC of each level and mode with no unmatched object or unconstrained
endpoint and its worst slack within 1.5 ps of sign-off (top +22.5 against
+22.1 ps of setup, +6.0 against +6.0 ps of hold), each LEF and GDS against
the final DEF, and each Liberty view timed against the netlist at SS and FF
within its tolerance. The figures are in the integration notes (Read-back
figures). The manifest marks the files as built from a modified checkout,
because the sign-off's ``--record`` had rewritten ``runs/signoff.csv`` there.

CI
--

``.ci/run`` on a clean clone of commit d0144d3 (the records above
committed), with an empty home folder, passed 16 of 16 steps in 1,873 s:
the top's routed DEF came out byte for byte equal to the one signed off
here, the top's flow took 625 s to its routed database, and the top's
routing check 1,248 s beside the equivalence, the project's checks and the
top's layout checks.
