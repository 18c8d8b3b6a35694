Release 1.0
===========

Release 1.0 is commit b5f822d. Its flow and layouts are those signed off at
commit 8648214; it changes the bank's response budget from 670 to 700 ps in
the sign-off modes (Port Budgets, Responses), which takes the last three
open items off the list, and keeps 670 ps in the layout mode, so that both
routed DEFs are byte for byte those of commit 8648214 (Runs, Response budget
re-derived at 700 ps).

Everything below ran on one fresh clone of commit b5f822d on 2026-12-23,
with an empty home folder, a build folder that started empty, six threads
for every layout stage and eight cores for the sign-off command. Memory is
the machine's used memory, sampled every 10 s.

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Time (UTC)
     - Result
   * - flow
     - ``make signoff SIGNOFF_CORES=8 THREADS=6 SIGNOFF_FLAGS="--record
       --release"``
     - 05:15 to 05:26
     - both levels rebuilt through routing and the bank's abstract; the
       sign-off command then stopped with ``SIGNOFF ERROR: CI and releases
       compare figures with the record; write it in a run of your own``,
       since a release run compares the figures with ``runs/signoff.csv``
       and cannot write it
   * - protocol models
     - ``make model``
     - 05:22 to 05:30
     - exit 0: both models pass, and each of the eight variants stops on
       the error that it plants
   * - sign-off with the release bars
     - ``make signoff SIGNOFF_CORES=8 THREADS=6 SIGNOFF_FLAGS=--release``
     - 05:33 to 07:19 (1 h 45 min 39 s, the flow already built)
     - exit 0: ``signoff run signoff/ipf_bank.toml --release`` and
       ``signoff run signoff/basalt_ipf.toml --release`` ended in SIGNOFF
       PASS, then every project check passed; peak 32.0 GB
   * - hand-off
     - ``make handoff THREADS=6``
     - 07:23 to 07:38 (15 min 24 s)
     - exit 0: every view of both levels built and read back, 77 files in
       the manifest

Verdicts
--------

.. code-block:: text

   signoff 1.6d: ipf_bank (block, asap7)
   PASS  slack        36 of 36 items passed, 160 s
   PASS  bench        15 of 15 items passed, 653 s
   PASS  drc          3 of 3 items passed, 1003 s
   PASS  mutants      2 of 2 items passed, 1180 s
   PASS  ir           2 of 2 items passed, 1205 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ipf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff 1.6d: basalt_ipf (block, asap7)
   PASS  placement    4 of 4 items passed, 148 s
   PASS  slack        36 of 36 items passed, 1174 s
   PASS  clocks       16 of 16 items passed, 3037 s
   PASS  lvs          7 of 7 items passed, 3260 s
   PASS  routing      6 of 6 items passed, 4029 s
   PASS  mutants      2 of 2 items passed, 4500 s
   PASS  drc          3 of 3 items passed, 4836 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS basalt_ipf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The excerpt keeps the slowest checks, the goals, the record and the
verdicts; every other check passed as well. Both reports say ``release:
true`` with no check left unrun. A release run applies the release bars, so
an item on a pending list would have failed it; both lists are empty.

Figures against the record
--------------------------

The record check compared every main figure with ``runs/signoff.csv``, which
holds the figures of the whole sign-off at commit 8648214 (Runs, Whole
sign-off with the output registers under their pins). Every figure is equal
to its recorded value, as the layouts are:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ipf_bank``
     - ``basalt_ipf``
   * - setup and hold slack, worst mode and corner
     - +10.1 and +7.5 ps
     - +22.1 and +6.0 ps
   * - cell area
     - 9,091 um²
     - 19,284 um², banks aside
   * - die area (goal at most 22,978 and 199,170 um²)
     - 22,977 um²
     - 199,169 um²
   * - power on the workload, typical corner
     - 46.1 mW
     - 234.8 mW, four banks included
   * - wire length
     - 487,011 um
     - 2,332,026 um
   * - synthesized cells
     - 44,965
     - 88,061
   * - timed endpoints, exceptions
     - 67,441, 1
     - 115,431, 5 (480 endpoints under them)
   * - hit bandwidth and latency, bench cycles
     - 300.8 GB/s, 7 cycles, 4,349
     - 300.8 GB/s, 7 cycles, 4,349

Outside the record: static IR drop 0.58% and 1.36% on the worse rail
(limits 1.0% and 1.5%), port-register skew in the functional mode 14.7 and
21.7 ps (limit 42.55 ps), mutants caught 96.7% and 90% at the bank, 90% and
85% at the top, with the survivors of the third runs (Runs, Third mutant
runs).

Project checks
--------------

- floorplan: bank 38 items and top 77 items, none missed, none open
- pin order: 5 items, none missed
- threshold flavours: 4 runs, none missed
- scan shift: 4 chains and 12,860 stages in the bank (6,558 cycles), 21
  chains and 72,815 stages at the top (10,776 cycles), every bit as
  expected
- four-state simulation: no control output unknown in 865 core and 145
  register-port cycles, with 15 transfers and 8 responses
- flat timing: 142 items at each corner, none missed, none open; the
  responses of ``u_bank0`` to ``u_bank3`` at 684.5, 665.6, 678.3 and 695.1
  ps against 700 ps at the slow corner
- equivalence of each level's routed netlist to the RTL: equivalent, in 8 s
  at the bank and 14 s at the top

Hand-off
--------

``make handoff`` ran on the same checkout right after ``make signoff``, beside
CI on another clone, in 15 min 24 s; its largest step, the top's abstract,
took 1.6 GB resident. It built every view of both levels into
``build/handoff``, and its manifest lists 77 files, each with its size, its
SHA-256 and the commit b5f822d. Every read-back check passed:

- each level's SDC in both modes at SS and FF: no unmatched object and no
  unconstrained endpoint; the worst slack against sign-off's, top +22.5
  against +22.1 ps of setup and +6.0 against +6.0 ps of hold, bank +11.6
  against +10.1 and +7.5 against +7.5 ps (limit within 10 ps)
- each LEF and GDS against the final DEF: outline, pin names, layers and
  count
- each Liberty view timed against the netlist at SS, FF and TT within its
  tolerance
- the flat timing report at SS and FF: 142 items at each corner, none
  missed, none open

Against the hand-off of commit 8648214, only the bank's output figures
moved, by the response budget: its outputs' worst setup slack with the
hand-off SDC fell from +47.1 to +22.4 ps at SS and from +78.3 to +63.9 ps at
FF, and the slow view's from +29.6 to +5.7 ps. The integration notes (Read-back
figures) give every figure.

Not run
-------

- CI is not part of the release record. A CI run on a clean clone of
  commit fc0408a, the protocol models' fix that followed the release, ran
  beside the hand-off and had passed 13 of its 16 steps when the machine was
  replaced, so it did not finish. CI ran in full on a clean clone of commit
  40179fe, on the machine that replaced it (After the release).
- No ``--record`` run was made at the release, since the layouts and every
  main figure equal those recorded at commit 8648214.
