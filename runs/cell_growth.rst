Cell growth from synthesis to routing
=====================================

The bank grows from 44,975 synthesized cells to 57,141 routed (+27%) and the
top from 88,054 to 136,735 (+55%). The counts below are those of the
signed-off layouts in the working build (flow inputs of commit 979f2a0, the
layouts that the whole sign-off and ``make signoff`` judged), read at every
stage by ``scripts/cell_kinds.tcl`` in the layout tool (``make cells``). The
trials at the end were made on the bank alone, in a clone of commit b8ba085
built on four threads.

Kinds
-----

The script gives every instance of a netlist or a stage's DEF one kind, by the
first rule that matches. An instance that matches none is listed and the run
exits with status 2. It was seen to do so on a bank DEF with one buffer
renamed (``ERROR unclassified scan_out_spare_0 BUFx2_ASAP7_75t_L``).

.. list-table::
   :header-rows: 1

   * - Kind
     - Rule
   * - macro
     - a LEF macro of class block: the SRAMs, and the banks at the top
   * - tap, fill, decap
     - masters ``TAPCELL*`` (taps and row-end caps), ``FILLER*``, ``DECAP*``
   * - flop
     - masters ``SDF*`` and ``DFF*``
   * - latch
     - masters ``DHL*`` and ``DLL*`` (the flow bars them, and none is found)
   * - clock gate
     - masters ``ICG*``
   * - clock tree
     - a buffer or inverter met on the way back from a clock pin (``CLK`` of a
       cell, ``clk`` of a macro) to its port, through buffers, inverters and
       clock gates
   * - hold buffer
     - a buffer named ``holdN`` by the repair
   * - repair buffer
     - a buffer named ``rebufferN``, ``load_slewN``, ``max_lengthN`` or
       ``wireN`` by the repair (repeaters, setup, slew and load repair)
   * - port buffer
     - a buffer named ``inputN`` or ``outputN`` by the port buffering, or
       ``scan_out_buffer_N`` by the scan stitching
   * - logic
     - a cell with a name from synthesis (``_N_``), a tie cell, or a gate named
       ``remapN`` that the repair rebuilt in place of synthesized ones

The cell count is the sum of every kind except the physical cells and the
macros. It equals the ``cells`` line of the flow's stage reports and the
sign-off command's ``placed_cells``.

Counts by stage
---------------

.. list-table:: Bank, ``ipf_bank``
   :header-rows: 1

   * - Kind
     - Synthesis
     - Placement
     - Clock tree
     - Routing
   * - logic
     - 31,916
     - 31,616
     - 31,703
     - 31,703
   * - flops
     - 12,860
     - 12,860
     - 12,860
     - 12,860
   * - clock gates
     - 199
     - 199
     - 199
     - 199
   * - clock tree buffers
     - 0
     - 0
     - 801
     - 801
   * - hold buffers
     - 0
     - 18
     - 5,675
     - 7,134
   * - repair buffers
     - 0
     - 3,448
     - 3,574
     - 3,574
   * - port buffers
     - 0
     - 871
     - 870
     - 870
   * - cells
     - 44,975
     - 49,012
     - 55,682
     - 57,141
   * - taps and row-end caps
     - 0
     - 3,336
     - 3,336
     - 3,336
   * - fill and decap
     - 0
     - 0
     - 0
     - 29,341 and 31,952
   * - SRAMs
     - 8
     - 8
     - 8
     - 8

.. list-table:: Top, ``basalt_ipf``
   :header-rows: 1

   * - Kind
     - Synthesis
     - Placement
     - Clock tree
     - Routing
   * - logic
     - 66,319
     - 65,745
     - 65,874
     - 66,295
   * - flops
     - 21,375
     - 21,375
     - 21,375
     - 21,375
   * - clock gates
     - 360
     - 360
     - 360
     - 360
   * - clock tree buffers
     - 0
     - 0
     - 1,202
     - 1,202
   * - hold buffers
     - 0
     - 17
     - 7,310
     - 16,677
   * - repair buffers
     - 0
     - 14,571
     - 13,916
     - 29,036
   * - port buffers
     - 0
     - 1,860
     - 1,836
     - 1,790
   * - cells
     - 88,054
     - 103,928
     - 111,873
     - 136,735
   * - taps and row-end caps
     - 0
     - 7,764
     - 7,764
     - 7,764
   * - fill and decap
     - 0
     - 0
     - 0
     - 77,846 and 259,082
   * - macros
     - 2 SRAMs, 4 banks
     - 2 SRAMs, 4 banks
     - 2 SRAMs, 4 banks
     - 2 SRAMs, 4 banks

.. list-table:: Whole block, the top and four banks
   :header-rows: 1

   * - Stage
     - Cells
     - SRAMs
   * - synthesis
     - 267,954
     - 34
   * - placement
     - 299,976
     - 34
   * - clock tree
     - 334,601
     - 34
   * - routing
     - 365,299
     - 34

