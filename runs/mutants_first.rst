First mutant runs
=================

The first landing whose testbench passes brings mutants into CI. Both levels
were run with the sign-off command (``--only mutants``, four cores each),
the top at commit c78f9b6 and the bank at commit
adfb49a.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Time
   * - basalt_ipf
     - 19 of 30 (63%, bar 85%)
     - 12 of 20 (60%, bar 70%)
     - 30 min
   * - ipf_bank
     - 22 or 23 of 30 (73 to 77%, bar 85%)
     - passed
     - 10 min

Survivors at the top include the fill buffer's line compare, the replay
round-robin prefix, the tag walk's idle term, the prefetch filter compare,
the invalidate release, a high counter bit, a hint SRAM write enable, the
pseudo-LRU update, a staging slot write, the stream file's reset value,
restart and target-queue terms, and the hint walker's SRAM enable. At the
bank they are the way reservation of the fill buffer, the prefetch filter
compare, the round-robin prefix and a clock gate's reset term.

Both scores were listed in signoff/pending. Each survivor needs a directed
test that makes its change visible at the ports. The design is not changed
to remove any of them. The directed cases of the second mutant runs
(``mutants_second.rst``) brought both levels over the bars, and the rows were
removed.
