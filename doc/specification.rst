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
     - 57,500 cells per bank and 37,000 at the top, corrected in Sizing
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
     - Steers each bank's line to the return register of the port that was
       granted its slot, and on to the port's output register.
   * - Hint walker
     - Reads the hint table (two fakeram_256x64, 512 hints) at launch and at
       the end of each run.
   * - Stream file
     - Holds the streams of the 64 waves in flops, each with up to four
       taken targets, issues sequential and taken-target prefetches, and
       keeps each wave's last fetch to issue it again after a retry.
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
     - Up to 4 prefetches waiting for an empty slot, and the line addresses
       of the last ``MISS_ENTRIES`` prefetches queued.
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

The bank was synthesized at 48 and 64 entries with the project's synthesis
script (``make bank-trial``, Physical Flow, Synthesis).

.. list-table:: Trial synthesis of ``ipf_bank``
   :header-rows: 1

   * - ``MISS_ENTRIES``
     - Cells
   * - 48
     - 36,065
   * - 64
     - 45,302, of which 12,791 registers

Both counts are below the specification's estimate of 57,500 cells, and 64
entries come nearer to it, so ``MISS_ENTRIES`` stays at 64. The estimate is
corrected to about 45,300 cells per bank. No logic was added to approach the
old figure.

The top was synthesized with the same script (``make top-synth``), with the
banks as black boxes. It has 87,762 cells against the estimate of 37,000:
21,375 flops, about 13,400 inverters (the library's flops have an inverted
output only) and 360 clock gates. The stream file accounts for about 65,000
of them. For each of the 64 waves it keeps the last fetch and a queue of up
to four 34-bit taken targets, with the window and run state around them. The
estimate is corrected to about 87,800 cells at the top, again with no logic
added. Sign-off runs each level on its own, and the top, with the banks as
abstracts, stays below the 110,000 synthesized cells that it handles in one
level on this machine, with about 20% to spare.

The four banks are identical. ``ipf_bank`` is instantiated without parameter
overrides and without a bank-index input, and the top adds the bank number
wherever one is needed.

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

The tag SRAM of each way holds one 28-bit word per set, with the tag in bits
25:0, the valid bit in bit 26 and bit 27 at 0. A data SRAM row is {set,
way}, and data SRAM q holds bytes 16q to 16q+15 of the line. Fill beat 0
carries bytes 0 to 31 (data SRAMs 0 and 1) and beat 1 carries bytes 32 to 63
(data SRAMs 2 and 3). Lines that share a bank and a set lie 16 KB apart.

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
the others wait in their skid buffers (a bank conflict). Each port issues its
requests in the order in which they were taken.

Each bank presents its pending fill write and its next waiting wave for each
of the four ports as registered offers at its north pins. The offer registers
are loaded at every edge from the bank's state after that edge, with a replay
or fill write granted at that edge already left out, so the offers change at
the edge at which the grant arrives and no offer is granted twice. A fill
write must be granted in the cycle in which it is offered, which the bank
checks with an assertion.

Rule 1 applies to the port as a whole. A replay to port P is granted only in
a cycle in which port P has no demand, neither a request in its input
register nor a held demand (see Retry), and the bank has no fill write. Each
port takes replays from one bank at a time, the bank that holds the port's
replay token. The token moves round-robin over the banks that offer the port
a replay, after each grant and whenever its own bank has no offer, so the
first replay of a burst waits one cycle for the token. No two banks are then
granted one port, and rule 2 needs no check across banks.

``fetchP_req_ready`` is a register. It is low in the cycle after any bank
offered a replay for port P, while a held demand for port P is offered, and
while the skid buffer cannot take another request. A replay or a held demand
therefore waits at most for the two requests already in the skid buffer.

Invalidate all is the one exception to rule 1. While it holds demands back,
replays are granted ahead of the requests held in the input registers. Under
rule 1 a held request would block the replay that frees the last fill-buffer
entry, and the invalidate would never end.

