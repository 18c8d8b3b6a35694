Project Checks
==============

Sign-off judges timing, layout, power and function, but several targets of
the specification are outside it: the floorplan and scan targets of each
placed level, the north-edge pin order, the share of SLVT cells, unknown
control outputs after reset, the scan chains themselves, and flat timing
across the hierarchy. The project holds each of these with a short check of
its own. The checks read the flow's outputs under ``build/`` and the flow's
settings, and they never change the design.

Every check prints one line for each item it measures, with the verdict
(``ok`` or ``MISS``), the measured figure and the limit. Lines marked
``info`` give a figure that has no limit. A check exits with 0 when every
item is met, 1 when an item is missed, and 2 when it cannot run. A missing
or empty input file, a line that cannot be parsed, a design that holds none
of the objects to be measured, an unknown cell and a crash all end as 2, so
a check that did not run never reads as a pass.

Running the checks
------------------

The targets are in ``scripts/checks.mk``, and the ones that run the
simulator are in ``tools/checks.mk``, which it includes. Logs go to
``build/checks/``.

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Holds
   * - ``check-floorplan-ipf_bank``
     - placed bank DEF, synthesized bank netlist, ``flow/ipf_bank/config.mk``
     - utilization, keep-outs, pin edges, macro arrangement, routing layers,
       scan chains
   * - ``check-floorplan-basalt_ipf``
     - placed top DEF, ``flow/basalt_ipf/config.mk``
     - outline, bank row, channels, pin edges, routing layers, scan chains
   * - ``check-pins``
     - placed top DEF, ``flow/basalt_ipf/pin_order.txt``
     - the north-edge pins in the written order, bit for bit
   * - ``check-vt-ipf_bank``, ``check-vt-basalt_ipf``
     - synthesized netlist and placed DEF of the level
     - SLVT share of cells
   * - ``check-xprop``
     - RTL
     - no control output unknown after reset
   * - ``check-scan-ipf_bank``, ``check-scan-basalt_ipf``
     - netlist written from the placed DEF of each level
     - a pattern shifted through every chain
   * - ``check-counters``
     - RTL of the counter unit
     - every event counter counts through its wrap
   * - ``check-flat-timing``
     - final DEFs of both levels, both levels' constraints
     - setup and hold slack through every port of every bank copy, at the
       slow and the fast corner
   * - ``scripts/check_disk.sh``
     - free space on the build's file system
     - at least 40 GB (``CI_MIN_FREE_GB``) before CI starts
   * - ``check-selftest``
     - bad inputs made from the good ones
     - every check misses its bad input
   * - ``ci-checks``
     - as above
     - the placed-design checks that CI runs

The input paths are make variables (``CHECK_ipf_bank_PLACED``,
``CHECK_basalt_ipf_SYNTH``, ``CHECK_PINS_DEF`` and so on), so a check can be
pointed at a later stage of the flow, such as the routed DEF, from the
command line. The floorplan checks read the DEF with OpenROAD's database in
Python, and the flow's settings through the flow's own ``print-`` targets, so
the values are the ones the flow sees. The other checks are plain Python on
the DEF or the netlist.

Floorplan and scan targets
--------------------------

The floorplan check holds a placed level to the targets of the specification
(Targets, Floorplan, Test). It runs on the placed DEF, after the scan chains
are stitched, and fails when the chains are not yet stitched.

.. list-table:: Bank items
   :header-rows: 1

   * - Item
     - Limit
   * - starting utilization
     - 63% within one point
   * - keep-out of each macro
     - wider than 0 on every side that faces the core
   * - signal pins
     - all on the north edge
   * - scan pins (``scan_en``, ``scan_in``, ``scan_out``)
     - all on the south edge
   * - data SRAMs (fakeram_256x128)
     - four, lower edges within 10 um of the core's lower edge, in one row,
       side by side
   * - each pair of data SRAMs, from the west
     - pins facing each other, one mirrored about the vertical axis
   * - tag SRAMs (fakeram7_64x28)
     - four, lower edge at or above the middle of the core
   * - ``MAX_ROUTING_LAYER``
     - M6
   * - signal pins and routed signal wires above M6
     - none
   * - chains 0 to 3
     - ``scan_in[c]`` reaches ``scan_out[c]`` through scan flops, clocked from
       ``clk``
   * - flops without scan, scan flops on no chain
     - none
   * - scan enables of scan flops and clock gates
     - all driven from ``scan_en``

