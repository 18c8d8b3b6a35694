Port Budgets
============

Every port of ``ipf_bank`` is timed against a budget, so that the bank can be
closed alone and the top closed against its abstract. A budget is an external
delay in the bank's constraints, counted from the mean clock arrival at the
bank's registers, as the top's own budgets are. For an input it is the latest
time at which the signal reaches the bank pin. For an output it is the time
that the outside needs from the bank pin up to and including the setup of its
capturing register. The part left inside the bank is the period less the
setup uncertainty and the budget, 826 ps less the budget.

One set of budgets holds for all four copies. Every bank stands under the
strip with its north edge up and the same orientation, so a copy differs from
another only in its distance to the units of the strip. Each budget is set
for the farthest copy of its interface.

Distances and delays
--------------------

.. list-table::
   :header-rows: 1

   * - From the bank pins to
     - Farthest copy
     - Distance
   * - slot arbiter, middle of the strip
     - ``u_bank0``, ``u_bank3``
     - about 280 um (216 um along the strip, 60 um up)
   * - return register of the farthest port
     - ``u_bank0`` for port 3
     - about 250 um, half of the 490 um return path
   * - stream file and register port, west end
     - ``u_bank3``
     - about 500 um
   * - L2 interface and miss queues, east end
     - ``u_bank0``
     - about 500 um
   * - core reset register, west pins
     - ``u_bank3``
     - about 450 um

Repeated wiring across the strip is taken at 0.7 ps per um at the slow
corner. This is an estimate from the layout tool's repair of a single wire
between two flops 290 um apart (three repeaters, 265 ps with the clock to
output), and the top's flat timing replaces it.

Inside the bank, a registered output costs about 95 ps at the slow corner:
the clock-to-output of the scan flop (60 to 70 ps) and the port buffer (25 to
38 ps). The scan flop has only an inverted output, so every output register
holds the complement of its value and drives the port buffer from that output
without an inverter. A slot input costs about 115 ps and the setup of its
register: the port buffer (about 20 ps), the grant decode (about 65 ps with
its fan-out) and one and-or gate (about 25 ps).

The clock path adds to every port path. The budgets count from the mean clock
arrival, and one side of each check is derated late and the other early. The
bank's tree is built from SLVT buffers and clock gates, with an insertion
delay of 178 to 206 ps at the slow corner. Its derates and the offset of the
port registers from the mean cost an input 25 to 40 ps and an output about
20 ps.

Until the tree is built, synthesis and placement see ideal clocks. In the
layout mode the constraints therefore add this cost to the budgets, 30 ps on
every input and 20 ps on every output, and drop it once the tree exists. The
sign-off modes always use the budgets of the table below.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Dir
     - Budget (max)
     - Budget (min)
     - Left in the bank
   * - slot grant
     - ``slot_valid``, ``slot_kind``, ``slot_port``, ``slot_wave``
     - in
     - 660 ps
     - 40 ps
     - 166 ps
   * - slot line
     - ``slot_line``
     - in
     - 700 ps
     - 40 ps
     - 126 ps
   * - offers
     - ``offer_fill``, ``offer_replay``
     - out
     - 700 ps
     - 0
     - 126 ps
   * - responses
     - ``rsp_valid``, ``rsp_retry``, ``rsp_port``, ``rsp_wave``,
       ``rsp_line``
     - out
     - 700 ps
     - 0
     - 126 ps
   * - prefetch
     - ``prefetch_valid``, ``prefetch_line``
     - in
     - 560 ps
     - 0
     - 266 ps
   * - invalidate
     - ``inval_req``
     - in
     - 600 ps
     - 0
     - 226 ps
   * - fill control and credit
     - ``fill_valid``, ``fill_beat``, ``miss_credit``
     - in
     - 530 ps
     - 0
     - 296 ps
   * - fill entry
     - ``fill_entry``
     - in
     - 600 ps
     - 0
     - 226 ps
   * - fill data
     - ``fill_data``
     - in
     - 630 ps
     - 0
     - 196 ps
   * - misses, events, status
     - ``miss_*``, ``event_*``, ``entry_freed``, ``walking``,
       ``inval_done``
     - out
     - 650 ps
     - 0
     - 176 ps
   * - reset
     - ``rst_n``
     - in
     - 450 ps
     - 0
     - 376 ps
   * - scan input
     - ``scan_in``
     - in
     - 320 ps
     - 0
     - 506 ps at 851 ps
   * - scan output
     - ``scan_out``
     - out
     - 450 ps
     - 0
     - 376 ps at 851 ps
   * - scan enable
     - ``scan_en`` in shift mode
     - in
     - 200 ps
     - 0
     - 9,775 ps at 10 ns