The top must grant no slot to a bank while that bank's ``walking`` output is
high. The arbiter has no input for it. The rule holds because the top takes
no request until the walk after a reset has ended in every bank, grants no
demand during invalidate all, and a walking bank has no fill write or replay
to offer. The bank checks it with an assertion.

Return path
-----------

Every bank has the same latency, and each port is granted at most one slot a
cycle (its own demand, its held demand or one replay). A port therefore never
receives two lines in one cycle, and the return crossbar needs neither
arbitration nor buffers. The return side has no back-pressure.

Every bank answers exactly four edges after its slot is loaded. The top
therefore carries each grant along in registers and makes the select of each
port from the grant of four edges before, one-hot and from a register in
front of the 519-bit fan-out. It selects the same bank as the response's
``rsp_port`` would, and an assertion checks at every response that the bank
answers on the predicted port. A fill write selects nothing. A retry or a
merged miss selects a bank whose response carries no line, and the port's
return register is then loaded as not valid.

Miss, merge and fill
--------------------

Every demand is taken at edge 1 whatever the fill buffer holds, so a full
fill buffer never delays a hit.

Match
~~~~~

At edge 4 a miss compares its bank line address with every live fill-buffer
entry, and only without a match does it allocate or retry. A demand that
matches sets its wave's waiter bit and records the wave's port. A prefetch
that matches is dropped. A match is therefore taken even when no entry or way
is free.

The compare, the match reduction and the bitmap write or the allocation all
complete at edge 4. A second miss to the same line one cycle behind therefore
finds the entry at its own edge 4 and merges.

Allocation
~~~~~~~~~~

Without a match, the lowest-numbered free entry is allocated together with
its victim way, which may be any way of the set that no live entry reserves.
The entry keeps that way until it is freed. At most four entries are
therefore live in one set, a fill never waits for a victim, and the old line
stays readable until the fill write. A demand allocates with its waiter bit
set and records its wave's port. A prefetch allocates only while more than 8
entries are free, which keeps the last 8 for demands. Every allocation
queues one L2 request.

Each set has a pseudo-LRU tree of three bits, which demand hits, replays and
fill writes update. The victim is the way that the tree points to. When that
way is reserved, the other way of its pair is taken, and when both are
reserved, the way that the tree points to in the other pair.

Retry
~~~~~

A demand miss that finds no free entry, or no free way in its set, returns a
retry to the top at edge 5 instead of a line. A prefetch in that case is
dropped. A retry records no port for its wave.

The stream file keeps each wave's last fetch, written two cycles after the
request is taken, well before any retry of it. The held demand waits there
while its port goes on taking and issuing other requests, until the bank of
its line reports a freed entry on ``entry_freed``. ``rsp_retry`` and
``entry_freed`` are each one register after the edge at which they are
decided, so an entry freed at or after the miss's edge 4 shows in
``entry_freed`` no earlier than the retry. The top counts an ``entry_freed``
in the retry's own cycle or later as the wake-up, and the wake-up is never
lost. One freed report wakes every held demand of its bank, since
``entry_freed`` is one bit even when two entries are freed at one edge.

Woken held demands are offered to the slot arbiter one at a time, in
round-robin order over the waves. An offered held demand goes after a
request in its port's input register and after a replay offered to its port
in the cycle before, like a replay under rule 1, and keeps its port's ready
low while it is offered. After a held demand is granted, none is offered for
two cycles, the time that the grant takes to reach the stream file. The held
demand is issued again as a demand and can be retried again. It is not seen
by the stream file as a new fetch. A later fetch of the same wave replaces a
held demand, and invalidate all holds it back like any other demand.

L2 requests and credits
~~~~~~~~~~~~~~~~~~~~~~~

Each bank's miss queue sends its L2 requests on ``miss_valid`` in allocation
order, each at the earliest two edges after its allocation, into a two-entry
queue of its own at the east end of the strip. It starts with 2 credits and
regains one on each ``miss_credit``, so no handshake crosses the die in one
cycle. The L2 interface takes the four queues round-robin onto
``l2_req_*``, one request a cycle, and spends one L2 credit on each. The
block holds 8 L2 credits after a core reset, one for each slot of the L2
side's queue. The request word carries the full line address (the top adds
the bank number), the fill ID (bank and entry) and the prefetch bit of the
miss that allocated the entry.

