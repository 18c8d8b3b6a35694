Specification
=============

Basalt-IPF returns instruction lines to the four wave schedulers of a GPU
shader cluster and prefetches ahead of them. It holds 64 KB of instructions in
four banks of 16 KB, each 4-way set associative with 64-byte lines. Misses to
one line are merged in a fill buffer in each bank and sent to L2 once, on a
credited request channel. Each of the 64 waves has a stream in the top level
that follows the hints of its program and prefetches the lines that the wave
will fetch next.

The block is built in ASAP7 as one top level, ``basalt_ipf``, and four copies
of one hardened bank partition, ``ipf_bank`` (instances ``u_bank0`` to
``u_bank3``). The core clock runs at 1.175 GHz (851 ps) at the SS corner
(0.63 V, 100 C). The ports, the register map and every rule seen at the pins
are given in the Interface document. The bank port budgets are given in the
Port Budgets document.

Targets
-------

The targets are the specification's (Basalt-IPF requirements, Clocks and
modes, Outline and pins, Targets).

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - Core clock
     - 851 ps at SS, 0.63 V, 100 C
   * - Clock uncertainty
     - 25 ps for setup, 8 ps for hold
   * - Hit latency
     - at most 8 cycles from the input register to the output register,
       without bank conflicts
   * - Hit bandwidth
     - 300 GB/s (four lines a cycle) on hits without bank conflicts
   * - Merge
     - back-to-back misses to one line merge, so the match against every
       entry and the waiter-bit update complete in one cycle
   * - Banks
     - 63% starting utilization, routing up to M6
   * - Top
     - routing up to M7, plain channels between partitions at most 12 um
       wide, M8 and M9 for power
   * - Outline
     - a rectangle of about 2:1 with the long edge north
   * - Threshold voltage
     - SLVT cells at most 35% of all cells, LVT unrestricted
   * - Static IR drop
     - at most 2.5% per rail
   * - Port budgets
     - as in Port budgets below
   * - Size estimates
     - 57,500 cells per bank and 37,000 at the top
   * - ``MISS_ENTRIES``
     - 16 to 64

Four lines of 64 bytes a cycle at 1.175 GHz are 300.8 GB/s. The bandwidth
target is only 0.3% below that peak, so it is met only in a window in which
every port receives a line in every cycle. The workload run of the testbench
must measure it in such a window.

Units
-----

.. list-table:: Top level, ``basalt_ipf``
   :header-rows: 1

   * - Unit
     - Function
   * - Port input stage
     - A two-entry skid buffer for each fetch port, in the middle of the
       strip beside the slot arbiter. Its ready output is a register.
   * - Slot arbiter and request crossbar
     - Gives each bank's slot in every cycle to a fill write, a replay or a
       demand, and sends the operation to the bank's input register.
   * - Return crossbar
     - Steers each bank's line to the return register of its port, and on to
       the port's output register.
   * - Hint walker
     - Reads the hint table (two fakeram_256x64, 512 hints) at launch and at
       the end of each run.
   * - Stream file
     - Holds the streams of the 64 waves in flops, issues sequential and
       taken-target prefetches, and keeps each wave's last fetch to issue it
       again after a retry.
   * - L2 interface
     - Takes the misses of the four banks round-robin onto the L2 request
       channel, counts L2 credits, registers fill beats and steers them to
       their bank by fill ID.
   * - Register port
     - Runs the handshake on ``cfg_clk``, passes each access into the core
       domain, and holds CONTROL, STATUS and the counters.

.. list-table:: Bank partition, ``ipf_bank``
   :header-rows: 1

   * - Unit
     - Function
   * - Lookup pipeline
     - One operation a cycle through four fakeram7_64x28 tag SRAMs (one per
       way) and four fakeram_256x128 data SRAMs (a quarter of every line
       each), with the pseudo-LRU state of each set. It also writes every tag
       invalid after a core reset and for invalidate all.
   * - Fill buffer
     - ``MISS_ENTRIES`` entries in flops, each with its line address,
       reserved way, state and a 64-bit waiter bitmap, and the port of each
       waiting wave (64 x 2 bits).
   * - Prefetch queue and filter
     - Prefetches waiting for an empty slot, and the line addresses of the
       last ``MISS_ENTRIES`` prefetches queued.
   * - Fill staging
     - Three lines of fill beats waiting for their data write.
   * - Miss queue
     - L2 requests of new entries waiting to be sent to the bank's queue at
       the top.
   * - Replay scan
     - The next waiting wave for each port, offered to the arbiter from
       registers.

