After the release
=================

Release 1.0 is commit b5f822d (Release 1.0). The work after it adds one
project check, the event counters' wrap, and changes neither the RTL nor the
constraints, the flow or the limits. The runs below were made on a machine
that replaced the release's; the same steps took about twice as long on it
as on the release's machine, as the CI times show.

Event counter wrap
------------------

Commits 9cd6259, cc349d5 and 40179fe add ``tests/checks/counter_wrap_tb.sv``
and the targets ``check-counters`` and ``selftest-counters`` (Project Checks,
Event counter wrap). ``check-counters`` joins ``make checks`` and ``make
ci-checks``, and ``selftest-counters`` joins ``make check-selftest``. In a
working build of commit 40179fe:

.. code-block:: text

   ok    after reset                   32 counters read as expected
   ok    preset to fffffffe            32 counters read as expected
   ok    even counters to ffffffff     32 counters read as expected
   ok    even wrap, odd to ffffffff    32 counters read as expected
   ok    two events a counter          32 counters read as expected
   ok    37 events a counter           32 counters read as expected
   counters: pass, 192 reads, every count through its wrap
   selftest ok: counters.log: MISS even wrap, odd to ffffffff bank 0 counter 0 read ffffffff, expected 00000000

The bad input is the counter unit with ``value <= (&value) ? value : value +
1'b1``, a count that stops at ``ffffffff``; 60 reads missed on it.

CI on a clean clone
-------------------

``.ci/run`` on a clean clone of commit 40179fe, with an empty home folder
and a build folder that started empty, passed 16 of 16 steps in 4,105 s
(07:52 to 09:01 UTC). The top's flow and its routing check were the longest
chain, as before:

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Time
     - Earlier machine, commit d0144d3
   * - disk, install and packages
     - 0 s
     - 6 s
     -
   * - bank flow, placement and then routing with the abstract
     - 6 s
     - 86 and 150 s
     -
   * - top flow, placement
     - 242 s
     - 233 s
     -
   * - top flow, routing
     - 475 s
     - 1,197 s
     - 625 s, the top's flow to its routed database
   * - top routing check (``-j 4``)
     - 1,672 s
     - 2,433 s
     - 1,248 s
   * - top layout checks
     - 2,224 s
     - 1,573 s
     -
   * - early checks, bank and top
     - 92 and 475 s
     - 216 and 457 s
     -
   * - bank routing and layout checks
     - 242 and 623 s
     - 381 and 696 s
     -
   * - equivalence
     - 1,672 s
     - 72 s
     -
   * - project checks, the counter wrap among them
     - 1,744 s
     - 480 s
     -
   * - test command, from the start
     - 6 s
     - 2,155 s
     -
   * - whole run
     -
     - 4,105 s
     - 1,873 s

The flow's stage reports give the figures of the signed-off layouts of
commit 8648214 (Response budget re-derived at 700 ps): the routed bank
58,010 cells as the flow counts them, +10.5 ps of setup at the slow corner
and +6.4 ps of hold at the fast one; the top -39.5 ps of setup after the
clock tree and 139,783 cells routed, with +11.4 ps of setup at the slow
corner and +5.1 ps of hold at the fast one in the flow's routed report. The routed DEFs' SHA-256 in this run are ``50ea6ff6...afde08``
(top) and ``aa28417f...e8f4bc`` (bank); the signed-off DEFs themselves were
on the machine that was replaced, so they were not compared byte for byte.
The test command printed SIGNOFF PARTIAL at both levels with design, bench,
coverage and mutants passed, and ``lock`` not applicable, since a clone
outside the project's folder has no locked limits beside it. ``signoff run
signoff/NAME.toml --only lock`` in the project's folder passed 2 of 2 items
at each level.

CI at 4,105 s is inside its limit of 180 minutes and not near the aim of 30
minutes on this machine. Nothing in CI changed but the counter wrap check,
under a second of the project checks' step.

The CI run that landed commit a100571 passed in 3,462 s on the same kind of
machine. Its step times were not kept, since CI's output is kept only for a
run that fails. ``.ci/run`` on a clean clone of commit e0d0c60, which
changed only this record and the README, passed 16 of 16 steps in 3,783 s
(15:18 to 16:21 UTC on 2026-12-23): the top's flow routing 1,085 s from
459 s, its routing check 2,239 s from 1,544 s, and the test command 2,129 s.
The aim of 30 minutes stays open. The flow and the top's routing check are
the longest chain. The flow keeps six threads, so that its layouts repeat
exactly. The routing check runs the die's 20 strips one after another on at
most four threads each, and each strip reads the whole top again (CI with
its steps side by side, The top's routing check), so more cores do not
shorten it, and no other order of the steps starts it earlier.

Self-tests
----------

``make check-selftest`` on the same clone after CI, beside the sign-off run
below, exited 0 (09:03 to 09:14 UTC): each of its 26 self-tests ran its
check on a bad input and saw the named item miss, the counter wrap's among
them, as in the table of bad inputs (Project Checks, Bad inputs). The
figures of the misses were those of earlier runs on the same layouts: the
moved output registers of port 2 at 186.7 um against 60 um, the fill beat's
budget cut by 100 ps at 464.1 ps against 430 ps, heavy parasitics at
-25,369.5 ps of setup, and the saturating counter read ``ffffffff`` where
``00000000`` was due.

Whole sign-off with the release bars
------------------------------------

``make signoff SIGNOFF_CORES=8 THREADS=6 SIGNOFF_FLAGS=--release`` on the
same clone of commit 40179fe, right after CI, so with the flow already built
from the same commit, exited 0 in 2 h 47 min 16 s (09:01 to 11:48 UTC), with
a peak of 32.7 GB machine-wide (sampled every 10 s) and 27.0 GB in one
process:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ipf_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 7431 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS basalt_ipf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both reports say ``release: true`` with no check left unrun. Each level
passed one check fewer than at the release, since ``lock`` was not
applicable in a clone outside the project's folder; the lock was compared
in the project's folder instead (CI on a clean clone, above). The bank's
whole run took 2,383 s and the top's 7,431 s, against 1,205 and 4,836 s at
the release.

The record check found every main figure equal to ``runs/signoff.csv``: bank
+10.1 ps of setup and +7.5 ps of hold, 46.1 mW, static IR drop 0.58%; top
+22.1 and +6.0 ps, 234.8 mW, 1.36%, 139,783 placed cells and 199,169 um² of
die. Every project check then passed: floorplan, pin order and threshold
flavours, four-state simulation (865 core and 145 configuration cycles),
scan shift (4 chains and 12,860 stages in the bank, 21 and 72,815 at the
top), the counter wrap (192 reads), flat timing with 142 items at each corner
and none missed or open (responses of ``u_bank0`` to ``u_bank3`` at 684.5,
665.6, 678.3 and 695.1 ps against 700 ps; slow +37.2 and +16.6 ps, fast
+204.7 and +6.4 ps), and the equivalence of each level's routed netlist to
the RTL (19 s and 33 s).

Not run
-------

- ``make handoff`` and ``make model`` were not run again: neither reads
  anything that changed since the release.
- No ``--record`` run was made, since every main figure equals the record.