Fill staging
~~~~~~~~~~~~

Fill beats are registered at the east end of the strip and sent to bank
``l2_fill_id[7:6]``, entry ``l2_fill_id[5:0]``. The bank looks up the entry
of beat 0 as the beat arrives. An entry waits for a fill from the edge at
which its L2 request leaves the bank on ``miss_valid`` until its fill is
accepted. The fill is accepted when its entry is waiting and beat 1 follows
beat 0 in the next cycle. Otherwise it is dropped and counted once, and a
beat 1 without a beat 0 in the cycle before counts as one dropped fill. Beats
that arrive during a core reset or any tag walk are ignored and not counted.

The timing of one fill, counted in cycles from the edge that loads beat 0
into the top's fill register, is as follows.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - beat 0 in the fill input register at the top
   * - 1
     - beat 0 in the bank's staging, its entry looked up, beat 1 in the fill
       input register
   * - 2
     - beat 1 in staging, fill accepted, fill write offered at the bank's
       pins (``offer_fill``)
   * - 3
     - fill write granted, in the bank input register (edge 1)
   * - 4
     - tag written valid (edge 2)
   * - 6
     - data SRAMs written (edge 4), staging line free

A line thus stays in staging five cycles, from its first beat until its data
write. The fill channel carries one beat a cycle and a line has two beats, so
fills reach one bank at most one line every two cycles. At most three lines
are then in staging at once, and the bank never refuses or overwrites a beat.
Three lines would hold a stay of six cycles, so one cycle is spare. The stay
is fixed because a fill write is always granted in the cycle in which it is
offered.

Fill write
~~~~~~~~~~

The fill write takes its slot with the entry's reserved way. The tag is
written valid at edge 2 and the four data SRAMs at edge 4, so older lookups
read the old line and younger ones the new. A lookup of the filled line that
read the tags before the fill write misses, matches the entry, which is still
live, and is replayed. A lookup of the old line in that way hits it if it
read the tags before the fill write, and misses otherwise. A miss never
matches an entry whose data write has been made, which the bank checks with
an assertion.

Replay
~~~~~~

After the fill write, each waiting wave is replayed in a granted slot as a
forced hit on the reserved way, and its line returns on the normal path.
Replays of an entry may be offered from the edge of its fill's data write,
when every waiter bit that an older lookup sets at its own edge 4 is in
place. The RTL offers the first replay three edges after the data write.

A bank replays one entry at a time and holds the next one in a register of
its own. It fills that register in round-robin order from the entries whose
replays are ready at the time, so an entry that becomes ready while another
replays is chosen at once, ahead of any that become ready later. The held
entry starts once the last waiter of the current entry has been granted, and
the bank leaves two cycles without offers between entries. Within an
entry it offers, for each port, the lowest-numbered wave that still waits on
that port. The offer registers leave a granted wave out at the grant edge,
and the wave's bit is cleared in the bank's record of the entry one edge
later.

Freeing
~~~~~~~

An entry is freed at the first edge at which its fill's data write (edge 4)
has been made and its waiter bitmap is empty. Because the pipeline is in
order, every lookup that read the tags before the fill's tag write has passed
edge 4 by then, and none of them can allocate a second entry for the line. A
prefetch entry, whose bitmap is empty from the start, is freed at its fill's
data write and never before. Its L2 request is then no longer outstanding.

The RTL frees each entry one edge later than this rule. An entry with waiters
is freed at the edge after the grant of its last replay, since the grant
reaches the bank too late to change the entry's state at the same edge. An
entry without waiters is freed at the edge after its data write. Up to two
entries can be freed at one edge, one of each kind, and ``entry_freed`` then
shows one pulse. A later free only keeps an entry live longer with an empty
bitmap. No miss to its line can reach edge 4 after the data write, and held
demands are woken by the actual free.

