Physical Flow
=============

Both levels are built by the stages of OpenROAD-flow-scripts with the
project's own scripts at their hooks. Synthesis runs apart from the flow, and
its netlist enters the flow as ``SYNTH_NETLIST_FILES``. The tool that runs
each stage and its version are given in the Tools notes (Steps). The bank is
built first, because the top places four copies of its abstract.

Every stage saves its database under ``build/LEVEL/orfs/results``, and each
make target redoes its stage only when the content of its inputs has
changed. A stage's inputs are summed into a stamp file under
``build/LEVEL/stamps``, which is rewritten only when the sum differs, and
every stamp includes the stamp of the stage before it.

Bank stages
-----------

.. list-table::
   :header-rows: 1

   * - Target
     - Stage
     - Database
     - Project scripts
   * - ``bank-synth``
     - synthesis at the slow corner
     - ``build/ipf_bank/synth/ipf_bank.v``
     - synthesis script in ``tools/``
   * - ``bank-floorplan``
     - outline, scan swap, macros, taps, power grid, pins
     - ``2_floorplan.odb``
     - ``flow/ipf_bank/outline.tcl``, ``macros.tcl``,
       ``port_registers.tcl``, ``pdn.tcl``, ``pins.tcl``,
       ``flow/common/scan_swap.tcl``, ``tapcell.tcl``
   * - ``bank-place``
     - global placement, scan stitching, repair of slew and load, detailed
       placement, setup repair
     - ``3_place.odb``, ``build/ipf_bank/place/ipf_bank.def``
     - ``flow/common/scan_stitch.tcl``, ``place_repair.tcl``
   * - ``bank-cts``
     - clock tree, SRAM clocks on the register tree, setup and hold repair
     - ``4_cts.odb``
     - ``flow/common/cts_prepare.tcl``, ``cts_repair.tcl``
   * - ``bank-route``
     - global routing with repair, detailed routing, repair on extracted
       parasitics, fill cells, final report, GDS
     - ``6_final.odb``, ``build/ipf_bank/route/ipf_bank.def``
     - the post-route hook in ``tools/``
   * - ``bank-abstract``
     - LEF and one Liberty view a corner
     - ``build/ipf_bank/abstract/``
     - ``flow/ipf_bank/abstract.tcl``
   * - ``bank-ci``
     - the flow through detailed routing and the early sign-off on the
       placed DEF
     - as ``bank-route``
     -

After placement, the clock tree and routing, ``flow/common/report_stage.tcl``
writes the stage's DEF, its setup and hold slack at both corners, the worst
paths, electrical limits, clock skew, utilization and the SLVT share into
``build/ipf_bank/STAGE``. Placement and clock tree are timed on estimated
wires, routing on extracted ones. The flow uses 6 threads unless
``BANK_THREADS`` says otherwise, and its results repeat exactly at a fixed
thread count.

Synthesis
---------

The bank is synthesized at the slow corner with the LVT and SLVT libraries,
the LVT ones first, and the fakeram views last. Registers keep their names
and never store their complement, because the equivalence checks pair
registers by name and every flop must later take its scan twin. For the same
reason every flop without a scan twin (DFFHQx4, DFFLQx4, the flops with
asynchronous set or reset, and the latches) is barred. The clock gates of the
``ipf_clock_gate`` wrapper are kept as instantiated. The synthesis writes
the stages that guide the equivalence checker next to the netlist.

``MISS_ENTRIES`` is set for synthesis only, through ``BANK_MISS_ENTRIES``
(64). ``bank-trial`` synthesizes at 48 and 64 entries and prints the cell
count and SLVT share of each.

Floorplan
---------

The height of the bank is fixed at 155.52 um, the top's outline height less
the strip. The core keeps a margin of 1.08 um on every side. The width
follows from the starting utilization of 63%, counted as cells and macros
over the core, with every flop at the size of the scan flop that replaces it
after the floorplan. It is rounded up to a step of 0.432 um, common to the
placement site and the M5 pitch. The floorplan stage prints the outline that
it chose.

