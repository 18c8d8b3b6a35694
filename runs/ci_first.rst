First CI runs on a clean checkout
=================================

``.ci/run`` was run twice on a fresh clone, with the test command in the
background beside the flow, six flow threads and four cores for each level's
mutant run.

The first run (commit fac5f12) built both levels through routing in 994 s
and then rebuilt the top from its floorplan during the early step, which
left the layout and equivalence steps without a routed top. The cause was
the thread count in the flow's content stamps: the flow step ran with six
threads and the early step with the include's default of four, so the
top's floorplan stamp changed between the two steps. Every step now takes
one thread count from the Makefile (commit be9f5e3).

The second run (commit be9f5e3) took these times:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - flow, both levels through detailed routing and the bank's abstract
     - pass
     - 1,004 s
   * - early checks of both placed levels
     - pass (SIGNOFF PARTIAL, nothing failed)
     - 407 s
   * - placement, macros, grid, routing and slack of both routed levels
     - pass (SIGNOFF PARTIAL, nothing failed)
     - 2,428 s
   * - equivalence of both routed netlists to the RTL
     - pass
     - 43 s
   * - floorplan, pin-order and threshold checks
     - pass
     - 32 s
   * - test command: lock, design, testbench and mutants of both levels
     - OPEN on mutants at both levels
     - 3,914 s from its start, beside the other steps

The whole run ended with 8 steps passed and none failed, in about 65
minutes.

Top, from the sign-off command on the routed top: placement, grid, macros,
slack and routing pass, setup slack +15.3 ps and hold slack +7.3 ps, wire
length 2,165,000 um. The routing check alone took 2,031 s.

Bank, from the sign-off command on the routed bank: placement, grid,
routing, macros and slack all pass, setup slack +10.2 ps and hold slack
+6.2 ps over both modes and corners, wire length 482,470 um. Paths through
the SRAMs are estimates, because their timing views are typical only.

The lock check reads the locked limits beside the checkout, which a clone
in another folder does not have, so it was not applicable in these runs.
The mutant scores of these runs predate the testbench's later cases.