The specification's "about 267,000 cells and 34 SRAMs as placed" is the sum
of its size estimates, four banks of 57,500 cells and a top of 37,000.
Counted as placed, it compares with the cells that the final layouts of the
top and the four banks hold, physical cells aside: 365,299 cells and 34
SRAMs. The 267,403 of the runs table and of the record of the first whole
sign-off is the sign-off command's ``all_levels_cells``, which adds the
synthesized cells without buffers and ties (87,907 at the top and 44,874 in
each bank). It is not a placed count.

Hold buffers
------------

Each hold buffer was given the path of the worst hold check through it, at
the fast corner on the extracted wires of the routed level, by the same
script with the timing views (``make cells-hold``). The bank gave:

.. code-block:: text

   hold_timed port register                     184
   hold_timed port scan_input                    16
   hold_timed register macro                   1141
   hold_timed register port                       6
   hold_timed register register                   3
   hold_timed register scan_input              5784

.. list-table::
   :header-rows: 1

   * - Path
     - Bank
     - Top
   * - scan shift, a flop's output to the next flop's scan input
     - 5,784
     - 15,160
   * - scan ports and the banks' scan pins
     - 18
     - 82
   * - SRAM inputs
     - 1,141
     - 143
   * - input ports to registers
     - 182
     - 255
   * - registers to output ports
     - 6
     - 108
   * - bank outputs to top registers
     -
     - 53
   * - functional paths between registers
     - 3
     - 876
   * - all
     - 7,134
     - 16,677

Four fifths of the bank's hold buffers and nine tenths of the top's are on
shift paths, and nearly all of these sit where a chain passes from one clock
leaf to another. The chains are stitched by place after global placement,
before the tree exists, and the tree builder then groups the flops into
leaves by place on its own. Of the bank's 12,856 links between chained flops, 8,729 join
flops on different leaf nets. These carry 5,783 hold buffers, and the 4,127
links inside a leaf carry 2. At the top 13,331 of 21,370 links cross between
leaves, with 14,409 hold buffers against 762 inside a leaf. A shift link has
only the flop's clock-to-output and a short wire, so the skew between two
leaves (up to 33 ps in the bank) plus the hold uncertainty of 8 ps and the
repair margin must be made up by buffers.

The margins add to this. The repair at the clock tree and at global routing
aims for 10 ps of hold (``HOLD_SLACK_MARGIN``) on top of the uncertainty. In
the bank it inserted 5,657 and 1,459 hold buffers, and the repair after
routing, at 5 ps, none. At the top the repair after routing aims for 15 ps,
for the port paths that flat timing reads 8 ps worse, and that margin applies
to every path: it inserted 4,824 hold buffers there, after 7,293 at the tree
and 4,560 at global routing.

The fakeram views give every SRAM input a hold time of 50 ps, so the write
data from the fill staging needs about two buffers a bit (1,137 on 512 bits
of ``wd_in``). The input ports of both levels have a minimum budget of 0 ps,
which takes 200 buffers in each bank (18 of them on ``scan_in`` and
``scan_en``) and 265 at the top. Functional paths between registers need
almost none in the bank.

No chain has a lockup latch. The flow bars latches, and a latch at each leaf
crossing would take 8,729 latches in each bank in place of 5,783 buffers.

Repair, port and clock tree buffers
-----------------------------------

The bank's 3,574 repair buffers come almost all from placement (3,448), where
timing-driven placement and the setup repair buffer and split the flops'
outputs (1,936 of them are inverters, since the scan flop has only an inverted
output). The top's 14,571 at placement are of the same kind. At global
routing the repair of slew and load inserted another 15,882 buffers at the
top in 14,530 nets, of which only 48 had a slew violation and 1,657 a long
wire. 13,590 of them run into or over the banks, where the layout tool
buffers nets against switching neighbours, a margin that neither the
specification nor the sign-off asks for. The bank's global routing added none.

Port buffers stand one on each port bit that switches, 870 in the bank and
1,790 at the top, because the budgets assume a buffer at every pin. The bank's
tree has 642 leaf buffers, 151 above them and 8 SRAM clock buffers, about 20
sinks a leaf, and the top's has 1,202. Logic changes little, since the repair
rebuilt 466 gates in the bank and 2,758 at the top in place of slightly more.

Trials on the bank
------------------