The last replay of a freed entry reads its way at edge 4, two edges after
the free. A new fill of that way is written at the edge 4 of its own fill
write, which is granted only after a new entry has taken the way and its
fill has been staged. The replay therefore reads the way before the new data
write, however short the L2 round trip.

Waves that break the rule
~~~~~~~~~~~~~~~~~~~~~~~~~

A wave has at most one fetch outstanding. If it sends a second fetch while the
first waits, the block gives one or two responses for the two, in either
order. Two fetches of one wave to the same missing line set the same waiter
bit, so they are merged and answered once. If two ports fetch for one wave in
the same cycle, the stream and the record of the wave's last fetch follow the
lower-numbered port.

Prefetch
--------

A launch (``launch_wave``, ``launch_hint``) activates the wave's stream and
marks a read of its entry hint as pending. The queue of hint reads is one
pending flag for each wave, so every launch is taken while the block takes
requests, and a second launch of a wave before its hint is read replaces the
first. Pending reads are served one a cycle, round-robin over the waves, and
a register access to the hint table goes ahead of them. A hint holds the
first line of a sequential run, the run's length, and the index of the hint
for the taken target at the run's end, or none. The hint walker reads a hint
at launch and again when a stream reaches the end of its run and follows its
chain. A launch of a wave whose stream is active restarts the stream at the
new hint. Without contention the first prefetch of a launch is on
``prefetch_valid`` 7 cycles after the edge at which the launch is taken.

Each stream prefetches along its run and then follows the chain, at most
``PREFETCH_DEPTH`` lines ahead of the wave's last demand fetch (CONTROL bits
6:4, 4 after reset). A write of CONTROL takes effect one cycle after the
write. The top observes demand fetches at the port input registers, and the
stream file registers this snoop on arrival at the west end, so that the long
wires from the middle of the strip end on a register. A stream keeps a window
of the lines that it has prefetched and the wave has not yet fetched, and up
to four taken targets that the window reaches. A stream whose four places for
targets are in use defers its next hint read. That happens only when its
window holds four lines, so no prefetch is lost. A demand fetch of the wave
taken after the launch and before its hint has arrived restarts the stream,
and the hint is ignored. The snoop reaches the streams two cycles later than
a launch taken in the same cycle, so each stream applies a demand fetch that
arrives within two cycles after a launch of its wave as taken before the
launch. Such a fetch is recorded as the wave's last fetch and leaves the
stream alone, and a launch and a fetch taken in one cycle give the launch's
outcome. How each demand fetch moves, restarts or starts a stream is given in the
Interface document (Wave launch and hints).

One prefetch is issued a cycle, round-robin over the streams that may issue,
into the prefetch queue of its bank. A stream that was picked sits out the
next pick, because its window changes only a cycle after the pick. In the
bank a prefetch is registered on arrival, checked against the prefetch filter
one cycle later, and then queued in a queue of 4. A prefetch sampled on
``prefetch_valid`` at edge a is checked and queued at edge a+2, and fullness
counts every prefetch queued up to edge a+1. The filter holds the lines
of the last ``MISS_ENTRIES`` prefetches that entered the queue, so that the
streams of many waves running one program do not spend lookups on the same
lines. A prefetch that matches one of them, or that finds the queue full, is
dropped. Fullness is judged before any prefetch leaves the queue in that
cycle. A core reset clears the filter, and so does the last edge of the tag
walk of invalidate all. Queued prefetches take only slots that the arbiter
left empty. A queued prefetch that hits, or that matches a fill-buffer entry,
is dropped at edge 4. At four hits a cycle queued prefetches get no slot and
wait, which costs performance only.

Register port
-------------

The register port runs on ``cfg_clk`` (200 MHz) with a four-phase request
and acknowledge. The cfg side passes a request on to the core only after it
has seen the core's synchronized acknowledge low. At the edge at which it
passes the request on, it copies address, direction and write data into its
own registers, and it holds them and its request until ``cfg_req`` falls.
The request crosses into the core domain through a two-stage synchronizer.
When the core sees it high, it copies the word from the cfg side's
registers, makes the access, and raises its acknowledge, which is
synchronized back to ``cfg_clk``. The core starts a new access only after it
has seen the request low, and it gives no acknowledge to a request that fell
before its access ended.