The SRAMs, the clock gates and the synchronizers are reached only through
their wrappers (``ipf_sram_data``, ``ipf_sram_tag``, ``ipf_sram_hint``,
``ipf_clock_gate``, ``ipf_sync``). The kit's behavioural models of
fakeram_256x128 and fakeram_256x64 OR each write into the old word, and
fakeram7_64x28 has none, so the project keeps its own model of each macro for
simulation.

Sizing
------

The bank has one sizing parameter, ``MISS_ENTRIES``, the number of
fill-buffer entries. It also sets the number of waiter bitmaps and the depth
of the prefetch filter. It was planned at 48, and the specification accepts
16 to 64 (Basalt-IPF requirements, Size). The fill ID carries a 6-bit entry
number, so 64 is also the most that the L2 request word can name.

The parameter is set to 64. A count by hand of what the bank contains gives
only 30,000 to 40,000 cells at 48 to 64 entries, against the estimate of
57,500 cells, so the largest accepted value is the one nearest the estimate.
If the bank is still short of the estimate at 64 entries, the estimate is
corrected in this section, and no logic is added to approach it.

The four banks are identical. ``ipf_bank`` is instantiated without parameter
overrides and without a bank-index input, and the top adds the bank number
wherever one is needed.

The cell counts of the trial synthesis at 48 and 64 entries, and of the first
synthesis of both levels, follow from those runs and are entered here from the
run records.

Addresses
---------

A line address ``A[33:0]`` names a 64-byte line.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - Bank
     - ``A[1:0]``
     - consecutive lines fall in consecutive banks
   * - Set
     - ``A[7:2]``
     - 64 sets of 4 ways in each bank
   * - Tag
     - ``A[33:8]``
     - 26 bits
   * - Bank line
     - ``A[33:2]``
     - names a line inside its bank (32 bits)

The tag SRAM of each way holds one 28-bit word per set with the valid bit,
the tag and one spare bit. A data SRAM row is {set, way}, and data SRAM q
holds bytes 16q to 16q+15 of the line. Fill beat 0 carries bytes 0 to 31
(data SRAMs 0 and 1) and beat 1 carries bytes 32 to 63 (data SRAMs 2 and 3).
Lines that share a bank and a set lie 16 KB apart.

Hit pipeline
------------

Edges are counted from the edge that loads a request into its port's input
register.

.. list-table::
   :header-rows: 1

   * - Edge
     - Place
     - Action
   * - 0
     - top, middle of the strip
     - request in the port's input register (skid buffer) beside the slot
       arbiter
   * - 1
     - top to bank
     - slot granted, operation in the bank input register
   * - 2
     - bank
     - all four tag SRAMs read at the set
   * - 3
     - bank
     - tags compared, hit and way registered
   * - 4
     - bank
     - data SRAMs read at {set, way}, a miss matched against the fill buffer
   * - 5
     - bank
     - line in the bank output register at the bank's north edge
   * - 6
     - top, strip
     - line through the return crossbar into the port's return register
   * - 7
     - top, under the port's pins
     - output register drives ``fetchP_rsp_*``

A hit therefore leaves the output register after edge 7, seven cycles after
its request entered the input register, against the limit of 8 cycles. The
eighth cycle is held in reserve for the first long forward path that placed
timing shows, most likely the return path or the fetch inputs (see Hardest
paths). It is spent only with a written reason, entered in this table.

A pipeline register cannot shorten a loop. The loops of the design (the skid
buffer's pop and ready, the grant, the bank's offers) are therefore kept
local or given a full cycle by placement, and the reserve is not used for
them. Every bank has the same latency from edge 1 to edge 5, which the return
path relies on, so a stage added for the reserve is added for every bank
alike.

A replay takes the same stages. It is a forced hit on its entry's reserved
way, so the way from the fill buffer replaces the compare result at edge 3,
and the line leaves the output register six cycles after the grant. A retry
leaves the bank at edge 5 on ``rsp_retry`` and goes to the stream file, never
to the port.

Slot schedule
-------------