The bank was built again from its synthesis of commit b8ba085 on four
threads, and each change from the clock tree on, through routing. A chain
reordered by leaf keeps its flops and its two ends. After the tree is built,
the flops of one leaf net are put together, the groups in the order of their
mean place in the stitched chain, and the scan inputs are joined again before
the repair. A group keeps the stitched order in one trial, and takes the
nearest flop left as the next one in the other. A further trial kept the
stitched order and lowered ``HOLD_SLACK_MARGIN`` from 10 to 5 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stitched order
     - By leaf
     - By leaf, nearest next
     - Stitched, 5 ps margin
   * - cells
     - 57,195
     - 51,771
     - 51,782
     - 54,946
   * - hold buffers, of them on shift paths
     - 7,331, 6,131
     - 1,642, 286
     - 1,762, 459
     - 5,124, 3,997
   * - links across leaves
     - 9,047
     - 931
     - 931
     - 9,047
   * - cell area
     - 9,135.7 um²
     - 8,718.1 um²
     - 8,704.0 um²
     - 8,955.4 um²
   * - routed wire length
     - 484,116 um
     - 531,714 um
     - 517,302 um
     - 482,145 um
   * - flow setup, slow corner, and hold, fast corner
     - +8.1 and +7.0 ps
     - +8.4 and +9.0 ps
     - +5.1 and +5.1 ps
     - +8.7 and +5.6 ps
   * - sign-off slack checks, setup and hold
     - +11.2 and +3.8 ps
     - +11.1 and +7.9 ps
     - +12.8 and +3.3 ps
     - +11.8 and +3.8 ps
   * - scan shift simulation of the routed DEF
     - not run
     - all four chains pass
     - all four chains pass
     - not run

Ordering the chains by leaf takes 5,424 cells (9.5%) and 4.6% of the cell
area out of the bank, and timing stays closed in the flow and in the
sign-off command's slack checks (``--only slack``). The chains grow longer,
by 7% of the routed wire with the nearest flop next and by 10% without. The
worst hold check of every sign-off run lies on a ``fill_data`` input, not on
a shift path. The lower margin takes 2,249 cells out and also passes the
slack checks. With the chains ordered by leaf it gained nothing further
(51,947 cells against 51,782), because few short paths are left for it.

The chains then change after placement, so the scan shift simulation and the
floorplan check of the chains would read the routed DEF in place of the placed
one. A first version of the reorder showed why. It stopped its walk back
from a scan input at two inverters that the repair had put after a flop,
joined a piece of one flop to itself, and the simulation found chain 2
unknown at its output.

Recovery list
-------------

.. list-table::
   :header-rows: 1

   * - Change
     - Expected saving
     - Proposed for
   * - chains ordered by clock leaf after the tree, at both levels
     - 5,424 cells a bank (trial), about 13,000 at the top, about 35,000 in
       the block
     - after release 1.0: every new bank layout needs the top routed again,
       and the top's global routing went over capacity with a bank laid out
       anew for the response budget (``response_budget.rst``)
   * - no buffering against switching neighbours in the top's repair at
       global routing
     - up to about 14,000 cells at the top
     - after a trial of the top
   * - hold margin of 5 ps at the tree and global routing, and the top's
       15 ps after routing kept to its port paths
     - 2,249 cells a bank in the stitched order (trial), none measurable
       with the chains by leaf, and part of the 4,824 buffers of the top's
       repair after routing
     - after release 1.0
   * - minimum input budgets from the earliest flat arrivals
     - up to 200 cells a bank and 265 at the top
     - with the minimum side of the budgets, after release 1.0
   * - SRAM write data hold through delay cells, or an SRAM view with its own
       hold times
     - up to about 1,100 cells a bank
     - after release 1.0
   * - area recovery of the setup buffers from placement
     - not estimated
     - after release 1.0

The top's figures are estimates from its counts: it has 13,331 leaf
crossings on 899 leaves and 5 chains, so about 900 would remain. No trial of
the top was run, and the power of the trial banks was not measured.

The top with its output registers under their pins
--------------------------------------------------

The layout flow of commit 3acf7c8 fences the fetch ports' output registers
under their pins and times the banks with their budget view
(``runs/port_registers.rst``). The bank is the same. ``make cells`` on the
top built from those flow inputs (six threads) gave:

.. list-table::
   :header-rows: 1

   * - Kind, routed top
     - Layouts of commit 979f2a0
     - Layout of commit 3acf7c8
   * - logic
     - 66,295
     - 66,135
   * - flops and clock gates
     - 21,375 and 360
     - 21,375 and 360
   * - clock tree buffers
     - 1,202
     - 2,678
   * - hold buffers
     - 16,677
     - 13,762
   * - repair buffers
     - 29,036
     - 33,185
   * - port buffers
     - 1,790
     - 2,288
   * - cells
     - 136,735
     - 139,783

The stages count 88,061 cells from synthesis, 107,176
placed, 117,441 after the tree and 139,783 routed. The repair buffers rose
by 4,149, on the lines between the crossbar and the output registers that
now cross the strip, and the hold buffers fell by 2,915. The clock tree
has 1,476 buffers more; the tree was not traced further. Of 21,370 links
between chained flops, 13,157 cross between clock leaves and carry 12,315
hold buffers. Counted as placed, the whole block holds 139,783 + 4 x 57,141
= 368,347 cells and 34 SRAMs.
