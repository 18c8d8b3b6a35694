Integration Notes
=================

Basalt-IPF is delivered as one hardened block, ``basalt_ipf``, which contains
four placed copies of the hardened bank partition ``ipf_bank``. It is built in
ASAP7 for a core clock of 851 ps at the SS corner. The block serves the four
wave schedulers of a shader cluster on its north edge and reaches L2 on the
same edge. Its ports and registers are given in the Interface document and
its design in the Specification. These notes give the views handed to the
chip team, how each was checked, and what the block expects of the chip.

Outline and pins
----------------

The block is a rectangle of 627.264 x 317.52 um with its long edge north,
and the bank is 147.744 x 155.52 um. The four banks stand in one row under
the top's strip, ``u_bank0`` to ``u_bank3`` from west to east, all in the
same orientation. Every signal pin is 0.024 x 0.084 um.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - north
     - M5
     - every wide interface, 2,576 pins in the order given below
   * - west
     - M4
     - wave launch, the register port, ``cfg_clk``, ``cfg_rst_n`` and ``rst_n``
   * - south
     - M5
     - ``clk`` at x = 313.644 um, ``scan_en`` and the 21 scan pins
   * - all
     - M8, M9
     - ``VDD`` and ``VSS`` straps

Hand-off views
--------------

``make handoff`` builds every view into ``build/handoff`` from the final
databases of both levels, and reads each back with the tool that will use
it. It first runs the flow of both levels and the flat timing check.
``build/handoff/manifest.tsv`` lists every file with its size, its SHA-256
and the commit that built it, marked ``-modified`` when tracked files
differed from that commit. The logs of the read-back checks are in
``build/handoff/checks`` and those of the views in ``build/handoff/logs``.
None of these files is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Files in ``build/handoff/LEVEL``
     - Contents
   * - GDS
     - ``ipf_bank.gds``, ``basalt_ipf.gds``
     - final layout, the top merged with the bank layout
   * - Abstract
     - ``ipf_bank.lef``, ``basalt_ipf.lef``
     - outline, pins, obstructions over the whole outline up to M6 (bank)
       or M7 (top), supply pins on M6 (bank) or on the M8 and M9 straps
       (top)
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - port timing at the SS, TT and FF corners
   * - Netlist
     - ``ipf_bank.v``, ``basalt_ipf.v``
     - final Verilog netlist after routing, the top with the bank as a cell
   * - SPEF
     - ``ipf_bank.spef``, ``basalt_ipf.spef``
     - extracted parasitics
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode
   * - Port budgets
     - ``ipf_bank_budgets.csv``
     - each bank port or bus with its direction, width and budgets, from
       the functional SDC (``scan_en`` has its budget in the shift SDC)
   * - Pin order
     - ``basalt_ipf_pin_order.txt``
     - the written north-edge order, the list that the flow places from
   * - Flat timing
     - ``basalt_ipf_flat_timing_slow.log``, ``basalt_ipf_flat_timing_fast.log``
     - setup and hold across both levels with extracted parasitics, with
       every bank port's arrival and slack beside its budget for all four
       copies

The bank's abstract and timing views are the ones that the top was built
and signed off with. They are written from the routed bank one corner a
session, because with several corners loaded the fast view would take the
slow corner's clock-to-output, and from the constraints without their
driving cells, because the timing model would otherwise count the clock
port's driver into every arc. The top's views are written the same way
from the routed top and its hand-off parasitics, with the bank's view of
each corner. The constraints of the top name no switch for their driving
cells, so the command is set aside while they are read, and the log counts
the lines left out. The LEF writer blocks every used layer and gives the
supplies their M9 pins only. The script then opens M8 and M9 and adds the M8
straps to the supply pins, so that the chip's grid can meet the block on
either layer.

The SPEF of each level is extracted from its final DEF with the kit's
extraction rules and the platform's via resistances, as sign-off extracts
it. The rules have one corner, so the one file serves the SS, TT and FF
corners, as it does in sign-off. The SDC of each mode is written back by
the timer from the final netlist and these parasitics at the slow corner,
after the constraints have placed their port budgets. Every port delay then
counts from the clock arrival at one named register, the register nearest
the mean arrival at the slow corner, so the file needs none of the build
machine's scripts. Times are in ps and capacitances in fF, the units of the
kit's libraries.

