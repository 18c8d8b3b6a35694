Launches and fetches in the order taken
=======================================

A launch taken one cycle after a demand fetch of its wave was lost. A taken
fetch reaches the stream file through three registers (the port input
stage, the arrival register and the lane register) and acts at the third
edge after it is taken, while a launch acts at the first. A launch taken
with the fetch or one cycle after it therefore acted first, and the fetch
then found a launched stream whose hint was not yet read. It restarted the
stream after the fetched line, and the hint was ignored. No line was wrong
or lost, but the new program's run and taken targets were not prefetched.

Fix
---

Each stream now registers its own launch decode at two edges (commits
f1cb42e and 5d2ba19). A fetch that acts within two edges after a launch of
its wave was taken before that launch or with it. It records the wave's
last fetch, which a retry issues again, and leaves the stream alone. A
launch and a fetch taken in one cycle give the launch's outcome, which the
interface leaves free. The first form compared two registered launch waves
in all 64 streams, which spread 12 wires with a fanout of 64 over the
stream file. The second keeps the 128 flops beside the logic that reads
them.

The prefetch run (``+test=prefetch``) gained a case with both inputs
(commit 2541781). A wave is launched 0 to 3 cycles after a demand of a cold
line, and 0 to 3 cycles after a demand of the oldest line of a full window
whose run is chained. The case checks that the launch was taken at the
intended offset, that the launch's lines are prefetched when it is taken
after the demand, and that a launch and a demand taken in one cycle give
exactly one of the two outcomes. The prefetch run alone:

.. list-table::
   :header-rows: 1

   * - Stream file
     - ``+test=prefetch``
   * - commit 71e0ebd
     - BENCH FAIL, 7 errors: offset 1 after the cold line, offsets 0 and 1
       after the full window
   * - commits f1cb42e and 5d2ba19
     - BENCH PASS

A scratch copy of the bench that printed ``prefetch_valid`` (not committed,
since the netlist runs of the sign-off bench have no such net) saw the first
prefetch of each of the 12 launches of the new case 7 cycles after the edge
at which the launch was taken, as the specification gives.

Layout of the top
-----------------

The top was laid out again at six threads; the bank's layout is unchanged,
its routed DEF equal to that of commit 8648214. At the former placement
density of 0.62 global routing stopped (GRT-0232), with 5% of the die over
capacity and up to 155% near (270.2, 289.6) um, where the layout with the
bank laid out against 700 ps had stopped too (Response budget re-derived at
700 ps). The placed cells filled the strip's middle 200 um at 55 to 65% of
each 40 x 25 um bin and left the rest of the strip nearly empty. Judged at
placement by the middle-cut report:

.. list-table::
   :header-rows: 1

   * - Top
     - Middle cut
     - Overflow markers
     - Setup placed
     - Result
   * - commit 71e0ebd, rebuilt, density 0.62
     - 86.8%
     - 4,081
     - +27.0 ps
     - (the signed-off layout; not routed again)
   * - first form of the fix, density 0.62
     - 96.2%
     - 5,775
     - +53.4 ps
     - global routing stopped
   * - second form, density 0.50
     - 90.7%
     - 3,508
     - +37.1 ps
     - routed clean, -13.1 ps of setup
   * - second form, density 0.56 (commit 489bca2)
     - 87.9%
     - 3,325
     - +55.2 ps
     - routed, +7.6 ps of setup, 2 markers

The two markers were end-of-line spacing on M2 at (305.95, 270.68) um,
between an OAI31xp67 and a scan flop under a supply wire, after the
router's six rounds. The top's route hook now mends such markers after the
repair on extracted wires and stops the flow if one remains (commit
40e8815). It mended these two in 7 s, on 6 nets, and the flow's routed
report stayed at +7.6 ps of setup at the slow corner and +9.6 ps of hold at
the fast one, with 147,230 cells.

Sign-off with the release bars
------------------------------

The top's record was renewed first in a run of its own (commit d1b393f):
``signoff run signoff/basalt_ipf.toml --only size,placement,routing,power,
slack,exceptions,constrained --record`` (49 min), then ``--only power
--record`` once the bank's own whole run existed, because the first power
run counted the banks by their Liberty alone (50.3 mW against 234.9).

Then ``make signoff SIGNOFF_CORES=8 THREADS=6 SIGNOFF_FLAGS=--release`` ran
on a clean clone of commit d1b393f, with an empty home folder and an empty
build folder, from 07:18 to 09:08 UTC on 2026-12-24 (1 h 50 min, 30.5 GB of
used memory at most, sampled every 10 s). Both routed DEFs equal those of
the working build (top ``2e0d2309...``, bank ``aa28417f...``, the bank's
that of release 1.0). ``make handoff`` on the same clone then built and read
back 77 files (24 min 29 s).

.. code-block:: text

   SIGNOFF PASS ipf_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  routing      6 of 6 items passed, 3904 s
   PASS  mutants      2 of 2 items passed, 4271 s
   PASS  drc          3 of 3 items passed, 4570 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS basalt_ipf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Every project check passed: floorplan, pins, threshold flavours, four-state,
scan (72,943 stages at the top), counter wrap, flat timing and equivalence.
The lock check is not applicable in a clone and passed 2 of 2 items at each
level in the project's folder.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (top of commit 8648214)
     - Commit d1b393f
   * - top setup and hold, sign-off
     - +22.1 and +6.0 ps
     - +32.2 and +10.1 ps
   * - flat timing, slow and fast
     - +37.2 / +16.6 and +204.7 / +6.4 ps
     - +33.2 / +22.0 and +183.7 / +7.6 ps
   * - responses of ``u_bank0`` to ``u_bank3``, slow, budget 700 ps
     - 684.5, 665.6, 678.3, 695.1 ps
     - 610.3, 642.2, 638.9, 646.0 ps
   * - port-register skew of ``clk``
     - 21.7 ps
     - 17.6 ps
   * - power with four banks, IR drop at the top
     - 234.8 mW, 1.36%
     - 234.9 mW, 1.36%
   * - top cells, synthesized and routed
     - 88,061 and 139,783
     - 87,810 and 147,230
   * - top mutants, all and control
     - 27 of 30 and 17 of 20
     - 27 of 30 and 16 of 20
   * - top coverage, lines and branches
     - 980 of 980 and 386 of 386 (two exclusions)
     - 990 of 990 and 390 of 390 (one exclusion)

The new control survivor (90) inverts the reset of wave 59's launch record,
which clears it in every cycle. The case above launched waves 40 to 47
only. Commit 47ee141, after this run, also launches every wave a cycle after
a demand of a cold line, eight at a time with a run each. A scratch copy of
the stream file with that change fails the prefetch run on wave 59's run,
the RTL passes it, and the sign-off bench passes at both levels. The run
grew to 43,180 cycles, so the bench's watchdog moved from 40,000 to 50,000
cycles. The whole sign-off, its mutant runs among them, was not run again on
that commit.

``.ci/run`` on another clean clone of commit d1b393f, with an empty home
folder, passed 16 of 16 steps in 2,080 s (09:34 to 10:09 UTC): the top's
flow routing 380 s, the top's routing check 1,420 s, the test command 1,791
s. It ran beside the hand-off, after the sign-off had ended.

Not run or left alone: the protocol models (``make model``, which needs
rumur, not installed on this machine; the change touches no protocol), the
density of 0.62 with the second form of the fix, and the layout at 0.50,
which met its routing but missed setup by 13.1 ps.
