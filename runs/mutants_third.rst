Third mutant runs
=================

The second mutant runs left ten survivors, four in the bank and six at the
top. Each was read from the mutant list of the last whole sign-off runs and
worked through against the Interface document. One of them can be told from
the design at the block's ports, and a directed case now kills it. For the
other nine no input that the interface allows shows a difference, and no
test is claimed for them. The RTL did not change, so the draw is the same as
in the second runs and the scores compare directly.

Survivor killed
---------------

Bank survivor 29 takes the reset away from ``request_slot`` and
``request_prefetch``, the first stage of the bank's input register. After a
reset of two cycles or more both registers are loaded with the idle slot
before the reset ends. After a core reset of one cycle they still hold the
grant made in the cycle in which the reset was first sampled, and a replay
granted then is taken once more in the first cycle after the reset. Its
replay scan has just been cleared, so the replay counts as the last waiter
of its entry and frees it a second time. The free count then reads 65, and
the bank lets a prefetch take the 57th entry, one of the eight that the
interface keeps for demands.

``+test=set_pressure`` now ends with that case. Bank 0 replays one entry to
32 waves on all four ports, a one-cycle core reset cuts the replays four
cycles after the first response, and after the tag walk prefetches with
their fills held offer 59 new lines to every bank. Every bank must take
exactly 56 of them. In the sign-off run the mutant is stopped first by the
top's own assertion on the return path. A build of the testbench with the
sign-off command's mutated bank and assertions left out ran the same case
to the testbench's own check::

  BENCH ERROR at 19628.315 ns, cycle 23065: replays cut by a reset of one cycle: bank 0 took 57 prefetches with its fills held, expected 56

Survivors without a test
------------------------

.. list-table::
   :header-rows: 1

   * - Level, number
     - Change
     - Why no input tells it
   * - ipf_bank 28
     - the line gate of entry 60 does not open during reset
     - the registers behind that gate (line, way and prefetch flag) have no
       reset, they are loaded at every miss while the entry is free, and
       every read of them is qualified by the entry's live bit, which is
       reset and set only together with a load
   * - ipf_bank 92 (control)
     - ``blocked`` without ``state != IDLE``
     - it differs only in the one cycle in which the bank's registered
       ``inval_req`` is low and the walk is still done. A prefetch would
       have to leave the top while ``inval_req`` is high to reach the queue
       then, and the top sends none while the invalidate is active
   * - ipf_bank 101 (control)
     - entry field of staging slot 1 written at every accepted fill
     - the top grants a staged fill in the cycle in which it is offered, as
       the interface requires, so the field is read two cycles after the
       acceptance, when the fill write enters the lookup. The next
       acceptance comes in that cycle at the earliest and writes the field
       at its end
   * - basalt_ipf 20
     - reset value of ``release_wait`` inverted
     - ``release_wait`` is read only while ``active`` is set and
       ``inval_req`` is low, and ``inval_req`` falls only together with
       setting it
   * - basalt_ipf 23
     - bit 26 of counter 2 of bank 3 stuck at 0
     - the bit is first set by the 2^26th merge in bank 3, and a bank merges
       at most once a cycle, while the longest run is under 30,000 cycles
   * - basalt_ipf 29
     - wave 61 issues in the first cycle in which prefetch is switched off or
       an invalidate holds it
     - the interface leaves free whether prefetches issued before a CONTROL
       write takes effect still go, and a prefetch formed as an invalidate
       starts is counted in its window without being sent, so every outcome
       of that cycle is allowed
   * - basalt_ipf 95 (control)
     - entry field of a staging slot in bank 0 written in every cycle but
       that of its own acceptance
     - the field is written one cycle late with the entry of beat 1, which
       equals that of beat 0 in every fill that the interface allows
   * - basalt_ipf 98 (control)
     - wave 31 takes a hint in the cycle of a restart
     - the restart wins for every stream field, and the only other write,
       the place of the free target slot, is written again when a hint
       takes that slot
   * - basalt_ipf 100 (control)
     - the hint SRAMs read in every cycle
     - each read result is used in the cycle after its read, and the extra
       reads change the read data only in cycles that nothing samples

Testbench gaps
--------------

The other cases added with this run close the gaps that the last records
listed. All of them pass on the RTL.

.. list-table::
   :header-rows: 1

   * - Gap
     - Case
     - Result
   * - fetches that break the one-fetch rule
     - ``+test=merge``: a second fetch of a waiting wave to its own missing
       line, to a cached line and to another missing line, and a fetch of a
       wave whose fetch is held behind a full set
     - 1, 2, 2 and 1 responses, each with one of the wave's two lines; the
       replaced held fetch is neither answered nor sent to L2
   * - invalidate all inside the random runs
     - the register thread of ``+test=random`` starts invalidate all at
       random and polls STATUS until it ends, beside the resets of seed 2
     - 5 invalidates with seed 1 and 3 with seed 2
   * - entry and way pairs held in a full set
     - ``+test=set_pressure``: three rounds after a reset in which
       prefetches take entries 0 to 55, demands take 56 to 63 one set each,
       and demands then take the freed entries 0 to 4 into the same sets
     - the sets hold entries 62, 63, 0 and 1 in ways 0 to 3 and 61, 2, 3
       and 4, then 61, 62, 63 and 0, then 63, 0, 1 and 2, each entry checked
       against its L2 request's fill ID, and every fifth line is held; with
       the earlier rounds all 256 pairs are held in a full set
   * - event counters' wrap
     - none
     - not tested: a counter wraps after 2^32 events at one a cycle, about
       3.7 s of operation, and the counters can be neither written nor
       preset from any port

Results
-------

.. list-table::
   :header-rows: 1

   * - Level and draw
     - Before
     - After
     - Bar
   * - ipf_bank, all modules
     - 28 of 30 (93%)
     - 29 of 30 (97%)
     - 85%
   * - ipf_bank, control logic
     - 18 of 20 (90%)
     - 18 of 20 (90%)
     - 70%
   * - basalt_ipf, all modules
     - 27 of 30 (90%)
     - 27 of 30 (90%)
     - 85%
   * - basalt_ipf, control logic
     - 17 of 20 (85%)
     - 17 of 20 (85%)
     - 70%

The scores before are those of the whole sign-off runs that ``make
signoff`` made on a clean checkout of commit 230341e (Whole sign-off from a
clean checkout), with the testbench of commit 57a6a95. The scores after come
from ``signoff run signoff/<level>.toml --only
lock,design,bench,coverage,mutants -j 3`` with the testbench of commit
1eac932, one level at a time.

The bank's mutant check took 872 s and the top's 1,725 s. The
twelve runs of the testbench now take 134,421 core cycles together, against
127,122 before, and 21.3 s of simulation in the top's bench check, inside the
command's limit of 40 s. Coverage stays at 100% of lines and branches at both
levels. Lines from the reports after the cases::

  PASS  mutants      2 of 2 items passed, 872 s
  all 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
  control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

  PASS  mutants      2 of 2 items passed, 1725 s
  all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
  control 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The four runs that hold the new cases (``+test=merge``,
``+test=set_pressure`` and both random runs) were also run in the
four-state simulator, and all four pass.

The top's score does not move, because all six of its survivors are among
the nine that no input tells apart. The workload's figures did not change:
``hit_gbps`` 300.8 and ``hit_latency_cycles`` 7 before and after.