Every input is driven by a BUFx4_ASAP7_75t_L, the repeater that the strip
wiring ends in, and every output is loaded by 4.5 fF, a repeater input and
20 um of M4 or M5 to it. The same budgets apply in the shift mode, where the
period of 10 ns leaves them ample room.

Slot arbiter loop
~~~~~~~~~~~~~~~~~

An offer leaves a register at the bank's north pins, crosses to the slot
arbiter in the middle of the strip, and the grant comes back combinationally
into the bank's input register and offer registers in the same cycle. The
bank keeps 126 ps for the offer and 166 ps for the grant, each with its clock
path. The offer registers of the pins take the grant through one and-or gate,
because the bank computes the offer that follows a grant, and the one that
follows no grant, before the grant arrives. The decode of the grant for each
port and its complement are built apart from the pins, so that neither waits
for the other.

The strip then has 660 + 700 - 826 = 534 ps. These budgets were set when the
die was planned at 560 um. At 0.7 ps per um that width of wire takes about
390 ps, which leaves about 145 ps for the arbitration and the request
crossbar, where about 190 ps were estimated. On these estimates the loop
needed about 870 ps against the 826 ps of one cycle, so the top's timing
decides it. On the die of 627 um, the flat timing of both routed levels
gives the loop's slack for every bank copy (Project Checks, Flat timing).

In the routed bank built with these budgets, the sign-off timing run found
the following worst slacks at the slow corner.

.. list-table::
   :header-rows: 1

   * - Check
     - Worst path
     - Slack
   * - setup, inputs and internal paths
     - ``slot_port[0]`` to ``u_replay_scan.offer_wave[18]``
     - 10.2 ps
   * - setup, outputs
     - ``u_replay_scan.offer_pin_n[3]`` to ``offer_replay[3]``
     - 28.2 ps
   * - hold, inputs and internal paths
     - a scan shift path in the fill buffer
     - 21.0 ps
   * - hold, outputs
     - ``u_staging.offer_pin_n`` to ``offer_fill``
     - 57.8 ps

The minimum of 40 ps on the slot inputs holds the top to at least its skid
register's clock-to-output and 60 um of strip wire on the earliest grant,
which every copy has. Without it the bank would pad every slot input for
hold inside its 176 ps.

Responses
~~~~~~~~~

The responses leave the bank's output registers through one port buffer
each, as the offers do, which is the least that any registered output can
take. The registers sit behind a clock gate and so arrive a little late
against the mean. Every output is held to a transition of 80 ps, so that the
top's repeater at the pin gets a sharp edge.

The first budget of 600 ps had been estimated with 175 ps for about 250 um
of wire, and the flat timing showed the return crossbar of ``u_bank0`` and
``u_bank1`` taking 651 ps, so the budget became 670 ps. The fetch ports'
output registers then moved under their pins (Floorplan, in the
specification), and each port's return crossbar stands towards them, so the
far banks' lines cross most of the strip. The flat timing of the layouts
signed off at commit 8648214 (slow corner) put the latest outside delay of
``rsp_line`` at 684.5, 665.6, 678.3 and 695.1 ps for ``u_bank0`` to
``u_bank3``. A register stage over each bank, which the hit latency leaves
room for, took the top's global routing over capacity in every placement
tried (Runs, Trial of a response register over each bank), and floors on the
bank's outputs in the top's timing view made its repair buffer all 2,048
bank lines at once.

The budget is therefore re-derived from the bank's side. A response, like an
offer, needs only its register's clock path, clock-to-output and port
buffer, so it gets the offers' budget of 700 ps, and the bank keeps the
offers' 126 ps. In the bank's own sign-off at the slow corner (commit
8648214) the responses reach their pins 102 ps after the mean clock arrival,
which leaves 24 ps of the 126, and the bank closes its share without a
change. The flat arrivals above all lie inside 700 ps, ``u_bank3`` by the
least, 4.9 ps.

The bank's layout still aims at 670 ps for the responses (the layout mode of
its constraints), 30 ps inside the budget, because its signed-off layout was
closed against that figure and the top's layout rests on its timing view. A
bank laid out against 700 ps used more of its share on the responses, its
timing view changed, and the top's timing-driven placement and repair then
went another way: 21,267 repair buffers at global routing against 16,015,
and global routing over capacity near the middle of the strip's north side
(166%; Runs, Response budget re-derived at 700 ps).

Registered interfaces
~~~~~~~~~~~~~~~~~~~~~