The fakeram pins lie on M4 along one edge, at a pitch of 0.048 um. Every
macro is placed with its corner on a 0.432 um step in x and a 0.048 um step
in y, so that its pins fall on the M3, M4 and M5 tracks.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
   * - data SRAMs 0 to 3 (fakeram_256x128)
     - along the south edge, 0 and 3 flush with the west and east core edges
     - MY, R0, MY, R0
   * - tag SRAMs 0 to 3 (fakeram7_64x28)
     - one row 20 um below the north core edge, centred
     - MY, R0, MY, R0

The macros are taken in the dictionary order of their instance names, which
follows the data quarter and the way. In each pair the mirrored one stands
to the west, so the two pin edges face a channel between them. A channel
is 16.416 um wide, so that 14 um of rows stay between the halos, because
shorter row pieces get no taps. The two middle tag SRAMs stand back to back
0.5 um apart, more than the M4 spacing of their wide obstructions.

The registers that drive output ports, through buffers and inverters
only, are kept in a band along the north edge, sized so that they fill a
third of its rows (about 4.6 um). Without it, timing-driven placement left the
response registers beside the data SRAMs, 120 um from their pins.

Rows are cut 1.08 um round every macro (``MACRO_ROWS_HALO_X`` and
``MACRO_ROWS_HALO_Y``), in place of the platform's 10 um halo, which does
not fit the bank. Tap cells stand every 25 um in each row and at both ends
of every row piece, which keeps every cell well within 30 um of a tap.

The power grid has M1 rails with M2 over them, M5 straps of 0.12 um and M6
straps of 0.288 um at a pitch of 5.4 um, and supply pins on the M6 straps.
Nothing is routed above M6. The data SRAMs' M4 supply bars are joined to the
M5 straps that pass over them. A tag SRAM is only 6 um tall, so the bank's
straps would cross its bars two or three times. Each tag SRAM therefore gets
M5 straps of its own every 1.08 um, tied to the M6 straps above, which took
its static drop from 1.49% to 0.58%.

The pins are placed after the grid, on M5 tracks at least one pitch clear of
the M5 straps, in the order of the Port Budgets document (North-edge pin
order).

Scan
----

After the floorplan every DFFHQN flop is replaced by the SDFH flop of the
same drive and threshold, with its scan enable on ``scan_en``. After global
placement the flops are split by their clock domain and then by position
into the chains that ``SCAN_CHAINS`` gives, four chains on ``clk`` for the
bank. Each chain takes a quarter of the flops from the west and runs up the
western half of its quarter and down the eastern half, in bands of ten rows
that alternate in direction, so that both of its ends lie near the south
edge. A flop that matches a pattern of ``SCAN_NOT_LAST``, such as the first
stage of a synchronizer, trades places with the nearest other flop if it
would end a chain. The SDFH flop has only an inverted output, so a chain inverts at every
flop. The tie cell that drove ``scan_out`` is replaced by a buffer from the
chain's last flop. The repair of slew and load that follows builds the
buffer tree of ``scan_en``. The chains are listed in ``scan_chains.txt``
among the flow's reports.

In the layout mode of the constraints ``scan_en`` has an input delay, so
the shift paths are repaired for hold together with the functional ones.

Placement
---------

Global placement is timing and routability driven at a target density of
0.62, with buffers on the ports. After detailed placement, setup is repaired
with ideal clocks and the placement legalized again. Hold waits for the
tree. The placed database is timed at both corners with the scan flops, the
clock gates, the derates and the uncertainty in, and with ideal clocks.

Clock tree
----------

