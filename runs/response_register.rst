Trial of a response register over each bank
===========================================

With the fetch ports' output registers fenced under their pins (commit
b96fdab and again from commit eb610d8), the flat timing at the slow corner
finds the lines of ``u_bank0``, ``u_bank2`` and ``u_bank3`` reaching the top's
return registers at up to 695.1 ps against their 670 ps budget. The
specification holds the eighth cycle of the hit latency in reserve for such
a path (Specification, Hit pipeline), so this trial spent it on a response
register in the top, one for each bank, and placed it over the bank's own
pins. The trial did not reach detailed routing, and nothing of it was
committed: the RTL stays as frozen, and the responses stay open items.

Every run below was made at six threads on this machine, in a working copy of
commit 228cbb7 with the bank built at commit b860283 (its layout and views do
not depend on the change) and the top's flow of commit b96fdab: the output
registers fenced under their pins and the bank's budget view on the inputs.

The change
----------

In ``ipf_return_path`` each bank's ``rsp_wave`` and ``rsp_line`` were loaded
into a response register behind a clock gate opened by ``rsp_valid``, and
``rsp_valid`` and ``rsp_retry`` into one answer bit with a reset. The
crossbar took its inputs from the response registers, and the one-hot route
made four edges after the grant was held one edge more before it selected
them, so the assertion that each bank answers on its predicted port stayed
where it was. The stream file kept the bank's unregistered outputs. That is
4 x 518 flops, 16 route bits and four clock gates more.

The sign-off command's bench passed all 16 of its runs on the changed RTL
(``signoff run signoff/basalt_ipf.toml --only lock,design,bench``):
``bench_hit_latency_cycles`` 8, ``bench_hit_gbps`` 300.8 and
``bench_cycles`` 4,203. Its coverage check passed as well. The mutant run was
stopped when the trial was given up.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement
     - Global route
     - Outcome
   * - response registers free
     - setup +67.1 ps; middle cut 99.7% of the horizontal tracks (5,601
       nets), 10,015 overflow markers
     - 55,647 gcell edges over the adjusted capacity, by 62,778 tracks
     - detailed routing at 56,983 violations after its first pass, stopped
   * - fenced 2.5 to 8 um above the banks, in 30 um slices over their pins
     - setup +53.9 ps; middle cut 90.8% (5,073 nets), 7,222 markers
     - 14,840 edges over, then stopped on congestion (GRT-0232) after the
       repair at global routing, up to 156% near (342, 173) um
     - not routed
   * - fenced 2.5 to 32 um above the banks
     - setup +30.9 ps; middle cut 87.9% (5,268 nets), 3,186 markers
     - 9,506 edges over; the repair then inserted 23,752 buffers for 2,474
       long wires, routed every net again and stopped (GRT-0232), up to 158%
       near (342, 197) um
     - not routed
   * - the same, each port's return registers fenced in a band 17 to 29 um
       below the north edge, under its output registers
     - setup -13.1 ps; middle cut 80.5% (5,059 nets), 5,377 markers; after
       the tree -260.7 ps on the reset path to ``u_bank1``
     - 12,209 edges over; the repair inserted 24,793 buffers and stopped
       (GRT-0232)
     - not routed

Left free, the response registers gathered with the crossbar and the return
registers in the strip's middle, which took the middle cut to 99.7%. Fenced
over their pins they left the crossbar in the middle with its inputs
arriving from all four banks along the bottom of the strip: the cells in a
box of 140 x 26 um over the middle there were 1,599 flops of the stream
file, 476 response registers, 1,424 OA22 and OA331 gates (the cells that the
crossbar's and-or maps to; the box was not traced further) and 1,675
buffers,
and global routing overflowed at the top of the fenced band wherever it was.
The repair at global routing of the same flow without the response
registers inserts 14,931 buffers for 1,511 long wires (commit b860283) and
routes on; with them it inserted about 24,000 for 2,474 and did not.

Outcome
-------

The flow stays that of commit b96fdab with the fences removed from the final
database (commit eb610d8). The responses of the far banks stay open items
against their 670 ps budget, with the figures of the flat timing check, and
the output registers stand within 36 um of their pins. A response stage
would need room that the 150 um strip does not have at its middle: a taller
strip, or a crossbar split by port along the strip with the banks' lines
carried across it on M6, are left for a later outline.