The starting utilization is the area of the synthesized netlist over the
core area of the placed DEF. Every flop is counted at the size of the scan
twin that replaces it after the floorplan, and the macros are counted, as the
floorplan counts them (Specification, Bank outline). Taps, fill and decap
cells are left out. The core area does not change after the floorplan, so
the placed DEF gives the floorplan's core.

A keep-out is the widest of the instance halo, a hard placement blockage
along the macro's edge, and the gap between the macro's edge and the nearest
row, since the tap script cuts rows back around each macro. A side with no
row beyond it, such as a side on the core boundary, needs no keep-out.

A macro's pins face the edge on which the mean position of its signal pins
lies, taken from the placed pin shapes. A pair faces when the west macro's
pins are on its east side and the east macro's on its west side.

.. list-table:: Top items
   :header-rows: 1

   * - Item
     - Limit
   * - outline width over height
     - 1.8 to 2.2
   * - bank instances
     - four, ``u_bank0`` to ``u_bank3`` from west to east
   * - banks in one row
     - one north edge
   * - bank orientation
     - one orientation for all four, R0 or MY (north edge up)
   * - channel between neighbouring banks
     - 0 to 12 um
   * - strip above the banks
     - taller than 0
   * - wide interfaces (``fetch*``, ``l2_*``)
     - all on the north edge
   * - ``launch_*``, ``cfg_*``, ``rst_n``
     - all on the west edge
   * - ``clk``, ``scan_*``
     - all on the south edge
   * - any other signal pin
     - none
   * - fetch port registers (input, return and output of each port)
     - within 60 um of every pin that each serves
   * - ``MAX_ROUTING_LAYER``
     - M7
   * - signal pins and routed signal wires above M7
     - none
   * - chains 0 to 3 on ``clk``, chain 4 on ``cfg_clk``
     - ``scan_in[c]`` reaches ``scan_out[c]`` through scan flops of its clock
   * - bank chains, ``scan_in[5 + 4b + c]`` and ``scan_out[5 + 4b + c]``
     - reach ``u_bank<b>/scan_in[c]`` and leave ``u_bank<b>/scan_out[c]``
   * - flops without scan, scan flops on no chain
     - none
   * - scan enables of scan flops, clock gates and banks
     - all driven from ``scan_en``