Each bank takes one operation a cycle, loaded into its input register at
edge 1. A pending fill write always gets its bank's slot, so a fill never
waits. The arbiter gives the other slots to replays first and then to
demands, under four rules:

1. A request already in a port's input register goes before any replay to
   that port.
2. A port gets at most one line a cycle, so at most one replay is granted to
   each port in a cycle.
3. A bank's slot is reserved for a replay only when that replay is granted. A
   bank whose replay is refused takes a demand or a prefetch instead.
4. A bank puts a prefetch from its own queue into a slot that nobody was
   granted.

Where several ports demand one bank, one is granted in round-robin order, and
the others wait in their skid buffers (a bank conflict). Where several banks
offer replays to one port, one is granted in round-robin order. Each port
issues its requests in the order in which they were taken.

Each bank presents its pending fill write and its next waiting wave for each
of the four ports as registered offers at its north pins. It computes the
offer that follows a grant in advance, so the offers change at the edge at
which the grant arrives and no offer is granted twice. While a replay or a
held demand (see Retry) waits for port P, ``fetchP_req_ready`` is low, so the
replay waits at most for the two requests already in the skid buffer.

Invalidate all is the one exception to rule 1. While it holds demands back,
replays are granted ahead of the requests held in the input registers. Under
rule 1 a held request would block the replay that frees the last fill-buffer
entry, and the invalidate would never end. The tag walk of the invalidate
starts only when the lookup pipeline of every bank is empty.

Return path
-----------

Every bank has the same latency, and each port is granted at most one slot a
cycle (its own demand, its held demand or one replay). A port therefore never
receives two lines in one cycle, and the return crossbar needs neither
arbitration nor buffers. The multiplexer of port P selects the bank whose
response is valid, names port P and is not a retry. The return side has no
back-pressure.

Miss, merge and fill
--------------------

Every demand is taken at edge 1 whatever the fill buffer holds, so a full
fill buffer never delays a hit.

Match
~~~~~

At edge 4 a miss compares its bank line address with every valid fill-buffer
entry. A demand that matches sets its wave's waiter bit and records the
wave's port. A prefetch that matches is dropped. A match is taken even when
no entry or way is free.

The compare, the match reduction and the bitmap write or the allocation all
complete at edge 4. A second miss to the same line one cycle behind therefore
finds the entry at its own edge 4 and merges.

Allocation
~~~~~~~~~~

Without a match, a new entry is allocated together with its victim way, the
set's pseudo-LRU way among those not reserved by another live entry. The
entry keeps that way until it is freed. At most four entries are therefore
live in one set, a fill never waits for a victim, and the old line stays
readable until the fill write. A demand allocates with its waiter bit set. A
prefetch allocates only while more than 8 entries are free, which keeps the
last 8 for demands. Every allocation queues one L2 request.

Retry
~~~~~

A demand miss that finds no free entry, or no free way in its set, returns a
retry to the top at edge 5 instead of a line. A prefetch in that case is
dropped.

The stream file keeps the wave's last fetch, and the held demand waits there
while its port goes on taking and issuing other requests. It waits until its
bank reports a freed entry on ``entry_freed``. An entry freed at or after the
miss's edge 4 shows in ``entry_freed`` no earlier than the retry, so the top
counts an ``entry_freed`` in the retry's own cycle and the wake-up is never
lost. Only then does the held demand compete for its port's slot. From that
cycle ``fetchP_req_ready`` is low, the requests already in the skid buffer go
first, and the held demand is issued again as a demand. It can be retried
again. A later fetch of the same wave replaces a held demand.

L2 requests and credits
~~~~~~~~~~~~~~~~~~~~~~~

Each bank's miss queue sends its L2 requests, in order, on ``miss_valid`` into
a two-entry queue of its own at the east end of the strip. It starts with 2
credits and regains one on each ``miss_credit``, so no handshake crosses the
die in one cycle. The L2 interface takes the four queues round-robin onto
``l2_req_*``, one request a cycle, and spends one L2 credit on each. The
block holds 8 L2 credits after a core reset, one for each slot of the L2
side's queue. The request word carries the full line address (the top adds
the bank number), the fill ID (bank and entry) and the prefetch bit of the
miss that allocated the entry.

Fill staging
~~~~~~~~~~~~

