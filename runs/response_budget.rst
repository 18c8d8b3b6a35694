Response budget re-derived at 700 ps
====================================

The layouts signed off at commit 8648214 left the responses as the only bank
port group outside its budget in flat timing: at the slow corner the lines
of ``u_bank0``, ``u_bank2`` and ``u_bank3`` reached the top's return
registers at 684.5, 678.3 and 695.1 ps against 670 ps (``u_bank1`` at 665.6
ps). The budget was re-derived from the bank's side (Port Budgets,
Responses): a response leaves a register at the pin through one port buffer,
as an offer does, so it gets the offers' 700 ps and the bank keeps their 126
ps. Two layout runs decided how the bank's own layout follows. Both ran at
six threads from a working copy of commit 66a45b5 with only the bank's
constraints changed.

Bank laid out against 700 ps
----------------------------

With the response budget at 700 ps in every mode of the bank's constraints,
the bank was synthesized and laid out again (``make ci-flow``, 04:39 to
04:48 UTC on 2026-12-23). It used more of its share on the responses, and
its timing view changed in every table, while its LEF stayed equal.

.. list-table::
   :header-rows: 1

   * - Figure (the flow's stage reports)
     - Layout of 8648214
     - Bank laid out against 700 ps
   * - bank, routed: setup at the slow corner, hold at the fast corner
     - +10.5 and +6.4 ps
     - +1.3 and +7.6 ps
   * - bank, routed: cells
     - 58,010
     - 57,195
   * - top, placed: setup at the slow corner
     - +27.0 ps
     - +59.0 ps
   * - top, timing-driven global placement
     - ended at iteration 577
     - ended at iteration 305
   * - top, repair after placement
     - 2,590 buffers in 2,441 nets, 1,757 long wires
     - 1,499 buffers in 1,278 nets, 556 long wires
   * - top, after the clock tree: setup at the slow corner
     - -39.5 ps
     - +1.1 ps
   * - top, repair at global routing
     - 16,015 buffers in 14,836 nets, 2,568 long wires
     - 21,267 buffers in 19,283 nets, 3,307 long wires
   * - top, global routing
     - routed
     - stopped, GRT-0232: 5% of the die over capacity, up to 166% near
       (275.9, 289.6) um, the middle of the strip's north side

The top's timing-driven placement read the new view, ended earlier and
spread the strip's logic differently, and the repair at global routing then
put a third more buffers into the middle of the strip, where the return
crossbars and the slot arbiter meet. The run was stopped there.

Layout mode at 670 ps, sign-off at 700 ps
-----------------------------------------

The bank's constraints then kept 670 ps for the responses in the layout mode
only (commit b5f822d). ``make ci-flow`` (04:57 to 05:07 UTC) rebuilt both
levels, and their routed DEFs, the bank's LEF and its three timing views are
byte for byte those of commit 8648214, so every layout figure of that
sign-off stands.

``make check-flat-timing`` on these layouts, still with the former list of
open items, failed as it should: the three response rows, now met, read
``listed as open but met: take it off the list of open items``, and the
check counted 3 misses in 142 items. The responses' latest outside delays
were 684.5, 665.6, 678.3 and 695.1 ps against 700 ps, the setup slacks
+47.7, +86.8, +57.3 and +42.9 ps. With the rows taken off the list (commit
b5f822d), the whole sign-off from a clean checkout judged the same layouts
(Release 1.0).

The bank keeps the responses' layout target 30 ps inside their budget. Its
own sign-off judges them against 700 ps.