The copied word crosses without synchronizers. It is loaded at the
``cfg_clk`` edge at which the request rises, so it has been steady for at
least the two synchronizer cycles when the core copies it. The core holds its
read data while its acknowledge is high, and the cfg side copies it into
``cfg_rdata`` at the edge at which it raises ``cfg_ack``. The two clocks are
asynchronous. Every path between them is held to a maximum delay of one core
period, which keeps each copied word inside the time in which it is steady.

A write of the low word of a hint is held in the core. The write of the high
word writes the whole hint into the hint SRAM with the held low word, so the
hint walker never reads half a hint. A register access to the hint table
takes the SRAM's single port ahead of the hint walker, whose read waits.

The register map is given in the Interface document (Register port).

Each bank reports its counter events on one-cycle outputs, and the top
registers them on arrival and counts each in a 32-bit counter. Hits, misses,
merges and prefetches taken leave the bank with the response at edge 5. A
dropped fill is reported in the cycle after its beat 1 would have arrived.
In one cycle a bank can drop a prefetch at its filter or full queue, another
at edge 4, and its whole queue at the start of invalidate all, so it counts
dropped prefetches out one a cycle, and counter 4 can lag its drops by a few
cycles.

Resets
------

``rst_n`` and ``cfg_rst_n`` are active low and synchronous to their own
clocks. Each is registered once next to its pin, and its domain is reset from
that register. Each domain can be reset alone.

The fetch readies, ``launch_ready`` and ``cfg_ack`` take the reset pin of
their domain into their own input as well, so they fall at the edge at which
the reset input is first sampled low. They stay low while the registered
reset is low, and the fetch readies and ``launch_ready`` until the tag walk
has ended. A transfer can still complete at the edge at which the reset
input is first sampled low, because the ready was high before it. That
transfer is discarded without a response.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - Core reset, while ``rst_n`` is low
     - The stream file, the fill buffers, the prefetch queues and filters, the
       miss queues and the top's L2 queues, the arbiters, the invalidate
       control, CONTROL and the counters are cleared. The L2 credits are set
       to 8 and each bank's miss credits to 2. Every bank holds ``walking``
       high. Every fetch outstanding at the reset is lost and is not
       answered (Interface, Collisions and ordering). The hint table keeps
       its contents.
   * - Core reset, after the registered reset rises
     - Every bank writes all its tags invalid, 64 cycles with four ways at
       once. The top takes no fetch, launch or register access until it has
       seen ``walking`` high and then low in every bank.
   * - Core reset, L2 side
     - Fills and credits that arrive during the reset or the walk are
       ignored. The credit count stays at 8 until the walk has ended. The L2
       side discards every request made before the reset and sends no fill
       and returns no credit for it once the walk has ended.
   * - Core reset, invalidate all
     - A core reset ends an invalidate all in progress, and STATUS bit 0
       reads 0 after it. The reset's own walk invalidates every tag.
   * - Core reset, register port
     - The core side starts as if it had seen the request low. A request that
       is still high when the walk ends is made and acknowledged, so a write
       that had already taken effect may take effect twice. If the reset
       comes while the acknowledge is high and the requester still holds
       ``cfg_req``, ``cfg_ack`` falls before ``cfg_req`` and rises again
       when the access is made after the walk.
   * - Register port reset
     - ``cfg_ack`` is low and the cfg side is cleared, so the core sees the
       request fall. A core access already under way completes without an
       acknowledge and may or may not take effect. The next request is taken
       normally. The core domain is not affected.

The clock-gate wrapper ORs its domain's reset into the enable, so that gated
registers see the synchronous reset.

Invalidate all
--------------

A write of 1 to COMMAND bit 0 starts invalidate all. The block then works
through these steps:

