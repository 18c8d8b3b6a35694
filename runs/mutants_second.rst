Second mutant runs
==================

The mutant check of both levels was run with the sign-off command
(``--only mutants``, four cores) before and after the testbench's directed
cases for the survivors. The RTL did not change between the runs, so the
draw is the same and the scores compare directly. The runs before used the
testbench of commit ea02436. The runs after used that of commit 57a6a95 for
the bank and that of commit b8a330c for the top, which differs from it only
in the way reservation rounds.

.. list-table::
   :header-rows: 1

   * - Level and draw
     - Before
     - After
     - Bar
   * - ipf_bank, all modules
     - 24 of 30 (80%)
     - 28 of 30 (93%)
     - 85%
   * - ipf_bank, control logic
     - 16 of 20 (80%)
     - 18 of 20 (90%)
     - 70%
   * - basalt_ipf, all modules
     - 25 of 30 (83%)
     - 27 of 30 (90%)
     - 85%
   * - basalt_ipf, control logic
     - 16 of 20 (80%)
     - 17 of 20 (85%)
     - 70%

The bank's runs took 521 s before and 389 s after, the top's 1,580 s with
three cores before and 1,072 s after. All twelve runs of the testbench take
20.3 s of simulation together (the bank's bench check at commit 57a6a95, on a
loaded machine).

Directed cases
--------------

Way reservation (bank survivors 2, 18 and 20). Three mutants hid one entry's
way from the reservation of its set, for entries 6 and 34 with way 1 and for
entry 0 with bit 0 of its way stuck at 1. No run held a set full with such an
entry in it while another entry was free. ``+test=set_pressure`` now resets
the core, so that every tree points at way 0, and fills sets four entries at
a time with prefetches. Fillers ahead of the groups move the entries through
the ways over four rounds. Prefetches hold at most 55 entries, so in each
round demands take entries 55 to 63 in three more sets, which are probed once
a third of the prefetch entries has been filled and freed. A fifth prefetch
into each full set must be dropped, and every filled line must hit
afterwards. Entry 0 is allocated first after a reset, so three more rounds
free it after the first members of its set and let it take the set's later
ways, with the tree first turned to another way by a fill of entry 1. The
stuck bit of entry 0 is self-consistent as long as entry 0 takes the first
free way, which is why the turned tree is needed. Of the 256 pairs of entry
and way, 248 are held in a full set in some round.

Replay order (bank survivor 11, top survivor 10). Both mutants move bits of
the replay scan's round-robin mask. Four rounds in bank 3 allocate a first
entry with 36 waiters and 24 entries with one waiter each, behind 0 to 39
prefetch entries. The first entry replays while every other fill is written,
the second fill's entry follows it, and the rest must come in round-robin
order from there. The waves of the first entry must come in ascending order
on each port.

Tag walk start (top survivor 14). Bank 2 could start its walk with an
operation still in edges 1 to 4. ``+test=invalidate`` now keeps every bank
busy with demand hits in every cycle while prefetch is switched on, so that
each prefetch queue fills with misses. At the command one queued prefetch
starts in each bank and allocates. A walk that starts under it ignores the
fill, the entry is left waiting, and the idle invalidate that follows never
ends.

Pseudo-LRU (top survivor 93, bank survivor 95). ``+test=fill_burst`` fills
every set of bank 0 with four lines one after another, which must all stay
cached, and after a hit on the third line a fifth must replace the second.
The odd sets choose that victim while the even sets hit their fourth line,
because the bank mutant writes the tree of set 57 from the touches of the
other sets, and sets that all run the same sequence hide it.

Prefetch filter depth (bank survivor 106). After a reset a line L is queued
first, 63 other lines follow and the last four of them replace L in the
cache. A new prefetch of L must still be dropped by the filter, which then
holds exactly the last 64 lines.

Survivors left
--------------

.. list-table::
   :header-rows: 1

   * - Level, number
     - Change
     - Why it survives
   * - ipf_bank 28
     - the line gate of entry 60 does not open during reset
     - the entry's line, way and prefetch flag have no reset and are written
       at every allocation, and every use of them is qualified by the
       entry's live bit, which is reset
   * - ipf_bank 29
     - ``request_slot`` and ``request_prefetch`` not reset
     - they can stay high for the first reset cycle only, and everything that
       cycle can reach is held in reset or rewritten by the tag walk after it
   * - ipf_bank 92 (control)
     - ``blocked`` without ``state != IDLE``
     - differs only in the one cycle after the bank's registered
       ``inval_req`` has fallen, in which the top still holds its prefetches
       because STATUS bit 0 is high
   * - ipf_bank 101 (control)
     - entry field of staging slot 1 written at every accepted fill
     - fills are accepted at least two cycles apart and a staged fill is
       granted in the cycle after its acceptance, so slot 1 is read before
       the next acceptance overwrites it
   * - basalt_ipf 20
     - reset value of ``release_wait`` inverted
     - ``release_wait`` is read only while ``active`` is set and
       ``inval_req`` is low, and ``inval_req`` falls only together with
       setting it
   * - basalt_ipf 23
     - bit 26 of a counter stuck at 0
     - visible after 2^26 events, far beyond a run
   * - basalt_ipf 29
     - wave 61 issues in the first cycle in which prefetch is switched off
       or an invalidate holds it
     - the interface leaves free whether prefetches issued before a CONTROL
       write takes effect still go, and a prefetch formed as an invalidate
       starts is never sent, so the ports cannot tell the cycle apart
   * - basalt_ipf 95 (control)
     - entry field of a staging slot in bank 0 written at every cycle but its
       own acceptance
     - the field is written one cycle late with the entry of beat 1, which
       equals that of beat 0 for every fill that the interface allows
   * - basalt_ipf 98 (control)
     - wave 31 takes a hint in the cycle of a restart
     - the restart wins for every stream field, and the only other write,
       the place of the free target slot, is rewritten before that slot is
       used
   * - basalt_ipf 100 (control)
     - the hint SRAMs read in every cycle
     - every read result is used in the cycle after its read, so the extra
       reads change only values that nothing samples

Lines from the reports after the cases::

  PASS  mutants      2 of 2 items passed, 389 s
  all pass 93.333 % (at least 85), 28 of 30 caught
  control pass 90 % (at least 70), 18 of 20 caught

  PASS  mutants      2 of 2 items passed, 1072 s
  all pass 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
  control pass 85 % (at least 70), 17 of 20 caught

Not covered by the new cases: the way reservation rounds never hold entry 0
in way 2, entry 1 in way 3, entry 61 in way 0, entry 62 in ways 0 and 1 or
entry 63 in ways 0 to 2 in a full set. The replay order is checked in bank 3
only and the victim order in bank 0 only. Survivor 101 of the bank would show if the top granted
a staged fill late, which the interface forbids, and survivor 95 of the top
if a fill's two beats named two entries, which the interface also forbids.
