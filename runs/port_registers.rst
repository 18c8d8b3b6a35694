Top with the output registers under their pins
==============================================

In the top built from commit ca05af2 the fetch ports' registers stood
beside the slot arbiter and the return crossbar in the middle of the strip,
up to 302.8 um from their pins, against a limit of 60 um for every kind. The
plan puts only the output registers under the pins. The input stage, with
the ready register, stands beside the slot arbiter, because the skid
buffer's pop and the slot grant form a loop, and the return registers stand
between the banks and the pins. The specification now holds the output
registers to 60 um and the input and ready registers to 400 um
(Specification, Port registers). This record covers the trials that fenced
the output registers under their pins (commits c5a6607 to 41b130f). They
met the limit, but the top then failed sign-off, and commit 44e66ba returned
the flow to the layout of commit b860283, whose output registers stay open
items.

Every run below was made at six threads on this machine, from the bank built
at commit b860283, whose layout the changes leave as it was. Trials were
judged at placement by the global route of the middle-cut report (the
horizontal tracks across the die's middle and the gcell edges over the
router's adjusted capacity), and only the promising ones were routed.

.. list-table::
   :header-rows: 1

   * - Top
     - Middle cut
     - Edges over capacity
     - Setup at placement
     - Outcome
   * - no fence (commit b860283)
     - 56.6%
     - 9,449
     - +70.9 ps
     - routed clean, registers up to 302.8 um from their pins
   * - every port register fenced under its pins, crossbar free
     - 94.5%
     - not kept
     - -6.2 ps
     - the stream file moved onto the middle cut
   * - the same, crossbar fenced east of the cut
     - 95.6%
     - 18,922
     - +6.4 ps
     - not routed
   * - the same, crossbar fenced west of the cut
     - 93.6%
     - 6,174
     - -0.7 ps
     - global routing stopped on congestion (GRT-0232)
   * - output registers fenced, input stage free
     - 90.4%
     - 5,830
     - +68.1 ps
     - routed clean; responses and one scan input over budget
   * - the same, with the bank's budget view on inputs and outputs
     - 96.9%
     - 7,365
     - +44.6 ps
     - detailed routing at 700 violations after 17 iterations, stopped
   * - the same, budget view on inputs only (commit c5a6607)
     - 86.8%
     - 5,170
     - +27.0 ps
     - routed clean; responses over budget
   * - the same, crossbar fenced in the middle, 110 x 30 um
     - 81.7%
     - 21,248
     - +41.9 ps
     - not routed
   * - the same, crossbar fenced in the middle, 160 x 60 um
     - 82.8%
     - 12,409
     - -58.5 ps
     - not routed

Fencing the input registers under their pins drew the slot arbiter away from
the banks' middle and lengthened the grant path to the banks by the distance
from the pins. With every fence the stream file, the strip's largest unit,
moved from west of the middle onto it. The output fence alone kept the edges
over capacity below the unfenced top's. The middle-cut figure counts the
crossings of the global route, which rose from 2,906 to about 5,100 nets,
since both the stream file and the crossbar stage, drawn towards the output
registers, now lie across the cut.

With the output registers fenced, flat timing at the slow corner found two
output groups and one input group over their budgets that the top's own
timing did not see: ``rsp_line`` of ``u_bank0`` and ``u_bank3`` at 674.6 and
677.8 ps against 670, and ``scan_in`` of ``u_bank3`` at 357.7 ps against
320. The top's own timing reads each bank through the bank's view, which
shows the slack behind the pin, not the budget. The trials therefore gave
the top's layout flow a budget view of the bank at the slow corner, written
beside the bank's own views by ``scripts/budget_view.py`` (commit c5a6607):
each input's setup constraint raised to at least the period less the setup
uncertainty, the budget and the bank's mean register clock arrival (185.5
ps), so that the top's repair met every input budget. The same floor on the
outputs (the period less the uncertainty and the budget, plus the clock
arrival) made the repair buffer the bank lines into the crossbar, 1,478
buffers in a window of 50 x 25 um, and routing did not converge. With inputs
only, every bank input met its budget, the slot wave at 597.5 ps at most,
and the responses stayed over theirs.