1. At the edge that ends the core's access for the write, the top raises
   ``inval_req`` and STATUS bit 0 and lowers every fetch ready and
   ``launch_ready``. From then it grants no demand or held demand, and the
   stream file sends no prefetch. A prefetch that a stream had already
   formed is dropped, but stays counted in the stream's window. Requests
   already in the skid buffers and held demands stay where they are.
2. Every outstanding miss fills and every waiting wave is replayed, with
   replays granted ahead of the requests held in the input registers. Each
   bank registers ``inval_req``, flushes its prefetch queue and takes no new
   prefetch. The flushed prefetches count as dropped. One queued prefetch
   can still start in the cycle after ``inval_req`` rises.
3. A bank starts its walk after a cycle in which it was granted no slot and
   holds no live entry, staged fill, queued prefetch or operation in edges 1
   to 4, and no earlier than the third edge after ``inval_req`` rises. It
   writes all its tags invalid in 64 cycles, clears its prefetch filter at
   the last edge of the walk and raises ``inval_done`` at the edge at which
   ``walking`` falls.
4. When every bank has raised ``inval_done``, the top lowers ``inval_req``,
   and each bank lowers ``inval_done`` two edges later. STATUS bit 0 falls
   when every ``inval_done`` and ``walking`` is low, and the block resumes.
   The held requests are then issued and miss.

No line that was in the cache before the command is returned after STATUS
bit 0 falls. Lines returned while it is high may be old or new. A write of
COMMAND bit 0 while an invalidate is in progress is merged into it, because
no line is filled after a bank's walk has started. The register port works
throughout, so STATUS can be polled.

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

The chains are stitched after global placement. The clock gates are ICG
cells behind the ``ipf_clock_gate`` wrapper, with their test enable on
``scan_en``. The SRAMs are not on any chain. The chain lengths follow from
scan insertion and are entered here from that run.

Floorplan
---------

The outline is a rectangle of about 2:1 with its long edge north, 627.264 x
317.52 um. A strip along the north edge, the full width and 150 um tall,
holds all top-level logic. Under it the four banks stand in one row, bank 0
to bank 3 from west to east, each 147.744 x 155.52 um, all in the same
orientation, with channels of about 10 um. The plan's first estimate of
560 x 280 um rested on the size estimate of the bank, which trial synthesis
has replaced (Sizing).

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
22.2 tracks per um and 126 um, so the first floorplan had a strip of 125 um.
Global route of that floorplan overflowed at the middle cut, where the
placed cells' own pins and the clock and supply wiring take more of the
tracks than this count allows. At 150 um the placed top has 2,938 nets across
the middle cut, which use 60.5% of the free horizontal tracks there, and
global route has no overflow. The strip is therefore 150 um tall. At the bank's average of
about 0.18 um² a cell (Bank outline), the top's 87,800 cells and the two
hint SRAMs (16.72 x 42 um each) take about 17,000 um², under a quarter of
the strip's 78,000 um².

Bank outline
~~~~~~~~~~~~

A bank holds four fakeram_256x128 (16.72 x 84 um each) and four
fakeram7_64x28 (14.63 x 6 um each), about 5,970 um² of macros. Four data
SRAMs side by side take 67 um of width plus their pin channels, while two
stacked would need 168 um plus halos. The bank's height is therefore one row
of data SRAMs and the logic above it. The plan set it at about 155 um, which
leaves about 70 um above the 84 um SRAMs for the tags, the fill buffer and
the north-edge registers, and the bank flow keeps it at 155.52 um.

The width follows from the starting utilization of 63%, counted as cells and
macros over the core with every flop at the size of its scan twin, as the
bank flow's floorplan counts it (Physical Flow, Floorplan). For the 64-entry
netlist that floorplan gives an outline of 147.744 x 155.52 um, with a core
of 145.584 x 153.36 um (22,330 um²). Cells and macros take about 14,050 um²
of it, and the cells about 8,100 um², on average about 0.18 um² for each of
the 45,300 cells. The plan assumed 57,500 cells at 0.11 um², about
6,300 um², and a bank of about 128 x 155 um. The bank has fewer cells than
planned but is wider, because its cells are larger on average than assumed.

