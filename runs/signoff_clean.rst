Whole sign-off from a clean checkout
====================================

``make signoff`` was run on a fresh clone of commit 230341e, with an empty
home folder, six flow threads and eight sign-off cores
(``make signoff SIGNOFF_CORES=8 THREADS=6``). The target rebuilt both
levels from committed files through detailed routing and GDS, the bank first
with its abstract, ran every check of the sign-off command on the bank and
then on the top, and then ran the project's own checks and the equivalence
of both routed netlists to the RTL. The whole target ended with exit 0 after
1 h 45 min, with a peak of 26.9 GB resident.

The flow's inputs at 230341e are those of commit 979f2a0, on which the
earlier whole runs were made (First whole sign-off of both levels). The
rebuilt routed DEFs of both levels are byte for byte equal to the ones of
those runs. The GDS files differ only in the time stamps of their library
and structure records: same size, and 1,338 bytes differ in the bank's and
1,728 in the top's.

Verdicts
--------

.. code-block:: text

   signoff 1.6d: ipf_bank (block, asap7)
   PASS  slack        36 of 36 items passed, 193 s
   PASS  lvs          7 of 7 items passed, 194 s
   PASS  drc          3 of 3 items passed, 879 s
   PASS  gatesim      24 of 24 items passed, 888 s
   PASS  ir           2 of 2 items passed, 985 s
   PASS  mutants      2 of 2 items passed, 1066 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ipf_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

   signoff 1.6d: basalt_ipf (block, asap7)
   PASS  slack        36 of 36 items passed, 928 s
   PASS  ir           2 of 2 items passed, 1920 s
   PASS  clocks       16 of 16 items passed, 2782 s
   PASS  lvs          7 of 7 items passed, 2909 s
   PASS  mutants      2 of 2 items passed, 3290 s
   PASS  routing      6 of 6 items passed, 3573 s
   PASS  drc          3 of 3 items passed, 4360 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS basalt_ipf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The excerpt keeps the slowest checks and the verdicts; every other check of
both runs passed as well. The record check compared each run's main figures
with ``signoff.csv`` and found all within its 2% (17 figures at the bank, 18
at the top), so the figures there, and the README's, stand for this run too:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ipf_bank``
     - ``basalt_ipf``
   * - setup and hold slack, worst mode and corner
     - +10.9 and +6.9 ps
     - +30.8 and +6.4 ps
   * - power on the workload, typical corner
     - 45.7 mW
     - 229.6 mW, four banks included
   * - wire length
     - 484,380 um
     - 2,149,700 um
   * - synthesized cells
     - 44,975
     - 88,054
   * - hit bandwidth and latency
     - 300.8 GB/s and 7 cycles
     - 300.8 GB/s and 7 cycles

The lock check was not applicable in the clone: it compares the project with
the locked limits beside the checkout, which a clone in another folder does
not have. In the project's own folder the lock check passed in the earlier
whole runs, and CI's early step passed it in the CI run on 230341e.

Project checks
--------------

The same target then ran ``make checks``, the four-state and scan shift
simulations and the equivalence of both routed netlists. Every one passed:

- floorplan, pin order and threshold checks of both placed levels, among
  them the outline of 627.3 x 317.5 um (1.98:1), channels of 9.94 to
  10.37 um and 2,576 of 2,576 north-edge pins in the written order
- scan shift: 4 chains and 12,860 stages at the bank, 21 chains and 72,815
  stages at the top
- four-state simulation: no control output unknown after reset (865 core and
  145 register-port cycles)
- flat timing, 142 items at each corner, none missed: slow setup +35.3 ps and
  hold +13.0 ps, fast setup +191.6 ps and hold +6.6 ps
- equivalence of each level's routed netlist to the RTL: the equivalence
  check found both equivalent, in 10 s at the bank and 18 s at the top

CI after a full disk
--------------------

The CI run on commit 230341e stopped after 671 s: the disk had filled, and
the flow could not write the top's routed database. Earlier build folders
outside the project had taken the space. They were removed, and CI now
judges the free space of the build's file system before anything else
(``scripts/check_disk.sh``, at least 40 GB, commit 6e20d8c). A CI run on a
clean clone of 6e20d8c then passed 9 of 9 steps in 3,181 s: flow 607 s,
early checks 328 s, layout checks 2,021 s (the top's routing check alone
1,654 s), equivalence 29 s, project checks 194 s, and the test command beside
them. Its build folder ended at 11 GB, and the clean ``make signoff`` above at
18 GB, of which 8.8 GB were the top's sign-off and 2.0 GB the bank's.

The specification aims CI at 30 minutes. This run took 53, and the top's
routing check, which CI must run, takes 28 minutes alone after the
10-minute flow.