The clock enters at the bank's north ``clk`` pin. The SRAM clock pins are
taken off the clock net before the tree is built and joined afterwards to the
nearest leaf of the register tree of the same clock, because the tree
builder would give them a tree of their own that it balances apart. Each
SRAM gets a buffer of its own beside its clock pin, a copy of the nearest
leaf buffer fed from that buffer's input net, so that it is clocked with the
flops and its 25 fF of pin load do not slow a leaf. Clock
wires are estimated on M5, where the tree is routed. After the tree the
constraints are read again with the tree in place, so that the port delays
count from the mean clock arrival, and setup and hold are repaired with a
hold margin of 10 ps.

Routing
-------

Signals use M2 to M6, and the clock M4 to M6. Global routing repairs timing
on its own estimate and must end without overflow before detailed routing.
After detailed routing the post-route hook repairs setup and hold on
extracted parasitics with a hold margin of 5 ps and routes the cells that it
changed. Fill cells then close the rows, and the final stage writes the
database, the DEF, the netlist, the parasitics and the GDS.

Abstract
--------

``bank-abstract`` writes ``build/ipf_bank/abstract/ipf_bank.lef`` and
``ipf_bank_slow.lib``, ``ipf_bank_typical.lib`` and ``ipf_bank_fast.lib``
from the routed database and its extracted parasitics. Each view is written
in a session that holds only its own corner, because with several corners
loaded every view takes the slow corner's clock-to-output. The constraints
are read without their driving cells (``IPF_NO_DRIVERS``), since the model
would otherwise count the clock port's driver into every arc, and with the
clock's source latency at 0, which the top's tree supplies. The LEF covers
the layers up to M6 as obstructions where they are used and carries the M6
supply pins. The top reads these four files from that folder.

The step also writes ``ipf_bank_budget_slow.lib``, the budget view, with
``scripts/budget_view.py``: the slow view with the setup constraint of every
bank input raised to at least the period less the setup uncertainty, the
port's budget and the bank's mean register clock arrival (185.5 ps), from the
budgets that ``scripts/bank_budgets.tcl`` reads out of the bank's
constraints. The top's layout flow times the banks at the slow corner with
this view, so that its repair holds every path into a bank to the bank's
budget and not only to the slack behind the pin. The outputs keep their own
arcs: the same floor on them made the repair buffer all 2,048 bank lines into
the crossbar at once, and detailed routing did not converge (Top with the
output registers under their pins). Sign-off, flat timing and the hand-off's
timing views use the bank's own views.

Sign-off
--------

``bank-early`` runs the early sign-off on the placed DEF in the functional
and shift modes. The full sign-off reads the final DEF, the GDS and the
synthesized netlist that its configuration names. The constraints have
three modes, chosen by ``IPF_MODE``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Used by
     - Clock
     - ``scan_en``
   * - ``flow`` (the default)
     - synthesis and layout
     - 851 ps
     - input delay
   * - ``func``
     - sign-off
     - 851 ps
     - held at 0
   * - ``shift``
     - sign-off
     - 10 ns
     - input delay

Top level
---------

The top uses the same synthesis script, the scan, clock tree, report and
post-route hooks of ``flow/common`` and the stamp rules of the tool layer.
Its floorplan, macro and pin placement and power grid are its own, in
``flow/basalt_ipf``, and its targets are in its own make include.

The top's grid has M1 rails with M2 over them, M5 and M6 straps in the strip,
M7 straps of 0.544 um every 5.4 um over the whole die, and M8 and M9 straps of
1.8 um every 6 um for each rail, with the supply pins on M9. M8 and M9 carry
nothing else. Their straps stand close to the deck's 2 um maximum width,
because M9 is thin and the banks draw most of the block's current through
them. The M7 straps meet each bank's M6 supply pins. The IR drop analysis
takes its feed points from ``signoff/basalt_ipf.bumps.toml``, which ``make
bumps`` writes from the placed top's M9 straps, so it must be made again
whenever the grid changes.