Outline
~~~~~~~

The top's floorplan places the banks with channels of 10 um, rounds the core
width up to a step of 0.432 um, and keeps a margin of 3 um on every side.
Four banks of 147.744 um and three channels of 10.08 um give a core 621.2 um
wide and a die 627.3 um wide. With channels at the limit of 12 um the die
would be about 633 um wide. The height is the strip of 150 um, the bank of
155.52 um, a band of 5.4 um under the banks for the clock's entry and the
wires to the south pins, and the margins, 317.52 um in all once each is
rounded up to the row grid. The outline is thus 627.264 x 317.52 um, a ratio of 1.98,
which lies inside the range of 1.8 to 2.2 that the floorplan check allows
(Project Checks, Floorplan and scan targets).

Placement
~~~~~~~~~

Every bank faces the strip with its north edge, so no bank is away from the
pin edge, no bank needs a feedthrough, and one set of bank port budgets holds
in all four places.

The fetch request pins of each port stand over its own bank and run to the
port's input registers beside the slot arbiter in the middle of the strip.
The port's output registers must stand under its own pins (Port registers). The
west end of the strip holds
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

Port registers
~~~~~~~~~~~~~~

The registers of each fetch port are found from its pins by the nets that
join them.

.. list-table::
   :header-rows: 1

   * - Registers
     - Found as
     - Pins they serve
     - Limit
   * - input
     - every register whose data input a request pin reaches through gates
       (the skid buffer and the snoop valid)
     - the request pins that reach it
     - 400 um
   * - ready
     - the register that drives ``fetchP_req_ready``, back through buffers
       and inverters
     - ``fetchP_req_ready``
     - 400 um
   * - output
     - the register that drives a return pin, back through buffers and
       inverters
     - the pin that it drives
     - 60 um

Each distance is counted along x and y from the cell's centre to the centre
of each pin that the register serves. The return registers of the crossbar
stage, which take the lines of all four banks, stand in the strip between the
banks and the output registers, and no limit holds them.

The output registers must stand under their pins. At the slow corner a
repeated wire takes about 0.7 ps per um (Port Budgets, Distances and
delays), so 60 um take about 42 ps. That is no more than the 42.55 ps (5% of
the period) by which sign-off lets the clock at a port register stand from
the mean, so the wire between an output register and its pin adds no more to
the port's timing than its clock may.

The input stage stands beside the slot arbiter in the middle of the strip
(Hit pipeline), because the skid buffer's pop and the slot grant form a loop
that must stay local, and the ready register belongs to the same stage. The
request pins of the outer ports lie up to about 250 um in x from the middle of
the strip, and the arbiter may stand up to 150 um below them, so the limit for
these registers is 400 um. That wire takes about 280 ps. A fenced trial that
put the input registers under their pins lengthened the grant path to the
banks by the same distance and left global routing over capacity in the
strip's middle.

.. list-table::
   :header-rows: 1

   * - Path
     - Left in the block
     - Register and cells
     - Clock derates and offset
     - Wire at the limit
     - Spare
   * - fetch input to the skid buffer
     - 526 ps
     - about 75 ps (port buffer, select, setup)
     - 25 to 40 ps
     - 280 ps (400 um)
     - about 130 ps
   * - ready register to ``fetchP_req_ready``
     - 486 ps
     - about 95 ps (clock to output, port buffer)
     - about 20 ps
     - 280 ps (400 um)
     - about 90 ps
   * - output register to a return pin
     - 486 ps
     - about 95 ps (clock to output, port buffer)
     - about 20 ps
     - 42 ps (60 um)
     - about 330 ps

Pins
~~~~

The north edge carries 2,576 signal pins, an average of one every 0.24 um.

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
   register, with the one-hot select fanned out to 519 bits.
4. The tag compare at edge 3 after a 218 ps SRAM access.
5. The fetch request inputs, up to 300 um from the pins to the input
   registers after the 300 ps input delay.