Fill beats are registered at the east end of the strip and sent to bank
``l2_fill_id[7:6]``, entry ``l2_fill_id[5:0]``. A fill for an entry that is
not waiting for a fill is dropped and counted. The planned timing of one fill,
counted in cycles from the edge that loads beat 0 into the top's fill
register, is as follows. The exact edges follow from the RTL.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - beat 0 in the fill input register at the top
   * - 1
     - beat 0 in the bank's staging, beat 1 in the fill input register
   * - 2
     - beat 1 in staging, line complete
   * - 3
     - fill write offered at the bank's pins
   * - 4
     - fill write granted, in the bank input register (edge 1)
   * - 5
     - tag written valid (edge 2)
   * - 7
     - data SRAMs written (edge 4), staging line free

A line thus stays in staging about six cycles, from its first beat until its
data write. The fill channel carries one beat a cycle and a line has two
beats, so fills reach one bank at most one line every two cycles. At most
three lines are then in staging at once (six cycles over two), and the bank
never refuses or overwrites a beat. Note that three lines are enough only
while a staging line freed by its data write can take a new beat 0 at the
same edge and no line stays longer than six cycles. A longer stay needs a
fourth line.

Fill write
~~~~~~~~~~

The fill write takes its slot with the entry's reserved way. The tag is
written valid at edge 2 and the four data SRAMs at edge 4, so older lookups
read the old line and younger ones the new. A lookup of the filled line that
read the tags before the fill write misses, matches the entry, which is still
live, and is replayed. A lookup of the old line in that way hits it if it
read the tags before the fill write, and misses otherwise.

Replay
~~~~~~

After the fill write, each waiting wave is replayed in a granted slot as a
forced hit on the reserved way, and its line returns on the normal path. Its
waiter bit is cleared when its replay is granted.

Freeing
~~~~~~~

An entry is freed when its bitmap is empty and every lookup that read the
tags before its fill write has passed edge 4. The second condition stops such
a lookup from finding no match and allocating a second entry for the line.

The freed way is open to a new allocation while the last replay may still be
in the pipeline, up to its data read at edge 4. This is safe because a new
fill for the way needs at least an L2 round trip, which is much longer than
three cycles.

Waves that break the rule
~~~~~~~~~~~~~~~~~~~~~~~~~

A wave has at most one fetch outstanding. If it sends a second fetch while the
first waits, the block gives one or two responses for the two, in either
order. Two fetches of one wave to the same missing line set the same waiter
bit, so they are merged and answered once.

Prefetch
--------

A launch (``launch_wave``, ``launch_hint``) activates the wave's stream and
queues a read of its entry hint. A hint holds the first line of a sequential
run, the run's length, and the index of the hint for the taken target at the
run's end, or none. The hint walker reads a hint at launch and again when a
stream reaches the end of its run. A launch of a wave whose stream is active
restarts the stream at the new hint.

Each stream prefetches along its run and then follows the chain, at most
``PREFETCH_DEPTH`` lines ahead of the wave's last demand fetch (CONTROL bits
6:4, 4 after reset). The top observes demand fetches at the port input
registers, and the stream file registers this snoop on arrival at the west
end, so that the long wires from the middle of the strip end on a register.
A stream keeps a
window of the lines that it has prefetched and the wave has not yet fetched.
How each demand fetch moves, restarts or starts a stream is given in the
Interface document (Wave launch and hints).

One prefetch is issued a cycle, round-robin over the streams that may issue,
into the prefetch queue of its bank. The bank drops a prefetch whose line
matches one of the last ``MISS_ENTRIES`` prefetches that it queued, so that
the streams of many waves running one program do not spend lookups on the
same lines. It also drops a prefetch that finds the queue full. Queued
prefetches take only slots that the arbiter left empty. At four hits a cycle
they get no slot and wait, which costs performance only.

The depth of the prefetch queue and of the queue of hint reads are set in the
RTL and are written here at RTL freeze.

Register port
-------------

The register port runs on ``cfg_clk`` (200 MHz) with a four-phase request
and acknowledge. The request crosses into the core domain through a
synchronizer. When the core sees it rise, the core copies address, direction
and write data into its own registers, makes the access, and raises its
acknowledge, which is synchronized back to ``cfg_clk``. Each side starts a
new transfer only after it has seen the other side's level low, and the core
gives no acknowledge to a request that fell before its access ended.

