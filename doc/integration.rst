Integration Notes
=================

Basalt-IPF is delivered as one hardened block, ``basalt_ipf``, which contains
four placed copies of the hardened bank partition ``ipf_bank``. It is built in
ASAP7 for a core clock of 851 ps at the SS corner. The block serves the four
wave schedulers of a shader cluster on its north edge and reaches L2 on the
same edge. Its ports and registers are given in the Interface document and
its design in the Specification. These notes list the views handed to the
chip team and what the block expects of its neighbors.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Contents
   * - GDS
     - ``basalt_ipf``, ``ipf_bank``
     - final layout, the top merged with its banks and SRAM macros
   * - Abstract (LEF)
     - ``ipf_bank``
     - outline, pins and routing blockages up to M6
   * - Liberty
     - ``ipf_bank``
     - port timing at the slow, typical and fast corners, one file per corner, each written in a session of its own
   * - Netlist
     - ``basalt_ipf``, ``ipf_bank``
     - final Verilog netlist after routing
   * - SPEF
     - ``basalt_ipf``, ``ipf_bank``
     - extracted parasitics, one file per corner
   * - SDC
     - ``basalt_ipf``, ``ipf_bank``
     - constraints for each mode (``func`` and ``shift``)
   * - Port budgets
     - ``ipf_bank``
     - the Port Budgets document
   * - Pin order
     - ``basalt_ipf``
     - North-edge pin order below
   * - Flat timing report
     - ``basalt_ipf``
     - setup and hold across both levels with extracted parasitics, with each
       partition port's flat slack beside its budget

Every view is built from the repository and the installed tools, and none is
committed. The Makefile is planned to build them all with ``make handoff``,
which first runs the targets of the two levels (``make ipf_bank`` and
``make basalt_ipf``). These target names, and the folder under ``build/``
that receives the views, follow from the flow and are confirmed here when it
builds them.

The SRAM macros have a typical Liberty view only, so the SRAM timing in every
view is an estimate.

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

The two clocks are asynchronous to each other. The port budgets count from
the mean clock arrival at the block's port registers, so the chip's clock tree
must deliver the neighbors' clocks at the same mean time. The block's clock
insertion delay follows from the clock tree of the first routed top and is
entered here from that run.

``rst_n`` and ``cfg_rst_n`` are active low and must be synchronous to their
own clocks at the pins. The block registers each once but does not
synchronize it. Either domain can be reset alone. Every ready and
acknowledge of a domain falls at the edge at which its reset input is first
sampled low and stays low while the reset is low. A transfer that completes
at that edge is discarded without a response.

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

The chain lengths follow from scan insertion and are entered here from that
run. The SRAMs are not on any chain, and the block has no memory built-in
self-test.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. The top's grid has M8
and M9 straps 1.8 um wide every 6 um for each rail, with its supply pins on
M9, and reaches each bank's M6 supply pins through M7 straps every 5.4 um.
The banks route nothing above M6, and the top routes signals up to M7.

The block expects the chip's supply bumps on its M9 straps. The analysis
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
851 ps and the typical corner, each bank takes 45.7 mW and the block 231 mW
(sign-off power checks of both levels).

Sign-off
--------

Both levels were run through every check of the sign-off command, the bank
first, on the layouts built from commit 979f2a0 (Runs, First whole sign-off
of both levels), and again by ``make signoff`` on a clean checkout of commit
230341e, which rebuilt the same layouts (Runs, Whole sign-off from a clean
checkout). The table gives each level's result and its main figure.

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
     - 100% and 100%, two unreachable arms excluded with their reasons
   * - Mutants, all modules and control logic
     - 28 of 30 and 18 of 20
     - 27 of 30 and 17 of 20
   * - Equivalence of the final netlist to the synthesized one and the RTL
     - passed
     - passed
   * - Clock-domain crossings
     - passed (one clock)
     - passed, four listed crossings of the register port
   * - Setup and hold, both modes, every corner
     - +10.9 and +6.9 ps
     - +30.8 and +6.4 ps
   * - Port-register clock skew
     - 20.0 ps against 42.55 ps
     - 18.9 ps against 42.55 ps
   * - Slew, capacitance and fanout
     - passed
     - passed
   * - Placement, routing and power grid
     - passed, no router violation
     - passed, no router violation
   * - Static IR drop, worse rail
     - 0.58% against 1.0%
     - 1.35% against 1.5%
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
     - slow +35.3 and +13.0 ps, fast +191.6 and +6.6 ps
     - the same run
