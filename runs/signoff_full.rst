First whole sign-off of both levels
===================================

Every check of the sign-off command was run at both levels, the bank first,
on the layouts that the flow built in ``build/``. The runs called the
command directly in that working build, not through ``make signoff`` on a
clean checkout; that was done later, on the same layouts (Whole sign-off from
a clean checkout). Each level's first whole
run found a few classes of violation. Each class was fixed in the RTL's
checks, the flow or the sign-off configuration, and the levels were then run
whole again.

Bank
----

The first whole run (RTL of commit 21ecd18) ended in SIGNOFF FAIL with 23
checks passed. Four classes failed:

.. code-block:: text

   ERROR coverage     1 of 2 items passed
           error run: make exited with 2: Vbench_basalt_ipf_tb__7.cpp:5591:100: error: '__Vfork_22__sync' was not declared in this scope
   FAIL  gatesim      0 of 24 items passed
           fail synth/test=workload: fails from seed1, seed2, ones: %Error: ipf_slot_arbiter.sv:228: Assertion failed in basalt_ipf_tb.dut.u_slot_arbiter.g_check[1]: replay token is not one-hot
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 1.4929 % (at most 1), 10.4 mV at u_lookup.g_tag[3].u_tag.u_macro (112.723, 131.52)
           fail drop/VSS: 1.4843 % (at most 1), 10.4 mV at u_lookup.g_tag[3].u_tag.u_macro (112.723, 131.136)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for ipf_bank: run once with --record, and commit it

- Coverage. The simulator could not build the testbench with line coverage,
  because of a fork in the power-up sequence. The testbench now releases the
  register port reset from a process of its own (commit db532b7).
- Gate-level simulation. The netlists start every register at random, the
  top's reset register too, so the RTL's checks ran before the reset had
  acted and failed at time 0. Each module's checks are now armed once the
  reset has been sampled (commit acb1503). No logic changed.
- IR drop. The tag SRAMs are 6 um tall, and the bank's M5 straps cross
  their M4 supply bars only two or three times. They now get M5 straps of
  their own every 1.08 um (commit 77e2d47).
- Record. The final run was made with ``--record``.

The final run (commit 979f2a0, ``signoff run signoff/ipf_bank.toml -j 8
--record``, 17 minutes) passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS ipf_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Final run
   * - setup and hold slack, worst mode and corner
     - +10.2 and +6.2 ps
     - +10.9 and +6.9 ps
   * - static drop, VDD and VSS (limit 1.0%)
     - 1.49% and 1.48%
     - 0.57% and 0.58%
   * - port-register skew at the slow corner (limit 42.55 ps)
     - 10.3 ps
     - 20.0 ps
   * - mutants caught, all and control logic
     - 24 of 30 and 16 of 20
     - 28 of 30 and 18 of 20
   * - lines and branches covered
     - not built
     - 100% and 100%
   * - power on the workload, typical corner
     - 45.7 mW
     - 45.7 mW

Top
---

The first whole run (RTL of commit acb1503, 72 minutes at eight jobs) ended
in SIGNOFF FAIL with 25 checks passed. The mutant and clock checks failed only
because their rows in the open items had nothing left failing under them.
The rest, with the path in the levels line cut to the bank run's own folder:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 5.9816 % (at most 1.5), 41.9 mV at u_bank0 (76.896, 86.217)
           fail drop/VSS: 5.8759 % (at most 1.5), 41.1 mV at u_bank1 (234.576, 85.833)
   FAIL  levels       0 of 1 items passed
           fail ipf_bank: .../bank_ir/report.json says PARTIAL
   ERROR record       0 of 1 items passed

- IR drop. M9 is thin, and its 1.6 um straps every 25 um, fed from one
  point a bump, carried the banks' 183 mW of the top's 231 mW. The top's M8
  and M9 straps are now 1.8 um wide every 6 um, close to the deck's 2 um
  maximum, and M7 comes every 5.4 um (commit f5a86b0). Each bump is taken as
  a 16 um pad that feeds the straps of its rail under it, at 540 points on
  ``VDD`` and 450 on ``VSS`` (commit 979f2a0).
- Levels. The bank's last run before it had checked only part of the bank.
  The final top run follows the bank's whole run on the same GDS and RTL.
- Timing. With the new grid, the fast corner's L2 fill inputs missed hold by
  2.6 ps, and flat timing had missed setup on port 0's return outputs by
  5.3 ps. The repair after routing now aims for 20 ps of setup and 15 ps of
  hold at the top (commit 1cac513).

The final run (layouts of commit 979f2a0, RTL of commit acb1503,
``signoff run signoff/basalt_ipf.toml -j 8 --record``, 81 minutes, after the
bank's whole run on the same GDS) passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS basalt_ipf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Final run
   * - setup and hold slack, worst mode and corner
     - +10.0 and +7.6 ps
     - +30.8 and +6.4 ps
   * - static drop, worse rail (limit 1.5%)
     - 5.98%
     - 1.35%
   * - port-register skew, worst corner (limit 42.55 ps)
     - 20.3 ps
     - 18.9 ps
   * - mutants caught, all and control logic
     - 26 of 30 and 16 of 20
     - 27 of 30 and 17 of 20
   * - lines and branches covered
     - 99.8% and 99.5%
     - 100% and 100%
   * - power on the workload, typical corner, four banks included
     - 230.8 mW
     - 229.6 mW
   * - cells placed at the top, and at both levels
     - 134,492
     - 136,735, and 267,403 with the four banks

The DRC deck ran on the windows that the command drew (404 of the top's
2,016 and 48 of the bank's 240) and left out the markers of rules that the
kit's own blocks break. ASAP7 has no LVS deck, so LVS traced the metal and
vias of the GDS to the cells' pins and extracted no device. The kit has no
antenna rules. The figures of both final runs stand in ``signoff.csv``.

A CI run on a clean clone at commit a3168e7, whose flow inputs are those of
979f2a0, rebuilt both levels' routed DEFs byte for byte equal to the signed-off
ones, and passed all 8 of its steps in 59 minutes.