Address, direction and write data cross without synchronizers. The requester
holds them from before the request rises until the acknowledge, so they have
settled for at least the two synchronizer cycles when the core copies them.
The core holds its read data while its acknowledge is high, and the cfg side
copies it when the synchronized acknowledge rises. The two clocks are
asynchronous. Every path between them is held to a maximum delay of one core
period, which keeps the copied words within the two synchronizer cycles.

A write of the low word of a hint is held in the core. The write of the high
word writes the whole hint into the hint SRAM with the held low word, so the
hint walker never reads half a hint. Register accesses to the hint table and
the hint walker share the SRAM's single port, in either order.

The register map is given in the Interface document (Register port).

Resets
------

``rst_n`` and ``cfg_rst_n`` are active low and synchronous to their own
clocks. Each is registered once next to its pin, and its domain is reset from
that register. Every ready and acknowledge of the domain is held low while
the registered reset is low. A ready output is a register, so a transfer can
still complete at the edge at which the reset input is first sampled low.
That transfer is discarded without a response. Each domain can be reset
alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - Core reset, while ``rst_n`` is low
     - The stream file, the fill buffers, the prefetch queues and filters, the
       miss queues and the top's L2 queues, the arbiters, CONTROL and the
       counters are cleared. The L2 credits are set to 8 and each bank's miss
       credits to 2. Every fetch outstanding at the reset is lost and is
       not answered (Interface, Collisions and ordering). The hint table
       keeps its contents.
   * - Core reset, after the registered reset rises
     - Every bank writes all its tags invalid, 64 cycles with four ways at
       once. No fetch, launch or register access is taken until the walk has
       ended.
   * - Core reset, L2 side
     - Fills and credits that arrive during the reset or the walk are
       ignored. The L2 side discards every request made before the reset and
       sends no fill and returns no credit for it once the walk has ended.
   * - Core reset, register port
     - The core side starts as if it had seen the request low. A request that
       is still high when the walk ends is made and acknowledged, so a write
       that had already taken effect may take effect twice.
   * - Register port reset
     - ``cfg_ack`` is low and the cfg side is cleared, so the core sees the
       request fall. A core access already under way completes without an
       acknowledge and may or may not take effect. The next request is taken
       normally. The core domain is not affected.

The clock-gate wrapper ORs its domain's reset into the enable, so that gated
registers see the synchronous reset.

Invalidate all
--------------

A write of 1 to COMMAND bit 0 starts invalidate all and sets STATUS bit 0.
The block then works through these steps:

1. It stops taking fetch requests, launches and prefetches. Requests already
   in the skid buffers and held demands stay where they are.
2. Every outstanding miss fills and every waiting wave is replayed, with
   replays granted ahead of the requests held in the input registers.
3. When every fill-buffer entry is free and the lookup pipeline is empty,
   each bank writes all its tags invalid (``inval_req`` and ``inval_done``,
   64 cycles).
4. STATUS bit 0 falls, and the block resumes. The held requests are then
   issued and miss.

No line that was in the cache before the command is returned after STATUS
bit 0 falls. Lines returned while it is high may be old or new. The register
port works throughout, so STATUS can be polled.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - core
     - ``clk``
     - 851 ps
     - 10 ns
   * - configuration
     - ``cfg_clk``
     - 5 ns
     - 10 ns

The two clocks are asynchronous. The uncertainty is 25 ps for setup and 8 ps
for hold in both modes. In ``func`` mode ``scan_en`` is low. In ``shift``
mode it is high and both clocks shift the chains at 100 MHz. Setup and hold
are checked in both modes at the slow and fast corners.

Test
----

The design is full scan, and every flop is a scan flop. The chains are kept
within one clock domain, four in each bank and four core and one
configuration chain at the top, on ``scan_en``, ``scan_in[20:0]`` and
``scan_out[20:0]``.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Domain
     - Place
   * - 0 to 3
     - core
     - top
   * - 4
     - configuration
     - top
   * - 5 to 8
     - core
     - ``u_bank0``, chains 0 to 3
   * - 9 to 12
     - core
     - ``u_bank1``, chains 0 to 3
   * - 13 to 16
     - core
     - ``u_bank2``, chains 0 to 3
   * - 17 to 20
     - core
     - ``u_bank3``, chains 0 to 3