.. list-table::
   :header-rows: 1

   * - Figure
     - No fence (b860283)
     - Output registers fenced, input budget view (c5a6607)
   * - output registers from their pins, ports 0 to 3
     - 240.7, 172.5, 40.8, 84.5 um
     - 35.7, 26.2, 36.7, 26.3 um
   * - input registers from their pins, ports 0 to 3
     - 268.6, 161.3, 206.9, 302.8 um
     - 354.2, 242.9, 143.4, 226.5 um
   * - ready registers from their pins, ports 0 to 3
     - 258.5, 151.1, 193.3, 299.6 um
     - 336.5, 226.8, 129.7, 215.4 um
   * - slot wave at the bank edge, worst copy
     - 660.0 ps (``u_bank0``)
     - 597.5 ps (``u_bank0``)
   * - responses at the bank edge, worst copy
     - within 670 ps
     - 695.1 ps (``u_bank3``)
   * - top setup and hold after routing, flow's own timing
     - +47.9 and +15.0 ps
     - +11.4 and +5.1 ps
   * - cells after routing
     - 139,080
     - 139,783

The flow's own timing of the fenced top is taken with the budget view, so it
reads the input paths against their budgets and is lower than the sign-off
figure. The flat timing rows are the check's figures at the slow corner on
each top with the same bank. Its whole sign-off is below.

Sign-off of the fenced top
--------------------------

The whole sign-off ran from a clean clone (six flow threads, eight sign-off
cores, ``--record``). The bank passed at commit b96fdab, and its routed DEF
stayed the same through every later step. The top was rebuilt after each fix
and its whole run repeated.

.. list-table::
   :header-rows: 1

   * - Commit
     - Top's run
     - Cause
   * - b96fdab
     - every check passed but placement; setup +22.1 ps, hold +6.0 ps
     - ``check_placement`` in the placement check stopped with an index
       error (``vector::_M_range_check``) on the 15 fence regions that the
       DEF still held; on the same database without the regions it passed
   * - c089c8b, fences removed once placed
     - slack failed, hold -2.5 ps at the fast corner
     - two paths from the ``scan_in`` ports straight to the banks' scan
       inputs, whose setup the budget view held to its 320 ps budget
   * - 48041f1, scan inputs out of the budget view
     - not signed off
     - detailed routing stalled at about 780 violations in a 50 x 25 um
       window where the bank lines meet the crossbar
   * - 41b130f, two delay buffers ahead of each bank scan input
     - slack failed, setup -16.4 ps
     - ``u_bank3/rsp_line[62]`` to port 0's return register; the flat
       responses reached the crossbar up to 735.3 ps against 670 ps

Removing the fence regions after placement let the legalizations and
repairs that follow move the cells, and every later change moved the
crossbar's far lines further past their budget. The lead for the next trial
is the layout of commit b96fdab, which passed every timing check: removing
the regions only when the final database is written should keep that
layout and clear the placement check, with the responses left as open items
at 684.5, 678.3 and 695.1 ps.

The sign-off bank figures of that run, against the record of the layouts of
commit 979f2a0: setup +10.1 ps (+10.9), hold +7.5 ps (+6.9), 9,091 um² of
cells (9,000) and 46.1 mW (45.7). Its verdict line read ``SIGNOFF PASS
ipf_bank: 28 passed``, with the goals check judging ``die_area_um2``
against the locked outline. ``runs/signoff.csv`` was not renewed from these
runs, because the landed layout is that of commit b860283.

Not run then: a crossbar fenced by port under each port's pins, which would
make the far banks' lines longer still, and a register stage on the
responses, which the 8-cycle latency leaves room for but which is an RTL
change after freeze.

The lead taken
--------------

Commit eb610d8 returned the flow to that of commit b96fdab and removed the
fence regions in the final report's hook, after every stage that moves a
cell and before the final database and DEF are written. The rebuilt top
repeated the layout of b96fdab: +11.4 ps of setup and +5.1 ps of hold in the
flow's own timing and 139,783 cells, with no region left in the DEF. The
early sign-off passed on the placed DEF, which still holds the regions, since
its placement check judges taps only. ``make signoff`` on a clean clone of
commit 8648214 then ended in SIGNOFF PASS at both levels, the placement
check among the top's 29, with every project check passing and the
responses left open at their recorded figures (Whole sign-off with the
output registers under their pins). A response register over each bank was
tried as well and did not route (Trial of a response register over each
bank).
