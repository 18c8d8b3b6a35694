First coverage runs
===================

The coverage check of both levels was run with the sign-off command
(``--only coverage``) over all twelve runs of the testbench.

The first run, on the testbench of commit a3885bb, could not build the
bench. With line coverage the simulator split the power-up process into
several functions and left the synchronisation variable of its fork and
join in only one of them::

  error run: make exited with 2: Vbench_basalt_ipf_tb__8.cpp:5592:100:
  error: '__Vfork_23__sync' was not declared in this scope

Power-up now releases the register port reset from a process of its own,
started without a join (commit db532b7), and the bench builds.

.. list-table::
   :header-rows: 1

   * - Level, commit
     - Lines
     - Branches
   * - ipf_bank, db532b7
     - 435 of 435 (100%)
     - 195 of 195 (100%)
   * - basalt_ipf, db532b7
     - 984 of 986 (99.8%)
     - 388 of 390 (99.5%)
   * - ipf_bank, b8a330c
     - 435 of 435 (100%)
     - 195 of 195 (100%)
   * - basalt_ipf, b8a330c, with the two exclusions
     - 980 of 980 (100%)
     - 386 of 386 (100%)

The bar is 90% at both levels. The top's run counts the banks' modules too,
since its bench builds them from RTL.

Two arms of the top were never reached, and no input can reach them, so
each has an exclusion in the top's sign-off configuration:

.. list-table::
   :header-rows: 1

   * - Module, line
     - Reason
   * - ``ipf_invalidate``, ``end else if (release_wait) begin``
     - ``inval_req`` is dropped only together with setting
       ``release_wait``, so while the control is active with ``inval_req``
       low the arm after this test is never taken
   * - ``ipf_register_core``, ``if (fell || !request_seen) begin``
     - the request is a ``cfg_clk`` register and stays high for at least one
       5 ns period, about six core cycles, so the core never sees it fall in
       the two cycles of ACCESS and FINISH

Each exclusion takes both arms of its line, so the run after them counts 6
lines and 4 branches fewer than the one before. The bank needed no
exclusion.