The wire lengths were taken at the planned outline of 560 um. At 627 um the
paths along the strip are up to about 12% longer, and placed timing of the
top replaces these figures. The SRAM access times come from the kit's
Liberty, which has a typical view only (25 C, 0.7 V). Every figure that rests
on them is an estimate.

Protocol models
---------------

The fill-merge rules were checked in two Murphi models before the fill
buffer's RTL was written. The message model holds the L2 request, credit and
fill messages with the fill buffer and invalidate all, and treats a message
that a state does not expect as an error. The pipeline model follows the bank
from edge 1 to edge 5, cycle by cycle, with the fill buffer, reserved ways,
tags, waiter bits, replays, retries, invalidate all and the slot grants with
their register timing, at the smallest size at which requests collide (one
set of two ways, three entries, two waves). Both check ownership, data, order
and deadlock. The models, what they leave out and their results are
described in the Protocol Models document, and each counterexample is a
directed case of the testbench.

Each rule that the models fixed (Protocol Models, Rules fixed by the models)
is stated in this specification.

.. list-table::
   :header-rows: 1

   * - Rule of the models
     - Section
     - RTL
   * - 1, freeing after the data write
     - Freeing
     - one edge later than the rule
   * - 2, replays offered from the data write
     - Replay
     - first offer three edges after the data write
   * - 3, offers loaded from the state after the edge
     - Slot schedule
     - as the rule
   * - 4, merge before allocation or retry
     - Match
     - as the rule
   * - 5, retry and freed report
     - Retry
     - as the rule
   * - 6, held demands behind the input register
     - Retry
     - as the rule, one held demand offered at a time
   * - 7, invalidate all
     - Invalidate all
     - the walk also waits for empty staging and an empty prefetch queue
   * - 8, credits at reset
     - Resets
     - as the rule
   * - 9, core reset during invalidate all
     - Resets
     - as the rule
   * - 10, any unreserved victim way
     - Allocation
     - pseudo-LRU among the unreserved ways

The models were run with the timing of the rules, not with the later freeing
and replay offers of the RTL. Both only keep an entry live longer, and the
testbench is the check of the RTL's own timing.

Weaknesses
----------

The following weaknesses are known from reasoning about the design as built.

- Responses: the far banks' lines reach the top's return registers late,
  since each port's return crossbar stands towards its output registers
  under the port's pins. Their budget was re-derived at 700 ps, the offers'
  (Port Budgets, Responses), and ``u_bank3`` arrives 4.9 ps inside it at the
  slow corner in the signed-off layouts. A response register over each bank
  took global routing over capacity in every placement tried (Runs, Trial
  of a response register over each bank); more room needs room for the
  crossbar in the strip, or a crossbar split by port along it.
- The top's routing is sensitive to the bank's timing view. A bank laid out
  against the 700 ps response budget changed the top's timing-driven
  placement, and the top's global routing went over capacity in the middle
  of the strip (Runs, Response budget re-derived at 700 ps). The bank's
  layout therefore aims at 670 ps for the responses, and any new bank layout
  needs the top routed again before it is taken.
- The outline's ratio of 1.98 rests on the strip of 150 um. A wider bank
  moves it towards the check's limit of 2.2, and a bank grown by more than
  about 12% in width would need height instead.
- The top's size is about 2.4 times the estimate, mostly in the stream file,
  and leaves about 20% to the size that sign-off handles in one level.
- The freeing and replay timing of the RTL differ from the models' rules by
  a fixed delay (Protocol models). The models were not run again with it.
- After a core reset during the acknowledge of a register access, a
  requester that still holds ``cfg_req`` sees ``cfg_ack`` fall and rise
  again for the same access (Resets).
- Counter 4 can lag the dropped prefetches by a few cycles, so it is exact
  only once prefetch traffic has stopped.
- A bank replays one entry at a time with two idle cycles between entries,
  and the top offers one held demand at a time for the whole block. Both
  cost performance only, after bursts of misses.
- A prefetch formed when invalidate all starts stays counted in its stream's
  window, so the stream does not prefetch that line again. A demand fetch
  before a launched wave's hint arrives restarts the stream and drops the
  hint. Both cost performance only.