The chains are stitched after synthesis. The clock gates are ICG cells behind
the ``ipf_clock_gate`` wrapper, with their test enable on ``scan_en``. The
SRAMs are not on any chain. The chain lengths follow from scan insertion and
are entered here from that run.

Floorplan
---------

The outline is a rectangle of about 2:1 with its long edge north, first
estimated at 560 x 280 um and set from the first synthesis. A strip along the
north edge, the full width and about 125 um tall, holds all top-level logic.
Under it the four banks stand in one row, bank 0 to bank 3 from west to east,
each about 128 x 155 um, all in the same orientation, with channels no wider
than 12 um.

Strip height
~~~~~~~~~~~~

The strip's height is set by its horizontal wiring, not by its cells.
Whatever the order of the banks, the lines that banks 0 and 1 return to
ports 2 and 3, and those that banks 2 and 3 return to ports 0 and 1, cross
the middle of the die. With the two banks of each half merged for each far
port before the cut, these are 4 x 512 = 2,048 nets. The fill data to the
west banks (256 bits), the four fetch requests (168 bits), the fetch snoop,
the miss buses, and the grants and offers bring the count at the middle cut
to about 2,800 nets.

The horizontal signal layers are M4 (48 nm pitch, 20.8 tracks per um) and M6
(64 nm pitch, 15.6 tracks per um). M2 serves the cells, and M8 carries power.
At 65% usable the two layers give 23.7 tracks per um, so 2,800 nets need
118 um. The strip's own M5 and M6 straps take about 15% of M6, which leaves
22.2 tracks per um and 126 um. The strip is therefore about 125 um tall, to
be confirmed by global route at the middle cut. Its 37,000 cells and the two
hint SRAMs fill only a small part of it.

Bank outline
~~~~~~~~~~~~

A bank holds four fakeram_256x128 (16.72 x 84 um each) and four
fakeram7_64x28 (14.63 x 6 um each), about 5,970 um² of macros. At an assumed
average of 0.11 um² a cell, for a mix in which flops are a large share,
57,500 cells take about 6,300 um². At the starting utilization of 63%,
counted with the macros as the floorplan counts it, the bank then needs
about 19,500 um².

The outline fixes the shape. With the strip at 125 um, four banks in a row,
three channels of 12 um and about 6 um at each end, a 2:1 outline asks for a
bank height h with 4 x 19,500 / h + 48 = 2 x (125 + h). This gives h of
about 153 um and a width of about 127 um, so the bank is planned at about
128 x 155 um. Four data SRAMs side by side take 67 um of that width plus
their pin channels, and their 84 um height leaves about 70 um above them for
the tags, the fill buffer and the north-edge registers. Two data SRAMs
stacked would need 168 um plus halos, which does not fit.

This bank area is a first estimate. The first synthesis replaces it, and the
bank outline that follows from it is entered here with its run.

Outline
~~~~~~~

Four banks of 128 um and three channels of 12 um take 548 um, so the outline
is about 560 um wide. The strip and one bank give 125 + 155 = 280 um of
height, and the ratio is 2:1.

Placement
~~~~~~~~~

Every bank faces the strip with its north edge, so no bank is away from the
pin edge, no bank needs a feedthrough, and one set of bank port budgets holds
in all four places.

The fetch request pins of each port stand over its own bank and run to the
port's input register in the middle of the strip, beside the slot arbiter.
The return register of each port stands between the banks and the port's
pins, and its output register under its pins. The west end of the strip holds
the register port, the hint SRAMs, the hint walker and the stream file, next
to the launch and register pins. The east end holds the L2 interface, the
credit counter, the four miss queues and the fill input registers under the
L2 pins. The core clock enters on the south edge in the channel between banks
1 and 2 and rises to the middle of the strip.

Inside a bank, the four data SRAMs stand side by side along the south edge in
two facing pairs, one of each pair mirrored, so that the pins of a pair face a
shared channel. The tag SRAMs stand by the request entry near the north edge,
the fill buffer in the middle, and the output and fill staging registers
along the north edge. The platform's default macro halo of 10 um does not fit
the bank, so the floorplan script sets its own halos. All bank signal pins
are on the north edge and the scan pins on the south edge.

Pins
~~~~

The north edge carries 2,576 signal pins, an average of one every 0.22 um.

.. list-table::
   :header-rows: 1

   * - Group
     - Bits
   * - fetch port P return (each of 4)
     - 519
   * - fetch port P request (each of 4)
     - 42
   * - L2 request
     - 66
   * - L2 fill
     - 266

