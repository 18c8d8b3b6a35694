Runs
====

One row per run that reached a stage worth recording. Slack is in ps, setup
at the slow corner and hold as the worse of the two corners; the flow's own
reports give the placed and routed figures, the sign-off command the rows
that say so. Figures on paths through the SRAMs rest on their typical-only
timing views and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level, commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells, area
   * - trial synthesis, 48 entries
     - bank, 7a586b4
     - synthesis
     -
     -
     -
     -
     -
     - 36,073
   * - trial synthesis, 64 entries
     - bank, 7a586b4
     - synthesis
     -
     -
     -
     -
     -
     - 45,310
   * - trial synthesis
     - top, 3b995cf
     - synthesis
     -
     -
     -
     -
     -
     - 87,762
   * - first bank route (`bank_slot_paths.rst`)
     - bank, 7a586b4
     - detailed route
     - -31.3
     - -684
     - +10.2
     - 6 edges one track over the derated capacity
     - 0
     - 60,053, 68.4% routed
   * - bank after the slot-path fix
     - bank, c37c1e6 and 22278bd
     - detailed route
     - +8.7
     - 0
     - +5.9
     - none reported
     - 0
     - 57,408, 67.6% routed
   * - top at a 125 um strip (`top_strip_height.rst`)
     - top, before 30bc756
     - global route
     -
     -
     -
     - free tracks at the middle cut filled
     -
     -
   * - CI at commit be9f5e3, bank
     - bank, be9f5e3
     - detailed route, sign-off layout and slack checks
     - +8.7 (sign-off +10.2)
     - 0
     - +5.9 (sign-off +6.2)
     - none
     - 0
     - 57,408, 9,124 um2 of cells, 67.6%
   * - CI at commit be9f5e3, top
     - top, be9f5e3
     - detailed route, sign-off layout and slack checks
     - +18.0 (sign-off +15.3)
     - 0
     - +7.4 (sign-off +7.3)
     - none
     - 0
     - 134,588 and four banks, 19,136 um2 of cells, 58.2%
   * - mutants and coverage (`mutants_second.rst`, `coverage_first.rst`)
     - bank 57a6a95, top b8a330c
     - RTL only: mutants 28 of 30 at the bank and 27 of 30 at the top, lines
       and branches 100% at both levels
     -
     -
     -
     -
     -
     -
   * - whole sign-off, bank (`signoff_full.rst`)
     - bank, layouts of 979f2a0
     - SIGNOFF PASS, 27 checks
     - +10.9
     - 0
     - +6.9
     - none
     - 0
     - 57,141, 9,000 um2 of cells, 67.5%
   * - whole sign-off, top (`signoff_full.rst`)
     - top, layouts of 979f2a0
     - SIGNOFF PASS, 29 checks
     - +30.8
     - 0
     - +6.4
     - none
     - 0
     - 136,735 and four banks (267,403 in all), 58.2%
   * - ``make signoff`` on a clean checkout (`signoff_clean.rst`)
     - both levels, 230341e (layouts of 979f2a0, rebuilt)
     - SIGNOFF PASS at both levels, every project check passed
     - +10.9 and +30.8
     - 0
     - +6.9 and +6.4
     - none
     - 0
     - as in the whole runs above
   * - CI on a clean clone (`signoff_clean.rst`)
     - both levels, 6e20d8c
     - 9 of 9 steps passed in 3,181 s
     -
     -
     -
     -
     -
     -
   * - whole sign-off of the fenced top (`port_registers.rst`)
     - bank b96fdab, top b96fdab to 41b130f
     - bank SIGNOFF PASS, 28 checks; top failed placement (a crash on the
       fence regions), then hold, then setup; not kept
     - bank +10.1, top +22.1 to -16.4
     -
     - bank +7.5, top +6.0 to -2.5
     - none
     - 0
     - top 139,783 to 142,563

   * - response register over each bank (`response_register.rst`)
     - top, working copy of 228cbb7 with the RTL changed
     - global route, four placements
     - +67.1 to -13.1 at placement
     -
     -
     - 9,506 to 55,647 edges over; GRT-0232 in three
     -
     - not kept
   * - ``make signoff`` on a clean checkout (`signoff_final.rst`)
     - both levels, 8648214 (bank layout of b860283)
     - SIGNOFF PASS at both levels, every project check passed, three open
       items
     - +10.1 and +22.1
     - 0
     - +7.5 and +6.0
     - none
     - 0
     - bank 57,141; top 139,783 (368,347 placed in all, `cell_growth.rst`)
   * - bank laid out against the 700 ps response budget
       (`response_budget.rst`)
     - both levels, working copy of 66a45b5
     - top global route
     - bank +1.3 (flow), top +1.1 after the tree
     -
     - bank +7.6 (flow)
     - GRT-0232, 166% near the strip's middle
     -
     - bank 57,195; not kept
   * - ``make signoff`` with the release bars, release 1.0 (`release.rst`)
     - both levels, b5f822d (layouts equal to those of 8648214)
     - SIGNOFF PASS at both levels, every project check passed, nothing
       open
     - +10.1 and +22.1
     - 0
     - +7.5 and +6.0
     - none
     - 0
     - bank 57,141; top 139,783 (368,347 placed in all, `cell_growth.rst`)
   * - CI, then ``make signoff`` with the release bars, after the release
       (`after_release.rst`)
     - both levels, 40179fe (the counter wrap check added)
     - CI 16 of 16 steps in 4,105 s; SIGNOFF PASS at both levels, every
       project check passed, nothing open
     - +10.1 and +22.1
     - 0
     - +7.5 and +6.0
     - none
     - 0
     - bank 57,141; top 139,783
   * - register port reset at the walk end (`register_reset_coverage.rst`)
     - both levels, 0f07125
     - RTL only: testbench 12 of 12 runs at both levels, lines and branches
       100% at the top with one exclusion
     -
     -
     -
     -
     -
     -
   * - top with the stream file's launch order mended, density 0.62
       (`launch_order.rst`)
     - top, working copy of f1cb42e
     - top global route
     - +13.4 after the tree
     -
     -
     - GRT-0232, 155% near the strip's middle
     -
     - 114,637 after the tree; not kept
   * - the same at density 0.50 (`launch_order.rst`)
     - top, working copy of 5d2ba19
     - detailed route
     - -13.1 (flow)
     - -777
     - +4.2 (flow)
     - none
     - 0
     - 152,213; not kept
   * - the same at density 0.56 (`launch_order.rst`)
     - top, 489bca2 and 40e8815
     - detailed route, two markers mended by the route hook
     - +7.6 (flow)
     - 0
     - +9.6 (flow)
     - none
     - 0
     - 147,230
   * - ``make signoff`` with the release bars on a clean clone
       (`launch_order.rst`)
     - both levels, d1b393f (bank layout of release 1.0)
     - SIGNOFF PASS at both levels, every project check passed, nothing
       open
     - +10.1 and +32.2
     - 0
     - +7.5 and +10.1
     - none
     - 0
     - bank 58,010; top 147,230 (379,270 placed in all)

