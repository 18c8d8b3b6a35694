CI with its steps side by side
==============================

CI on a clean clone of commit 6e20d8c passed 9 of 9 steps in 3,181 s,
against the specification's aim of 30 minutes (Whole sign-off from a clean
checkout). Every step but the test command ran after the one before it:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - disk, install and packages
     - 2 s
   * - flow, the bank through routing and its abstract, then the top
     - 607 s
   * - early checks of both placed levels
     - 328 s
   * - placement, macros, grid, routing and slack of both routed levels
     - 2,021 s, of which the top's routing check 1,654 s at ``-j 4``
   * - equivalence of both routed netlists to the RTL
     - 29 s
   * - project checks
     - 194 s
   * - test command, in the background from the start
     - 3,179 s as printed

The test command's printed time ran until CI waited for it, at the end. Its
own checks ended 507 s (bank) and 1,243 s (top) after their runs started,
by the times in its log.

The top's routing check
-----------------------

The last whole sign-off run of the top shows what the routing check does. It
writes the wiring of every net to a DEF of its own (145 MB) and then runs the
router's DRC checker across the die in ten vertical strips, twice, at two
tile sizes (17 and 21 gcells), so that markers on a tile's edge can be told
from real ones. Each of the 20 strips is a session of its own that reads the
whole top (481,433 instances) and the wiring again.

``signoff help`` gives ``-j`` only as the cores to use. Runs of the bank's
routing check alone showed how the check uses them: the strips run one after
another, each on the smaller of ``-j`` and four threads.

.. list-table::
   :header-rows: 1

   * - Routing check, alone
     - Threads a strip
     - Strip
     - Whole check
   * - bank, ``-j 12``
     - 4
     - 39 to 47 s
     - 204 s
   * - bank, ``-j 2``
     - 2
     - 69 to 70 s
     - not run to the end
   * - top, ``-j 4``
     - 4
     - 49 to 80 s
     - 1,386 s

More than four cores therefore do not shorten it. Fewer, or other checks in
the same run's pool of cores, lengthen it: in CI the top's check shared four
cores with the top's placement, macro, grid and slack checks and took
1,654 s. A top strip session held up to 10.6 GB, and the command 3.2 GB
beside it (sampled every 3 s). The top's run alone was made while other work
kept the machine's load average between 6 and 16, so its time is an upper
figure.

The new order
-------------

``.ci/run`` now starts each step as soon as its input is built, and gives
the top's routing check a sign-off run of its own (``make
ci-routing-basalt_ipf``, four cores). The flow and then that check are the
longest chain, so they run at normal priority. Every other step runs under
``nice -n 10`` on the remaining cores.

.. list-table::
   :header-rows: 1

   * - Step
     - Starts after
     - Cores
   * - flow of the bank, then of the top (``flow-bank-place`` to ``flow-top-route``)
     - the disk and package steps
     - 6
   * - test command
     - the disk and package steps
     - 4 a level
   * - ``early-bank``
     - the bank's placement
     - 4
   * - ``routing-bank``, then ``layout-bank``
     - the bank's routing and abstract
     - 4
   * - ``early-top``
     - the top's placement
     - 4
   * - ``routing-top``, at normal priority
     - the top's routing
     - 4
   * - ``equivalence``, ``checks``, then ``layout-top`` (placement, macros,
       grid and slack)
     - the top's routing
     - 4, 2, then 4

Every check that CI ran before still runs, with the same commands and
options, and each step prints its pass or fail, its start and its own length.
CI fails when any step fails, and a step whose input was not built fails as
not run.

The top's placement, macro, grid and slack checks took 885 s in a run of
their own at ``-j 4``, under the same load, and held up to 17.8 GB with the
command. They follow the equivalence and project checks in one lane (about
1,110 s together), so that their memory does not come on top of the routing
check's, the test command's and flat timing's at once.

From the figures above, CI should take about 2,000 s: the flow's 607 s and
then the top's routing check alone, about 1,390 s. The other steps fit
beside them. The two cannot be shortened from the project's side, since the
flow's thread count is part of its content stamps and the routing check's
strips run one after another. CI therefore stays a few minutes over the aim.

Times after the change
----------------------

``.ci/run`` ran on a clean clone of commit ca05af2 on this machine, with an
empty home and six flow threads, and ended after 2,291 s (38 minutes) with
15 steps passed and one failed. The failed step is ``checks``: the floorplan
check of the top missed the port-register distance on all four fetch ports
(268.6, 172.5, 206.9 and 302.8 um against 60 um), and make stopped the
project checks there, after 27 s. The starts are counted from the beginning
of the run.

.. list-table::
   :header-rows: 1

   * - Step
     - Before (6e20d8c)
     - After (ca05af2)
   * - disk, install and packages
     - 2 s
     - 7 s
   * - ``flow-bank-place``, ``flow-bank-route``, ``flow-top-place``, ``flow-top-route``
     - 607 s in all
     - 53, 81, 79 and 430 s, 643 s in all, ended at 650 s
   * - ``early-bank`` and ``early-top``
     - 328 s in all
     - 117 s (from 60 s) and 256 s (from 220 s)
   * - ``routing-bank`` and ``layout-bank``
     - about 360 s in one run
     - 209 s (from 141 s) and 385 s (from 350 s)
   * - ``routing-top``
     - 1,654 s, in one run with ``layout-top``
     - 1,641 s, from 650 s
   * - ``layout-top``
     - in one run with ``routing-top``
     - 1,118 s, from 735 s
   * - ``equivalence``
     - 29 s
     - 58 s, from 650 s
   * - ``checks``
     - 194 s
     - 27 s, from 708 s, failed as above
   * - test command
     - 3,179 s as printed, about 1,250 s of its own
     - 1,603 s, from 7 s
   * - whole CI
     - 3,181 s
     - 2,291 s

The longest chain is the flow (650 s) and then the top's routing check
(1,641 s). The check took as long beside the other steps as it did in one
run with the top's other layout checks before, so ``nice`` did not keep it
at its own pace of 1,386 s alone. CI stays about 8 minutes over the aim of
30 minutes. The project checks that did not run in this trial (pin order,
threshold flavours and flat timing) take about 200 s and fit inside the
routing check's time; the run that shows them is the next CI run.

What was and was not run
------------------------

Before the trial above, the structure of the new order was run in a scratch
copy with stand-in make targets that only wait and print. With every target
passing it passed 16 of 16 steps and exited 0. A failing early check of the
bank, layout check of either level, test command, top routing check,
equivalence or project check, one at a time, each made it exit 1 and list
that step as failed while the other steps still ran. A failing
bank placement, bank routing or top placement made every step that needs it
fail as not run.

The memory of the steps that now overlap was not measured together. Alone,
the top's routing check peaked at 13.8 GB, its other layout checks at
17.8 GB and the flow of the top at 4.4 GB, so the two top runs together may
reach about 32 GB of the machine's 48 GB, with the test command beside them
for part of that time. Whether ``nice`` keeps the routing check at its own
pace beside the other steps is shown only by a CI run.