They run west to east in the order fetch port 0 return, fetch port 0 request,
and so on through port 3, then L2 request and L2 fill, with bits ascending.
At an even spacing the groups of each port fall roughly over its own bank.
Wave launch, the register port, ``rst_n``, ``cfg_clk`` and ``cfg_rst_n`` are
on the west edge, and ``clk`` and the scan pins on the south edge. The order
of signals inside each group is written down at RTL freeze in the Integration
Notes (North-edge pin order) and does not change after that.

Power
-----

A bank has M1 rails and M5 and M6 straps, with its supply pins on M6, and
routes nothing above M6. The top routes signals up to M7 and has its grid on
M8 and M9, joined to each bank's M6 pins through M7. The strip has its own M5
and M6 straps under the M8 and M9 grid for its cells and the hint SRAMs.

The drops of the two levels add, so the specification's static IR-drop limit
of 2.5% per rail is shared out as 1.0% in the bank (6.3 mV at 0.63 V) and
1.5% at the top (9.5 mV). The macro powers are the specification's.

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Count
     - Power each
     - Total
   * - fakeram_256x128
     - bank data
     - 16
     - 2.0 mW
     - 32.0 mW
   * - fakeram7_64x28
     - bank tags
     - 16
     - 0.4 mW
     - 6.4 mW
   * - fakeram_256x64
     - hint table
     - 2
     - 1.2 mW
     - 2.4 mW

A bank's macros take 9.6 mW. The cell power follows from the activity of the
workload run and is entered here from the first power analysis.

Port budgets
------------

The top's port budgets are the specification's. Each is an external delay
counted from the mean clock arrival at the port registers. The last column
is what is left inside the block in one period after the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - External delay
     - Left in the block
   * - ``fetchP_req_valid``, ``fetchP_req_addr``, ``fetchP_req_wave``
     - in
     - 300 ps
     - 526 ps
   * - ``fetchP_req_ready``, ``fetchP_rsp_*``
     - out
     - 340 ps
     - 486 ps
   * - ``l2_req_credit``, ``l2_fill_*``
     - in
     - 465 ps
     - 361 ps
   * - ``l2_req_valid``, ``l2_req_data``
     - out
     - 465 ps
     - 361 ps
   * - ``launch_valid``, ``launch_wave``, ``launch_hint``
     - in
     - 380 ps
     - 446 ps
   * - ``launch_ready``
     - out
     - 380 ps
     - 446 ps
   * - ``cfg_*``
     - in and out, against ``cfg_clk``
     - 2.25 ns
     - 2.725 ns

The bank port budgets, one set that holds in all four placements, are given
in the Port Budgets document, with each partition port's flat slack beside
its budget.

Hardest paths
-------------

1. The one-cycle merge at edge 4, with 32-bit compares against all 64
   entries, the match reduction, and the write of one waiter bit or an
   allocation with its way.
2. The slot arbiter at edge 1. The bank offers travel from the banks' north
   pins to the middle of the strip, and the grants and request data go back
   out to banks up to 280 um away, about 560 um of wire and the arbitration in
   one cycle.
3. The return path from bank 0 to port 3, about 490 um, split by the return
   register, with the select decode and the fan-out to 519 bits.
4. The tag compare at edge 3 after a 218 ps SRAM access.
5. The fetch request inputs, up to 300 um from the pins to the input
   registers after the 300 ps input delay.

The SRAM access times come from the kit's Liberty, which has a typical view
only (25 C, 0.7 V). Every figure that rests on them is an estimate.

Protocol models
---------------

The fill-merge rules are checked in two Murphi models before the fill
buffer's RTL is written. The message model holds the L2 request, credit and
fill messages with the fill buffer and invalidate all, and treats a message
that a state does not expect as an error. The pipeline model follows the bank
from edge 1 to edge 5, cycle by cycle, with the fill buffer, reserved ways,
tags, waiter bits, replays, retries, invalidate all and the slot grants with
their register timing, at the smallest size at which requests collide (one
set of two ways, three entries, two waves). Both check ownership, data, order
and deadlock.

The models, what they leave out and their results are described in the
Protocol Models document. Each counterexample becomes a directed testbench
case, and each decision that the models force is entered in this
specification.