A chain is traced from its input port. At each net the trace passes through
buffers, inverters and lockup latches and must reach exactly one scan input
(the ``SI`` pin of a scan flop or a bank's ``scan_in`` pin) or the output
port that ends the chain. No end is a broken chain, and more than one is a
fork. The trace counts the flops and the inversions on the way, so the
chain's length and polarity are printed. A clock is traced back from each
flop's clock pin through clock buffers and clock gates to a port.

The port registers are found from each fetch port's pins as the
specification defines them (Specification, Port registers): forward from each
request pin through gates to the data inputs of flops, and back from each
return and ready pin through buffers and inverters to the flop that drives
it. The crossbar stage behind the output registers is not traced. The
distance is taken from each register's centre to the centre of each pin that
it serves, along x and y, and each port has an item for each kind of
register (input, ready and output), with the farthest register against that
kind's limit. A pin with no register misses, and a port with no register of
one kind stops the check. The self-test moves port 2's output registers 150
um west and sees that port's output item miss.

Open items. ``scripts/open_items.txt`` lists the misses of this check that
stay open, each with the value recorded on the signed-off layout and its
reason. A listed item reads OPEN, not MISS, while its value is no worse than
the recorded one; a worse value misses, a listed item that is met misses,
and a listed item that the check does not measure stops it. The self-test
runs the top's check on the moved output registers with that item listed
below its figure, which misses, and with a met item listed, which misses.
Each open item is also in the README.

Wires above the routing limit can only be seen once the level is routed.
Sign-off's routing check judges them on the final database, and this check
judges whatever wires the given DEF holds, so on a placed DEF it counts
none.

North-edge pin order
--------------------

``check_pin_order.py`` reads the pin shapes of the top's DEF and sorts the
pins whose shapes touch the die's upper edge by their x position. It reads
the north lines of ``flow/basalt_ipf/pin_order.txt``, in which a bus
``name[a:b]`` stands for bits a to b in that order, and compares the two
lists position by position. It misses on a listed pin that is not in the
design or not on the north edge, a north-edge pin that is not listed, two
pins at one x position, and any position at which the placed pin differs
from the written one. It prints the first differing positions and the x
range of each group. The west edge is not held to its written order, since
the specification fixes only the north edge.

Threshold flavours
------------------

``check_vt.py`` counts the standard cells of a netlist, through its
hierarchy, or of a DEF. A cell is SLVT, LVT, RVT or SRAM by the suffix of its
name (``_SL``, ``_L``, ``_R``, ``_SRAM``). Macros (LEF class BLOCK, such as
the SRAMs and, at the top, the banks) and physical-only cells (LEF classes
CORE SPACER, CORE WELLTAP, CORE ANTENNACELL and ENDCAP: taps, fill and
decap) are left out and counted apart. The share of SLVT cells must be at
most 35% of the standard cells that remain. A cell whose master has no LEF
or no flavour suffix stops the check. Each level is counted on its own, so
the top's figure leaves out the cells inside the banks.

Four-state simulation
---------------------

``tests/checks/xprop_tb.sv`` runs ``basalt_ipf`` in the simulator in four
states, with the kit's clock-gate model and the project's SRAM models, from
unknown register contents. It holds both resets low for 20 core cycles and
then releases them. The core clock runs at 851 ps and the configuration
clock at 5 ns, offset so that their edges do not line up. Every input is
driven to a known value throughout.

From the third rising edge of each clock on, the bench samples at every
falling edge every ready, valid and acknowledge output: ``fetchP_req_ready``
and ``fetchP_rsp_valid`` of each port, ``l2_req_valid`` and ``launch_ready``
on the core clock, and ``cfg_ack`` on the configuration clock. While a valid
or acknowledge is high it also holds its payload (``fetchP_rsp_wave``,
``fetchP_rsp_line``, ``l2_req_data``, and ``cfg_rdata`` for a read) to known
values. ``scan_out`` must not float. It may be unknown in functional mode,
because the last flop of a chain need not be reset, so its unknown
bit-cycles are only reported.

The traffic runs for about 860 core cycles after the reset: the tag walk and
idle cycles, five register accesses, a launch, a miss on each fetch port, the
fills that the bench returns as the L2 side with a credit for each request,
hits on the same lines, and a counter read. The check needs at least 500
checked core cycles and 50 checked configuration cycles. A transfer that is not taken within 600 cycles is
a miss of the check, because the control outputs would not have been seen
in use. The item list ends with the number of responses, which must be more
than none.

``make check-xprop-xidle`` runs the same bench with every payload input
unknown while its valid is low, a harder case than the specification asks
for. It is a probe, not a target. ``make check-xprop-bank-netlist`` runs the bench
on the RTL of the top with the synthesized bank netlist in all four places,
and ``make check-xprop-netlist`` on the synthesized netlists of both levels,
each with the kit's cell models and every flop starting unknown.

Event counter wrap
------------------

The specification's event counters are 32 bits wide and wrap. A counter
wraps after 2^32 events, about 3.7 s at one event a cycle, and no port can
write or preset one, so the sign-off bench cannot reach the wrap, and it may
not reach inside the design either. ``tests/checks/counter_wrap_tb.sv`` runs
the counter unit ``ipf_counters`` alone, with the kit's clock-gate model. It
presets each of the 24 count registers by name to ``fffffffe``, while its
clock gate is closed, and then sends events on the bank inputs: one on the
even counters, one on all, two on all and 37 on all, one a cycle. After
each step it reads every counter of every bank through the registered read
port, counters 6 and 7 included, which read 0, against the count that it
expects. Each counter thus passes ``ffffffff``, 0 and 1. 192 reads must be
checked, and each must match.

The preset is a write into the design that no port makes, so the check
shows the wrap of the count and nothing else: the events' path from the
bank pins to the counter unit and the read path through the register port
are the sign-off bench's (its counter reads in every test).

Scan shift simulation
---------------------

``tests/checks/scan_tb.sv`` shifts through every chain of a level at the
same time, on a netlist written from the level's placed DEF, with the kit's
cell models and the project's SRAM models. For the top, the bank's netlist is
read as well, so the bank chains are shifted from the top's scan pins through
the banks. Both clocks run at the 10 ns shift period from one source, with
``scan_en`` high.

Every flop starts unknown and zeros are shifted in, so a chain's output turns
known exactly when the zeros have passed its length. That cycle gives the
chain's length and the value gives its polarity. A pseudo-random pattern of
128 bits then follows, and every bit must come out the chain's length later
with that polarity. The check misses a chain whose output stays unknown,
turns known at once, or gives a wrong bit, and a polarity other than the
expected one. The lengths of all chains must add up to the number of scan
flops in the netlist, so no flop is skipped or counted twice.

The stitching joins each scan flop's ``QN`` to the next flop's ``SI`` with
no inverter, and SDFH has only ``QN``, so a chain inverts when its length is
odd. The bench expects that polarity (``CHECK_SCAN_POLARITY = parity``).

The run-time copy of the kit's cell models gives each flop's output 10 ps of
delay. With zero delays everywhere, a flop behind a shallower branch of the
clock tree updates before a neighbour behind a deeper branch samples it, and
the simulation loses bits that the silicon would keep.

Flat timing
-----------

``scripts/flat_timing.tcl`` times the top with all four bank copies in one
flat session, one session for each corner. The netlists of both levels are
written from their final DEFs, and each level's parasitics are extracted from
its own final DEF with the platform's extraction rules. The bank's
parasitics are read once for each copy (``read_spef -path u_bank<b>``). The
libraries are the cell and SRAM libraries of both levels' flow settings for
the corner, without the bank's own timing views. The top's constraints are
read in functional mode with propagated clocks and with the clock tree marked
as built, so that the top's port delays count from the mean clock arrival as
they do in sign-off. That mean is taken over the top's own registers, as the
top's sign-off takes it with the banks as timing views. Over the whole flat
design the banks' 51,000 registers would pull it about 70 ps earlier, and the
top's output budgets would then be judged against a reference that no level
uses.

Each bank copy is then held to the port budgets of
``constraints/ipf_bank.sdc`` in functional mode. For every port group and
copy the check gives four figures at the bank edge, two for the setup side
and two for the hold side, and judges them against the group's maximum and
minimum budget at both corners. The edge is taken at the far end of the net
that crosses the bank boundary: the bank's own input pins on that net for an
input, and the pins outside the bank on that net for an output.

.. list-table::
   :header-rows: 1

   * - Figure
     - Formula
     - Must be
   * - latest arrival, input
     - max A\ :sub:`late`\ (p) - C\ :sub:`late`
     - at most the max budget
   * - earliest arrival, input
     - min A\ :sub:`early`\ (p) - C\ :sub:`early`
     - at least the min budget
   * - outside delay, output
     - C\ :sub:`late` + T - U\ :sub:`setup` - min R\ :sub:`setup`\ (q)
     - at most the max budget
   * - earliest outside delay, output
     - C\ :sub:`early` + U\ :sub:`hold` - max R\ :sub:`hold`\ (q)
     - shown, not judged

Here p runs over the bank's pins on the nets of the group's ports and q over
the pins outside the bank on them. A\ :sub:`late` and A\ :sub:`early` are
the latest and earliest arrival at a pin over rise and fall, from every path
that reaches it. R\ :sub:`setup`\ (q) is the latest time at which the signal
may reach q, its late arrival plus its setup slack, and R\ :sub:`hold`\ (q)
the earliest, its early arrival less its hold slack. C\ :sub:`late` and
C\ :sub:`early` are the means of the late and early clock arrival over the
copy's registers, without its SRAMs. T is the clock period (851 ps) and U
the clock uncertainty of the bank's constraints (25 and 8 ps).

The outside delay therefore holds the wires and cells from the bank edge to
the capturing register, its setup time, and the offset of its clock from the
bank's mean, as the output budget does. The bank's own sign-off needs an
output at its pin by C\ :sub:`late` + T - U\ :sub:`setup` less the max
budget, and the flat design needs it by R\ :sub:`setup`, so the bank's
budget holds in the flat design exactly when the outside delay is within it.
The same holds for the latest and earliest arrival of an input.

The earliest outside delay of an output is shown and not judged. Some of
the top's registers that take the responses, misses and events clock up to
41 ps later than the bank's early mean at the slow corner and 20 ps at the
fast one, so those outputs need a negative min budget. One value can't
serve both corners, because the bank's outputs leave only 28 ps after its
mean at the fast corner, and a min budget of -45 ps left 20 ps of hold
violations on 500 bank outputs there. The hold of these paths is judged in
the flat design by their hold slack instead.

The setup figures count from the
late mean and the hold figures from the early mean, because the bank's
constraints count each budget from a reference register, and the timer takes
that register's late clock arrival in a setup check and its early arrival in
a hold check.

A port group is a bus of the bank (``slot_line`` stands for all its bits).
A bus whose bits carry different budgets is split, and the row names its
bits. Each row gives the verdict, the copy, the direction, the group, the
latest arrival (for an output the outside delay) against the max budget, the
earliest against the min budget, and the worst setup and hold slack through
the group's pins. A row misses when a figure lies outside its budget, when a
slack is negative, when the group has no budget, or when no path passes
through pins that are joined at the top, and it then names each reason.
``clk``, and ``scan_en``, which the functional mode holds at 0, carry no data
path and are only listed, and so is a port group whose nets join nothing
else at the top (``rsp_port``, which the top does not read). The design's
worst setup and hold slack close the list, and the three worst paths of each
kind are in the log.

The budgets are read by running the bank's constraints in a child
interpreter, which records the port delays in their order, the clock ports,
the ports held by case analysis and the clock uncertainty, and ignores every
other command. For each port the last delay that matches it counts, as in
the timer, so the check follows however the constraints group the ports.
``IPF_MODE`` is set to ``func`` inside the child, because the
layout tool's child interpreters do not see an environment variable set in
the parent, and would read the layout mode's budgets with their tree charge.
A delay that is not a number, an option other than ``-max``, ``-min``,
``-clock``, ``-reference_pin`` and the latency flags, a mode other than
``func`` or constraints without a port delay or uncertainty end the check
as one that cannot run.

The logs go to ``FLAT_OUT`` (``build/checks/flat`` unless it is given), and
the self-test's bad inputs to its ``bad`` folder. The session runs in the
layout tool's timer, which takes OpenSTA's commands, and ``tools/README.rst``
names the tool. The script also ran unchanged in OpenSTA on the inputs of
the results below at the slow corner, in about 9 minutes against 20 seconds.
Every row had the same verdict there, but some output figures differed by
up to 46 ps (``scan_out``, ``offer_fill``), and the design's setup slack was
40.4 ps against 35.5 ps.

Bad inputs
----------

``make check-selftest`` runs each check on a bad input made from its good
input and passes only when the check exits with 1 and misses the named item.
``scripts/make_bad_def.py`` changes a DEF through the database and
``scripts/make_bad_netlist.py`` changes a netlist as text.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Item that must miss
   * - floorplan, bank
     - ``slot_valid`` moved to the east edge
     - pins on the north edge
   * - floorplan, bank
     - the second data SRAM from the west mirrored
     - pair mirrored
   * - floorplan, bank
     - chain 1 cut at the ``SI`` of its middle flop
     - chain 1
   * - floorplan, bank
     - a config that sets ``MAX_ROUTING_LAYER`` to M7
     - ``MAX_ROUTING_LAYER``
   * - floorplan, bank
     - the routed DEF with one signal net rerouted on M7
     - signal nets routed above M6
   * - floorplan, top
     - ``u_bank3`` moved 10 um east
     - channel ``u_bank2 u_bank3``
   * - floorplan, top
     - ``launch_valid`` moved to the north edge
     - pins on the west edge
   * - floorplan, top
     - ``u_bank2`` mirrored
     - banks in one orientation
   * - floorplan, top
     - chain 4 cut at the ``SI`` of its middle flop
     - chain 4
   * - floorplan, top
     - ``u_bank1/scan_in[0]`` disconnected
     - chain 9 in
   * - floorplan, top
     - the routed DEF with one signal net rerouted on M8
     - signal nets routed above M7
   * - pin order
     - ``fetch1_rsp_line[7]`` and ``[8]`` swapped
     - north-edge order
   * - threshold flavours
     - every second RVT and LVT cell renamed to SLVT
     - SLVT share
   * - four-state
     - ``launch_ready`` forced unknown for one cycle (``XPROP_INJECT``)
     - ``launch_ready``
   * - scan, each level
     - the ``SI`` of the middle scan flop of the netlist tied low
     - a chain
   * - event counter wrap
     - the counter unit with a count that stops at ``ffffffff`` instead of
       wrapping
     - the even counters' wrap
   * - flat timing
     - the bank's parasitics with every capacitance 50 times larger
     - setup, whole design
   * - flat timing
     - the max budget of ``fill_beat`` cut by 100 ps
       (``FLAT_BUDGET_CUT='fill_beat 100'``), beside a run without the cut
     - ``fill_beat`` above its max budget, with every other miss unchanged
   * - free disk space
     - a bar of 1,000,000 GB
     - disk space

Results
-------

The latest run of every check below was ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of commit d1b393f (Runs,
Launches and fetches in the order taken). All passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict and main figures
   * - floorplan, bank and top
     - 38 and 77 items met; the fetch ports' output registers 24.7 to 37.4 um
       from their pins (limit 60 um), input and ready registers 139.4 to
       359.7 um (limit 400 um)
   * - pin order
     - 2,576 of 2,576 north-edge pins in the written order
   * - threshold flavours
     - SLVT at most 16.0% of cells (the placed top)
   * - four-state
     - every control output known in 865 core and 145 configuration cycles
   * - scan
     - 4 chains and 12,860 stages in the bank, 21 chains and 72,943 stages
       at the top
   * - event counter wrap
     - 192 reads, every count through its wrap
   * - flat timing, slow
     - 142 items, none missed, none open; the responses of ``u_bank0`` to
       ``u_bank3`` at 610.3, 642.2, 638.9 and 646.0 ps against 700 ps;
       design setup +33.2 ps, hold +22.0 ps
   * - flat timing, fast
     - 142 items, none missed; design setup +183.7 ps, hold +7.6 ps

The event counter wrap check came after release 1.0 and was not part of its
run. On the RTL of release 1.0, which it reads unchanged, ``make
check-counters`` passed with 192 of 192 reads as expected, in under a second,
and ``make selftest-counters`` missed the even counters' wrap on the count
that stops at ``ffffffff``. CI runs it in ``ci-checks``.

The self-tests of the floorplan and flat timing checks were run again on the
same layouts in a working build and missed as they should (the moved output
registers of port 2 at 186.7 um, the fill beat's budget cut by 100 ps at
464.1 ps against 430, and heavy parasitics at -25,369.5 ps of setup). On
the same layouts, the flat timing check with the former list of open items
missed the three response rows once their budget was 700 ps, each as listed
but met (Runs, Response budget re-derived at 700 ps). The record of the
first full run follows.

The checks below were run on the RTL of commit a4ed79e and on the layouts
that the flow built from it in ``build/``, both levels from one bank layout.
The bank's and the top's routed DEFs are the flow's final stage outputs.
The flat timing rows were run with the budget check of the section above on
the signed-off layouts of commit fefdaab, against the budgets of commit
b8ba085.

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Verdict and main figures
   * - floorplan, bank
     - placed DEF, synthesized netlist
     - 38 items met: starting utilization 62.9% of 22,327 um², 920 pins
       north and 9 south, keep-outs of 1.08 um and more, data SRAMs in two
       facing pairs (MY, R0), tags 50.6 um above the middle, four chains of
       3,215 flops on ``clk``, 12,860 scan flops, none off a chain
   * - floorplan, bank
     - routed DEF
     - 38 items met, none of 58,385 routed signal nets above M6
   * - floorplan, top
     - placed DEF
     - 61 items met: outline 627.3 x 317.5 um (1.98), banks in one row in
       R0, channels of 9.94 to 10.37 um, strip 153.4 um, 2,576 pins north,
       99 west and 44 south, chains 0 to 3 of 5,323 to 5,324 flops on
       ``clk`` and chain 4 of 82 flops on ``cfg_clk``, all 16 bank chains
       reach their pins
   * - floorplan, top
     - routed DEF
     - 61 items met, none of 137,739 routed signal nets above M7
   * - pin order
     - placed and routed top DEFs
     - 2,576 of 2,576 north-edge pins in the written order
   * - threshold flavours, bank
     - synthesized netlist, placed DEF
     - SLVT 4.4% of 44,975 cells, and 6.4% of 48,983 cells
   * - threshold flavours, top
     - synthesized netlist, placed DEF
     - SLVT 6.8% of 87,851 cells, and 12.7% of 102,805 cells
   * - four-state
     - RTL, and RTL with ``+xidle``
     - every control output known in 865 core and 145 configuration
       cycles, 15 transfers and 8 responses
   * - four-state
     - top RTL with the synthesized bank netlist, and both synthesized
       netlists
     - the same
   * - scan, bank
     - netlist of the placed bank
     - four chains, 12,860 stages, 128 bits each, polarity as expected
   * - scan, top
     - netlists of the placed top and bank
     - 21 chains, 72,815 stages, 128 bits each, polarity as expected
   * - flat timing, slow
     - routed DEFs of both levels
     - 140 port group rows, 26 missed, every slack positive; design setup
       +35.5 ps, hold +14.2 ps
   * - flat timing, fast
     - routed DEFs of both levels
     - 140 port group rows, 23 missed, every slack positive; design setup
       +191.7 ps, hold +6.7 ps

Every bank input lies within both of its budgets in all four copies at both
corners. The latest arrivals closest to their budgets are ``fill_data`` of
``u_bank0`` (614.6 of 630 ps), ``inval_req`` of ``u_bank3`` (567.7 of
600 ps) and ``slot_line`` of ``u_bank3`` (676.6 of 700 ps) at the slow
corner. The earliest arrivals closest to theirs are ``scan_in`` (15.7 to
21.4 ps against 0) and ``slot_kind`` of ``u_bank1`` (50.8 against 40 ps) at
the fast corner. Every miss is on an output, and the bank's slack makes up
for each of them, so flat timing still closes.

.. list-table::
   :header-rows: 1

   * - Group
     - Figure
     - Copies
     - Slow
     - Fast
     - Budget
   * - ``rsp_line``
     - outside delay
     - ``u_bank0``, ``u_bank1``
     - 651.4, 636.8 ps
     - met
     - 600 ps
   * - ``inval_done``
     - outside delay
     - ``u_bank3``
     - 625.2 ps
     - met
     - 600 ps
   * - ``scan_out``
     - outside delay
     - all four
     - 391.9 to 403.4 ps
     - 309.2 to 313.8 ps
     - 200 ps
   * - ``entry_freed``
     - earliest outside delay
     - ``u_bank0``, ``u_bank2``, ``u_bank3``
     - -13.9, -27.1, -14.4 ps
     - -7.0, -11.2, -0.8 ps
     - 0
   * - ``event_*``
     - earliest outside delay
     - ``u_bank0`` (all six), ``u_bank1`` (``event_hit``,
       ``event_fill_dropped`` and both prefetch events)
     - -14.2 to -21.5 ps
     - -5.1 to -11.6 ps
     - 0
   * - ``rsp_valid``, ``rsp_retry``
     - earliest outside delay
     - ``u_bank1``
     - -12.7, -15.8 ps
     - -7.2, -8.7 ps
     - 0
   * - ``miss_valid``, ``miss_prefetch``, ``miss_entry``, ``miss_line``
     - earliest outside delay
     - ``u_bank2``
     - -28.7 to -40.8 ps
     - -14.2 to -20.4 ps
     - 0

The outside delay of ``scan_out`` holds the top's own 200 ps budget on its
scan output ports, so it cannot meet a bank budget of 200 ps. The earliest
outside delays fall below 0 where the capturing register of the top clocks
later than the bank's early mean by more than the path to it, less its hold
time.

Every bad input of the table above was run on these inputs and was missed as
it should be, the flat timing ones on the layouts of commit fefdaab. The
lines below are the self-test's own.

.. code-block:: text

   bank_pin.log: MISS pins on the north edge 919 of 920
   bank_mirror.log: MISS pair ... mirrored MY, MY
   bank_chain.log: MISS chain 1 1607 flops
   bank_layer.log: MISS MAX_ROUTING_LAYER M7 limit M6
   bank_wire.log: MISS signal nets routed above M6 1 of 58385 routed
   top_channel.log: MISS channel u_bank2 u_bank3 19.94 um limit 0 to 12 um
   top_pin.log: MISS pins on the west edge 98 of 99
   top_orient.log: MISS banks in one orientation MY, R0
   top_chain.log: MISS chain 4 41 flops
   top_bank_chain.log: MISS chain 9 in 0 flops
   top_wire.log: MISS signal nets routed above M7 1 of 137739 routed
   pins_swapped.log: MISS north-edge order, bit for bit 2 of 2576 positions differ
   ipf_bank_slvt.log: MISS SLVT share of cells 52.2 % of 44975
   basalt_ipf_slvt.log: MISS SLVT share of cells 53.4 % of 87851
   xprop_inject.log: MISS launch_ready 1 unknown cycles
   ipf_bank_scan.log: MISS chain 2 212 stages, 62 of 128 bits wrong
   basalt_ipf_scan.log: MISS chain 0 715 stages, 62 of 128 bits wrong
   flat_heavy.log: MISS setup, whole design -20128.2 ps limit >= 0 ps
   flat_cut.log: MISS u_bank0 input fill_beat 495.0 of 430 432.9 of 0 setup 52.6 hold 474.6 ps 65.0 ps above the max budget
   flat_cut.log: every other miss as in flat_uncut.log

Limits and weaknesses
---------------------

The floorplan check reads the placed DEF, not the floorplan database, which
the flow writes in a form that OpenROAD's reader does not take. The
utilization is therefore rebuilt from the synthesized netlist and the placed
core, and not read from the floorplan itself. The band of one point, the
10 um of the south-edge row and the quarter-width rule of a pin edge are
this check's readings of the specification's words, not limits of the
specification.

The chain trace knows buffers, inverters, lockup latches and clock gates by
their master names (BUF, HB, INV, CKINV, DLL, DHL, ICG). A repeater of
another name on a chain would read as a broken chain, a false miss rather
than a false pass.

The scan simulation runs without timing, so it shows the chains' order and
connection, not that they shift at 100 MHz. Timing of the shift mode is
sign-off's.

The four-state bench sees the block from its ports only. An unknown inside
the block that never reaches a control output is not found, and the traffic
is short, so states that only a long run reaches are not covered. It has no
run on the final netlists, only on the synthesized ones.

Flat timing runs in functional mode only, since shift-mode timing and each
level's own modes are sign-off's. Its parasitics come from OpenROAD's
extractor with the platform's single set of extraction rules, so both
corners use the same wire values, and they are not sign-off's own
extraction. The bank edge is taken at the far end of the net that crosses
it, so the bank's stub of that net counts outside the bank for an input and
inside it for an output, where the bank's own sign-off draws the line at its
pin. A required time is read as a pin's arrival plus its slack, the worst
over every path through the pin, which can differ by the spread of clock
reconvergence credit between the launching registers. The figures count from
the mean clock arrival of the bank's registers, while the bank's sign-off
counts from the register nearest that mean. The budgets are read by running
the bank's constraints with every command but the port delays, the clocks,
the case analysis and the uncertainty ignored, so a budget set in another
way would be missed. A port without a budget then misses, and the check
cannot run when it finds no port delay at all. The self-test cuts a max
budget only, so the judgement against a min budget is seen to miss on the
layout itself (the earliest outside delays of the table above) and not on a
bad input.