Checks of the views
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - View
     - Check
     - Tool
   * - SDC
     - read on the final netlist and SPEF of the level in each mode at the
       slow and fast corners: no object that the file names is missing, no
       other warning, no unconstrained endpoint and no other setup warning
       of the timer. The worst setup and hold slack over the four sessions
       must lie within 10 ps of the level's sign-off figures.
     - OpenSTA
   * - LEF and GDS
     - cell name, outline against the die of the final DEF, pin count, no
       DEF pin without a label and no label that is not a DEF pin, every
       signal pin on its DEF layer and inside its DEF shape, the supply pin
       layers, and for the abstract the highest blocked metal. In the top's
       GDS the bank cell must hold its layout.
     - KLayout
   * - Liberty
     - each view read without warnings in a netlist of its own, with every
       port bit of the final netlist and its direction. At the slow and fast
       corners the view is timed with the level's functional SDC, each port
       delay moved from the reference register to the clock pin by that
       register's arrival from the SDC check at the same corner. Every
       non-constant port must be timed. The worst setup and hold slack of
       the input ports must lie within 10 ps of the final netlist's at that
       corner, and that of the output ports may be up to 10 ps better or,
       by the reference register's spread between early and late arrival
       and 10 ps, worse. The latest output arrival of the fast and typical
       views must be below 90% of the slow view's.
     - OpenSTA

