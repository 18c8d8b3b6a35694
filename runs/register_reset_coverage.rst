Register port reset at the walk end
===================================

The top's sign-off configuration excluded from coverage the arm ``if (fell
|| !request_seen) begin`` of ``ipf_register_core``, which sends the core
back to IDLE without an acknowledge when the request falls during ACCESS or
FINISH. Its reason was that the request is a ``cfg_clk`` register and stays
high for at least one 5 ns period, so the core never sees it fall in those
two cycles. That holds only while the core is open. A request raised during
a core reset or its tag walk waits in IDLE until the walk ends, and ACCESS
then starts at a phase that has nothing to do with ``cfg_clk``. A register
port reset, which the specification allows alone (Interface, Resets), can
clear the request in the two core cycles after ACCESS starts, and the core
then takes the arm.

Fix
---

The core reset run (``+test=core_reset``) now holds a register access
through a core reset of 8 cycles and cuts it with a register port reset that
is low at one ``cfg_clk`` edge. The reset is sampled at eight offsets, -6.5
to +0.5 core cycles from the walk end, each once with a STATUS read and once
with a CONTROL write, 16 trials in all. The bench stretches one ``cfg_clk``
low phase to place the sampling edge. Each trial checks at the pins that the
cut access is not acknowledged, that a CONTROL write that follows reads
back, that STATUS reads 0x800 and that a fetch to each bank is answered. The
register core's exclusion is removed. That of the invalidate control stays.

The first version of the case lowered ``cfg_req`` at the edge that samples
the reset. Verilator took that change at the same edge, the team's simulator
at the next one, so in the sign-off bench the request fell a ``cfg_clk``
period earlier and missed the arm at every offset. The case now lowers
``cfg_req`` one edge later, when the reset clears the request in both. With
the core's state printed in a scratch copy of the bench, both simulators
take the arm at -4.5 (request seen low in ACCESS) and -3.5 (seen low in
FINISH), for the read and for the write. Offsets up to -5.5 cut the request
before the access starts, and offsets from -2.5 after the core has raised its
acknowledge, which the register port reset keeps from the pins.

Results
-------

Top level, ``signoff run signoff/basalt_ipf.toml --only design,bench,coverage
-j 4`` at commit 0f07125, in 335 s, from its log and report::

  PASS  design       14 of 14 items passed, 7 s
  PASS  bench        16 of 16 items passed, 327 s
  PASS  coverage     4 of 4 items passed, 333 s
  lines pass 100 % (at least 90), 985 of 985 covered
  branches pass 100 % (at least 90), 388 of 388 covered

Bank level, ``signoff run signoff/ipf_bank.toml --only design,bench -j 4`` at
the same commit, in 152 s: design 14 of 14 and bench 15 of 15 items passed.

.. list-table::
   :header-rows: 1

   * - Top level, testbench and exclusions
     - Lines
     - Branches
   * - commit 71e0ebd, both exclusions
     - 980 of 980 (100%)
     - 386 of 386 (100%)
   * - testbench of commit 71e0ebd, the register core's exclusion removed
     - 983 of 985 (99.8%), lines 101 and 102 of ``ipf_register_core``
       missed
     - 387 of 388 (99.7%), the arm of line 101 missed
   * - working copy with the first version of the case, ``cfg_req``
       lowered at the sampling edge
     - 983 of 985 (99.8%)
     - 387 of 388 (99.7%)
   * - commit 0f07125
     - 985 of 985 (100%)
     - 388 of 388 (100%)

The first row is the same command at commit 71e0ebd, the second its
``--only design,coverage`` in a copy of that commit with the exclusion
removed, and the third the same command on the working copy that held the
first version of the case.

The core reset run grew from 3,773 to 8,100 core cycles, and from 0.6 s to
1.4 s of simulation. The twelve runs take 22.8 s of simulation in the top's
bench check, inside the limit of 40 s.

A bad register core
-------------------

In a scratch copy with the arm changed to stay in FINISH, the core reset run
of the new testbench failed in the team's simulator with eight errors, the
first on the write that follows the first cut in the window::

  BENCH ERROR at 5981.692 ns, cycle 7029: no acknowledge for the register write of 400
  BENCH FAIL: 8 errors

The testbench of commit 71e0ebd passed all twelve runs on that copy in the
same simulator. A register core that acknowledges the cut access instead
(the arm raising ``core_ack`` and going to ACKNOWLEDGE) passed the new case
as well. The cfg side passes no acknowledge to a request that it has
lowered, and holds the next request until it sees the acknowledge low, so
that fault cannot be seen at the pins.

Not run
-------

The mutant and gate-level checks were not run at either level after the
change, and neither was the bank's coverage check. Both of the former repeat
the core reset run, which is now about twice as long. No other figure of the
README was measured again.