Records
-------

- `trial_synthesis.rst`: the fill-buffer size from trial synthesis.
- `bank_slot_paths.rst`: the bank's slot-grant paths after the clock tree.
- `top_strip_height.rst`: the strip height at the middle cut.
- `mutants_first.rst`: the first mutant scores.
- `ci_first.rst`: the first CI runs on a clean checkout.
- `mutants_second.rst`: the mutant scores after the directed cases for the
  survivors.
- `coverage_first.rst`: the first coverage runs and the two exclusions.
- `signoff_full.rst`: the first whole sign-off of both levels, its fixes and
  the final runs.
- `signoff_clean.rst`: the whole sign-off from ``make signoff`` on a clean
  checkout, and CI after a full disk.
- `ci_parallel.rst`: CI with its steps side by side, each step's time before
  and after.
- `cell_growth.rst`: the cells of both levels by kind from synthesis to
  routing, and the hold buffers by the path that they delay.
- `mutants_third.rst`: the third mutant scores, and the reason for each
  survivor.
- `port_registers.rst`: the fetch ports' output registers fenced under their
  pins, the trials of fences for the other registers, the bank's budget view
  in the top's flow, and the sign-off runs of those layouts, which were not
  kept.
- `response_register.rst`: the trial of a response register over each bank,
  which did not route.
- `signoff_final.rst`: the whole sign-off from ``make signoff`` on a clean
  checkout, with the output registers under their pins.
- `response_budget.rst`: the response budget re-derived at 700 ps, and the
  bank laid out against it, which took the top's global routing over
  capacity.
- `release.rst`: release 1.0, ``make signoff`` with the release bars,
  ``make handoff`` and ``make model`` on one clean checkout.
- `after_release.rst`: the counter wrap check, CI and the whole sign-off
  with the release bars on a clean clone after the release.
- `register_reset_coverage.rst`: the core reset run's case of a register
  port reset at the walk end, and the register core's coverage exclusion
  that it replaces.
- `launch_order.rst`: the stream file's launches and fetches in the order
  taken, the top laid out again, and its sign-off with the release bars.
- `signoff.csv`: the main figures of the final whole runs, written by the
  sign-off command's ``--record``.