The tolerance of the SDC check covers a reference register chosen at the
slow corner, where sign-off chooses one at each corner, and the libraries
of sign-off's own timing sessions. An output's check in the netlist removes the
pessimism of the clock path that its register shares with the reference
register, which a timing model cannot do, so the views read the output
ports worse by up to the spread of the reference register's arrival
(66.2 ps at the top's slow corner). The views are therefore safe on the
outputs and exact to a few ps on the inputs. A fast view that kept the slow
corner's clock-to-output would miss the fast netlist by more than 100 ps. ``make handoff-selftest``
runs each check once on a bad input and passes only when the check misses
the named item: a port name changed in the bank's SDC, the bank's SDC
without output delays, a sign-off record with the bank's setup figure
raised by 50 ps, a pin renamed in the bank's LEF, the bank's GDS against
the top's DEF, and the bank's slow view given as its fast one.

Read-back figures
~~~~~~~~~~~~~~~~~

The figures below come from the views and checks of ``make handoff``, run
on the clean checkout of commit b5f822d, release 1.0, right after its
``make signoff`` (15 min 24 s; its largest step, the top's abstract, took
1.6 GB resident). Its manifest marks every file as built at that commit. The
sign-off figures are those of the same checkout (Runs, Release 1.0). On the
clean clone of commit d1b393f, with the top laid out again, ``make handoff``
built and read back all 77 files and every check passed (24 min 29 s, 2.8 GB
resident at most), but its figures were not copied into this table, so the
top's column describes the layout of release 1.0. The SPEF of each level is extracted as
sign-off extracts it, from the same final DEF.

.. list-table::
   :header-rows: 1

   * - Check
     - ``ipf_bank``
     - ``basalt_ipf``
   * - SDC read-back, worst setup (func, SS) against sign-off
     - +11.6 against +10.1 ps
     - +22.5 against +22.1 ps
   * - SDC read-back, worst hold (func, FF) against sign-off
     - +7.5 against +7.5 ps
     - +6.0 against +6.0 ps
   * - SDC read-back, unmatched objects and unconstrained endpoints
     - none in either mode at either corner
     - none in either mode at either corner
   * - LEF and GDS against the DEF
     - 931 pins (929 signal pins on M5), outline 147.744 x 155.52 um,
       obstructions up to M6, supply pins on M6
     - 2,721 pins (2,719 signal pins on M4 and M5), outline 627.264 x
       317.52 um, obstructions up to M7, supply pins on M8 and M9, the bank
       cell merged
   * - Timing view at SS, input setup and hold against the netlist
     - +10.1 and +19.4 against +11.6 and +20.8 ps
     - +22.5 and +18.1 against +22.5 and +17.7 ps
   * - Timing view at SS, output setup and hold against the netlist
     - +5.7 and +42.5 against +22.4 and +54.6 ps
     - +82.2 and +55.1 against +106.2 and +93.0 ps
   * - Timing view at FF, input setup and hold against the netlist
     - +73.6 and +7.1 against +71.8 and +9.2 ps
     - +192.9 and +8.1 against +192.7 and +8.7 ps
   * - Timing view at FF, output setup and hold against the netlist
     - +54.3 and +23.6 against +63.9 and +29.7 ps
     - +223.4 and +19.4 against +243.1 and +42.3 ps
   * - Latest output arrival, SS, TT and FF views
     - 312.3, 232.9 and 189.0 ps
     - 873.9, 644.3 and 512.7 ps

What is estimated
~~~~~~~~~~~~~~~~~

The SRAM macros have a typical Liberty view only, and their timing in every
view and in sign-off is an estimate, derated by twice the on-chip variation
of the cells. Their power in the IR-drop analysis is the figure that the
specification assumes for each macro. The kit ships no layout for the
SRAMs, so ``fakeram_256x128``, ``fakeram7_64x28`` and ``fakeram_256x64``
are empty cells in both GDS files and the chip must merge their layout
itself. The top's timing views are written from the banks' own timing
views, not from the banks' netlists, so the flat timing report is the
reference for every path that crosses a bank edge.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - ``func``
     - ``shift``
   * - ``clk``
     - south, in the channel between banks 1 and 2
     - 851 ps
     - 10 ns
   * - ``cfg_clk``
     - west
     - 5 ns
     - 10 ns

The two clocks are asynchronous to each other. ``clk`` enters at the south
pin and climbs the channel between banks 1 and 2 to the middle of the strip,
where the tree starts. ``cfg_clk`` enters on the west edge beside the
register port. The port budgets count from the mean clock arrival at the
block's port registers.

The insertion delay from the clock pin to the port registers, the mean of
their clock arrivals, is given below at each corner (the top's whole
sign-off on the clean clone of commit d1b393f, clock check).

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 473.0 ps
     - 361.6 ps
     - 298.0 ps
   * - ``cfg_clk``
     - 86.7 ps
     - 65.6 ps
     - 53.8 ps

The port registers of ``clk`` lie within 17.6 ps of that mean at every
corner in the same run, against the limit of 42.55 ps. The chip's tree must
deliver the neighbors' clocks at the same mean time for the port budgets to
hold, and the hand-off SDC names the reference register of each clock.

``rst_n`` and ``cfg_rst_n`` are active low and must be synchronous to their
own clocks at the pins. The block registers each once but does not
synchronize it. After power-up each domain must be reset once, with its
clock running, before the block is used, because a register port domain
that is never reset can start with its request high and the core then makes
an access with an unknown word. Either domain can be reset alone, and no
order between the two is required. Every ready and acknowledge of a domain
falls at the edge at which its reset input is first sampled low and stays
low while the reset is low. A transfer that completes at that edge is
discarded without a response.

After a core reset the banks write all their tags invalid for 64 cycles.
Fetch ports, launch and register accesses are not taken until that walk has
ended. Every fetch outstanding at a core reset is lost and is not
answered. The hint table keeps its contents through every reset, and CONTROL
and the counters return to their reset values after a core reset.

L2 side
-------

The L2 side must meet these rules:

- It can hold 8 requests from the block in its queue. The block starts
  with 8 credits after every core reset and spends one on each request. The
  L2 side returns one credit, as one cycle of ``l2_req_credit`` high, when it
  takes a request off its queue, and never returns more credits than it
  received requests.
- It answers each request with one fill of two beats on consecutive cycles,
  beat 0 first, both carrying the request's fill ID. Fills are not
  interleaved. They may come in any order and as often as one beat every
  cycle.
- It sees the block's core reset. The block has no output that announces a
  reset, so the L2 side must take ``rst_n`` itself or be reset with the block.
- After a core reset it discards every request made before the reset, and
  sends no fill and returns no credit for any of them once the tag walk has
  ended, 64 cycles after the registered reset rises. Fills and credits that
  arrive during the reset or the walk are ignored.

Fill IDs carry no generation. A fill for a request made before a core reset
that arrives after the walk is taken for the new entry of the same ID, and
returns a wrong line. The discard rule above is the only guard against it.

The request word and the fill ID are given in the Interface document (L2
request channel).

Register port
-------------

The register port is a four-phase handshake on ``cfg_clk``. The requester
works through these steps:

1. It drives ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and raises
   ``cfg_req``.
2. It holds all four until ``cfg_ack`` is high. Read data is valid on
   ``cfg_rdata`` while ``cfg_ack`` is high.
3. It lowers ``cfg_req``.
4. It waits until ``cfg_ack`` is low before the next request.

The request and the acknowledge each pass a two-stage synchronizer, so an
access takes several cycles of each clock and has no fixed latency. An access
made during a core reset or its tag walk waits until the walk has ended. A
request that is still high then is made and acknowledged, so a write that had
already taken effect may take effect twice. A requester that still holds
``cfg_req`` when a core reset comes during the acknowledge can see
``cfg_ack`` fall and rise again for the same access. An access cut short by a
register port reset may or may not take effect and is never acknowledged.

North-edge pin order
--------------------

Every wide interface sits on the north edge, in the pin order of the
neighboring instruction-distribution block. The order below was written down
at RTL freeze and does not change after it. The pins run from west to east
in the order of the rows, and each bus runs from bit 0 upward. The placed
pins are checked against this order bit for bit, and the flow places them
from the same list (``flow/basalt_ipf/pin_order.txt``).

.. list-table::
   :header-rows: 1

   * - Order
     - Group
     - Signals, west to east
     - Pins
   * - 1
     - fetch port 0 return
     - ``fetch0_rsp_valid``, ``fetch0_rsp_wave[0:5]``,
       ``fetch0_rsp_line[0:511]``
     - 519
   * - 2
     - fetch port 0 request
     - ``fetch0_req_valid``, ``fetch0_req_ready``,
       ``fetch0_req_wave[0:5]``, ``fetch0_req_addr[0:33]``
     - 42
   * - 3 to 8
     - fetch ports 1 to 3, return then request for each
     - as for port 0, with the port's number in each name
     - 3 x 561
   * - 9
     - L2 request
     - ``l2_req_valid``, ``l2_req_credit``, ``l2_req_data[0:63]``
     - 66
   * - 10
     - L2 fill
     - ``l2_fill_valid``, ``l2_fill_beat``, ``l2_fill_id[0:7]``,
       ``l2_fill_data[0:255]``
     - 266

The north edge carries 2,576 pins in all.

The west edge carries, from north to south, ``launch_valid``,
``launch_ready``, ``launch_wave[0:5]``, ``launch_hint[0:8]``, then
``cfg_clk``, ``cfg_rst_n``, ``cfg_req``, ``cfg_write``, ``cfg_addr[0:11]``,
``cfg_wdata[0:31]``, ``cfg_ack``, ``cfg_rdata[0:31]``, and last ``rst_n``.
``clk``, ``scan_en`` and the top's own scan pins are on the south edge in the
channel between banks 1 and 2, and each bank's scan pins are on the south
edge under that bank.

Scan
----

The block is full scan with 21 chains, each within one clock domain. The
chains shift at 100 MHz on both clocks with ``scan_en`` high, and
``scan_en`` must be low in functional mode. The clock gates take their test
enable from ``scan_en``.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Chains
   * - 0 to 3
     - top, core domain
   * - 4
     - top, configuration domain
   * - 5 + 4b to 8 + 4b
     - bank b (``u_bank0`` to ``u_bank3``), chains 0 to 3

The chains of the current layouts (the flow's chain list of each level, on
the layouts signed off at commit d1b393f) hold 5,355, 5,355, 5,355 and 5,356
flops on chains 0 to 3, 82 on chain 4 and 3,215 on every bank chain, 72,943
in all. The scan flop has only an inverted output, so a chain inverts at
every flop and a chain of odd length returns the complement of its input.
The SRAMs are not on any chain, and the block has no memory built-in
self-test.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. The top's grid has M8
and M9 straps 1.8 um wide every 6 um for each rail, with its supply pins on
M9, and reaches each bank's M6 supply pins through M7 straps every 5.4 um.
The banks route nothing above M6, and the top routes signals up to M7.

The M9 straps run north to south and the M8 straps east to west, and the
abstract gives both as supply pins. The block expects the chip's supply
bumps on its M9 straps. The analysis
takes each rail's bumps 50 um apart in both directions, the two rails'
bumps staggered by 25 um, and each bump as a 16 um pad that feeds the M9
straps of its own rail under it (78 bumps on ``VDD`` and 65 on ``VSS``). A
chip whose bump map differs from this must run the drop analysis again with
its own.

The static IR-drop limit is 2.5% per rail, counted from the block's supply
pins, and is shared out as 1.0% in the bank and 1.5% at the top. Any drop in
the chip's grid above the block comes on top of it. The analysis assumes
2.0 mW for each fakeram_256x128, 1.2 mW for each fakeram_256x64 and 0.4 mW
for each fakeram7_64x28. With the activity of the testbench workload at
851 ps and the typical corner, each bank takes 46.1 mW and the block 234.9 mW
(sign-off power checks of both levels).

Sign-off
--------

Both levels were run through every check of the sign-off command with its
release bars, the bank first, by ``make signoff SIGNOFF_FLAGS=--release`` on
a clean clone of commit d1b393f, which rebuilt both levels from committed
files (Runs, Launches and fetches in the order taken). The bank's layout is
byte for byte that of release 1.0, and the top was laid out again. Both
ended in SIGNOFF PASS, with nothing open. The table
gives each level's result and its main figure.

.. list-table::
   :header-rows: 1

   * - Check
     - ``ipf_bank``
     - ``basalt_ipf``
   * - Testbench on the RTL
     - 15 items passed
     - 16 items passed
   * - Gate-level simulation, synthesized and final netlists
     - passed from three random starts and all ones
     - passed from three random starts and all ones
   * - Coverage, lines and branches
     - 100% and 100%
     - 100% and 100%, one unreachable arm excluded with its reason
   * - Mutants, all modules and control logic
     - 29 of 30 and 18 of 20
     - 27 of 30 and 16 of 20
   * - Equivalence of the final netlist to the synthesized one and the RTL
     - passed
     - passed
   * - Clock-domain crossings
     - passed (one clock)
     - passed, four listed crossings of the register port
   * - Setup and hold, both modes, every corner
     - +10.1 and +7.5 ps
     - +32.2 and +10.1 ps
   * - Port-register clock skew
     - 14.7 ps against 42.55 ps
     - 17.6 ps against 42.55 ps
   * - Slew, capacitance and fanout
     - passed
     - passed
   * - Placement, routing and power grid
     - passed, no router violation
     - passed, no router violation
   * - Static IR drop, worse rail
     - 0.58% against 1.0%
     - 1.36% against 1.5%
   * - DRC and LVS (the command draws the windows that the deck runs on and
       leaves out markers in rules that the kit's own blocks break; LVS
       traces metal to the cells' pins, since the kit has no LVS deck)
     - passed, the deck on 48 of the die's 240 windows
     - passed, the deck on 404 of the die's 2,016 windows
   * - Antennas
     - not applicable, the kit has no antenna rules
     - not applicable, the kit has no antenna rules
   * - Hardened block at its own level
     - not applicable
     - passed, the bank's whole run says PASS
   * - North-edge pin order (own check)
     - not applicable
     - 2,576 of 2,576 pins in order
   * - Flat timing across both levels (own check)
     - slow +33.2 and +22.0 ps, fast +183.7 and +7.6 ps; every bank port
       group inside its budgets in all four copies, the responses at 610.3
       to 646.0 ps against 700 ps
     - the same run

Limits of the checks
--------------------

- DRC runs the deck on the windows that the sign-off command draws, 48 of
  the bank's 240 and 404 of the top's 2,016, not on the whole die.
- The kit has no LVS deck. The sign-off command traces metal to the cells'
  pins instead, and the SRAM cells are empty.
- The kit has no antenna rules, so no antenna check was made at either
  level or across the bank edge.
- The SRAM timing and power are estimates from typical-only views.
- The hand-off SPEF is one extraction at the kit's single corner.
- The typical timing views are read and checked for their arcs, and not
  timed against a netlist.
- The timing views were checked in the functional mode only. The shift
  mode's SDC was read back on the netlists.