Prefetch, fill, credit and invalidate are registered at both ends. They were
first given one budget of 500 ps, from about 500 um of wire at the estimated
0.7 ps per um and a clock-to-output. The flat timing of the levels signed
off at commit 230341e (slow corner, in the run record Whole sign-off from a
clean checkout) showed the farthest copies later than that, because the wide
buses take more than the estimated wire delay across the strip. The budgets
were then set apart for each group from the latest flat arrival at its
farthest copy, with 30 to 50 ps to spare, and each was checked against the
time that the bank's own paths from those pins took in the same run.

.. list-table::
   :header-rows: 1

   * - Group
     - Farthest copy
     - Latest flat arrival
     - Bank path from the pin
     - Budget
     - Left in the bank
   * - prefetch
     - ``u_bank3``
     - 514 ps
     - 169 ps
     - 560 ps
     - 266 ps
   * - invalidate
     - ``u_bank3``
     - 568 ps
     - 172 ps
     - 600 ps
     - 226 ps
   * - fill control and credit
     - ``u_bank0``
     - 495 ps
     - 281 ps
     - 530 ps
     - 296 ps
   * - fill entry
     - ``u_bank0``
     - 550 ps
     - 218 ps
     - 600 ps
     - 226 ps
   * - fill data
     - ``u_bank0``
     - 596 ps
     - 189 ps
     - 630 ps
     - 196 ps
   * - slot line
     - ``u_bank3``
     - 677 ps
     - 105 ps
     - 700 ps
     - 126 ps
   * - scan input
     - every copy
     - 282 ps
     - 190 ps
     - 320 ps
     - 506 ps

The fill control bits keep the nearer budget because the fill beat fans out
to the three staging lines inside the bank and needs the time that is left.
The line address of the slot grant takes no part in the grant decode, so it
can come later than the other slot inputs, through the request crossbar. The
scan inputs come from the previous segment of the top's chains, whose last
flop can stand anywhere along the strip.

The outgoing misses, events and status bits have the same distance the
other way. The flat timing found ``inval_done`` of ``u_bank3`` taking 625
ps to the top's invalidate unit, so their budget is 650 ps. The scan
outputs run across the strip to the next segment of the top's chains or to
its scan outputs, which took up to 403 ps, so their budget is 450 ps.

The reset comes from the top's reset register by its west pins. The farthest
copy sees about 375 ps, and the bank keeps 376 ps for its reset tree.

North-edge pin order
--------------------

All signal pins and ``clk`` are on the north edge on M5, and the scan pins
on the south edge, also on M5. The groups run from west to east in the order
below, bits ascending within each port. The slot group stands at the middle
of the edge over the request entry. The groups west of it share the west
half of the edge evenly, and those east of it the east half, on M5 tracks
that keep clear of the power straps.

.. list-table::
   :header-rows: 1

   * - Order
     - Ports
     - Faces
   * - 1
     - ``prefetch_valid``, ``prefetch_line[31:0]``
     - stream file, west end
   * - 2
     - ``inval_req``, ``inval_done``, ``walking``, ``event_hit``,
       ``event_miss``, ``event_merge``, ``event_prefetch_taken``,
       ``event_prefetch_dropped``, ``event_fill_dropped``
     - register port and counters, west end
   * - 3
     - ``rsp_valid``, ``rsp_retry``, ``rsp_port[1:0]``, ``rsp_wave[5:0]``,
       ``rsp_line[255:0]``
     - return crossbar
   * - 4
     - ``slot_valid``, ``slot_kind[1:0]``, ``slot_port[1:0]``,
       ``slot_wave[5:0]``, ``slot_line[31:0]``, ``clk``, ``rst_n``,
       ``offer_fill``, ``offer_replay[3:0]``, ``entry_freed``
     - slot arbiter, middle of the strip
   * - 5
     - ``rsp_line[511:256]``
     - return crossbar
   * - 6
     - ``fill_valid``, ``fill_beat``, ``fill_entry[5:0]``,
       ``fill_data[255:0]``
     - fill registers, east end
   * - 7
     - ``miss_credit``, ``miss_valid``, ``miss_line[31:0]``,
       ``miss_entry[5:0]``, ``miss_prefetch``
     - miss queues, east end

On the south edge, ``scan_in[0]`` and ``scan_out[0]`` stand in the channel
between the first two data SRAMs, ``scan_in[1]``, ``scan_out[1]``,
``scan_en``, ``scan_in[2]`` and ``scan_out[2]`` in the gap between the pairs,
and ``scan_in[3]`` and ``scan_out[3]`` in the channel between the last two.
Chain c holds the flops of the c-th quarter of the bank from the west.

Each partition port's flat slack beside its budget is reported by the flat
timing check (Project Checks, Flat timing).