The core clock enters at the south ``clk`` pin and climbs the channel
between banks 1 and 2 to the middle of the strip on two BUFx16f buffers, with
twice the width and spacing on M5 to M7. The tree builder takes the clock
from there, gated branches and the banks' clock pins too, and balances the
banks by the insertion delay of their timing views. The hint SRAMs' clock
pins join the register tree afterwards, as in the bank. At the end of the
tree stage every cell that drives a clock net is fixed in place. Without
that, legalization after the repairs at global routing moved a branch buffer
of port 0's output gate by a site, its net was routed again after the signal
nets, and 128 port registers came 74 ps late against the mean.

Global placement of the top aims at a density of 0.56, below the bank's
0.62. The strip's logic gathers in its middle 200 um, between the hint SRAMs
and the L2 interface, and at 0.62 those bins reached 55 to 65% of cells and
the middle of the strip's north side ran over the global router's capacity
(Launches and fetches in the order taken).

The fetch ports' output registers are fenced under their pins before global
placement (``flow/basalt_ipf/port_registers.tcl``). The script finds the
register that drives each ``fetchP_rsp_*`` pin, back through repeaters, puts
it in the 30 um slice of a band 4 to 16 um below the north edge that lies
over the mean of its pins, and makes each slice an exclusive region of the
database. The input stage and the return crossbar stay free. The fences hold
the registers through placement, the tree and every repair, and the final
report's hook (``flow/basalt_ipf/final_report.tcl``) removes them before the
final database and DEF are written: the sign-off command's placement check
stops with an index error on DEF fence regions, and no cell moves after that
point.

After detailed routing the top's repair aims for 20 ps of setup and 15 ps of
hold, against 0 and 5 ps in the bank, because flat timing read the top's port
paths 7 ps worse in setup and 8 ps worse in hold than the flow's own
extraction. The top's hook then mends in place the markers that the router
left where pins are hemmed in by supply wires, and stops the flow if a
marker or a wiring fault remains.

Equivalence
-----------

``equivalence-ipf_bank`` and ``equivalence-basalt_ipf`` prove the last
netlist that the flow left at each level equal to the RTL, and
``ci-equivalence`` runs both. The last netlist is ``6_final.v`` when routing
has run. Otherwise it is written from the clock-tree or placed database,
whichever stage finished last. These targets start no stage of the flow, and
they fail when the flow has not placed the level or when the netlist, its
libraries or the synthesis stages are missing. The working folders are under
``build/equivalence``.

The reference is read from the sources of the design description with the
options of synthesis and the ``MISS_ENTRIES`` that synthesis recorded. The
SRAMs, and at the top the four banks, are compared at their pins only, so the
top proof covers the connections of the banks and the bank proof their
contents. Registers are matched freely, not one to one, and every power-up
state of the netlist must act as one of the RTL. Only a proof passes. A
difference, a run that exceeds its budget of 1200 s and a run that ends
without an answer all fail. A netlist that is older than the RTL fails as
well, so the flow must run on the same commit first.

The proof leaves out the following:

- Scan shift. The chains are stitched after placement, so ``scan_en`` is
  held at 0 and ``scan_out`` is removed from the reference and from a copy of
  the netlist. The scan shift simulation covers the chains.
- Glitches and crossings at the top. ``clk`` and ``cfg_clk`` are
  asynchronous, so the rule against pulses on clocks and resets is turned off
  and the crossings between them are not judged.

``equivalence-selftest`` gives the first AND2x2 gate of the bank's last
netlist the function of an OR2x2 and passes only when the checker reports a
difference.

.. list-table::
   :header-rows: 1

   * - Check
     - Netlist
     - Result
     - Time
   * - ``equivalence-ipf_bank``
     - routed, 57,408 cells
     - equal
     - 16 s
   * - ``equivalence-basalt_ipf``
     - routed, 134,588 cells and four banks
     - equal
     - 31 s
   * - ``equivalence-selftest``
     - routed bank, one AND2x2 made an OR2x2
     - difference found
     - 99 s

The figures come from ``make ci-equivalence`` and ``make
equivalence-selftest`` on four threads, after ``bank-route`` and
``top-route`` on the RTL of commit a4ed79e.
