Interface
=========

Basalt-IPF has two clock domains. Everything is on the core clock ``clk``
except the register port, which runs on ``cfg_clk``. All inputs are sampled
and all outputs are driven on the rising edge of their clock. Every output
comes from a register. Signals are active high unless the name ends in
``_n``.

A line address ``A[33:0]`` names a 64-byte line. The bank is ``A[1:0]``, the
set ``A[7:2]`` and the tag ``A[33:8]``. Inside a bank the line is named by
``A[33:2]`` (32 bits).

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 851 ps
   * - ``rst_n``
     - in
     - 1
     - clk
     - core reset, synchronous, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - configuration clock, 5 ns, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - cfg_clk
     - register port reset, synchronous, active low
   * - ``fetchP_req_valid``
     - in
     - 1
     - clk
     - fetch request of port P (0 to 3)
   * - ``fetchP_req_ready``
     - out
     - 1
     - clk
     - the port takes a request in this cycle
   * - ``fetchP_req_addr``
     - in
     - 34
     - clk
     - line address
   * - ``fetchP_req_wave``
     - in
     - 6
     - clk
     - wave ID
   * - ``fetchP_rsp_valid``
     - out
     - 1
     - clk
     - a line is returned to port P
   * - ``fetchP_rsp_wave``
     - out
     - 6
     - clk
     - wave ID of the returned line
   * - ``fetchP_rsp_line``
     - out
     - 512
     - clk
     - the line, byte 0 in bits 7:0
   * - ``l2_req_valid``
     - out
     - 1
     - clk
     - an L2 request, which spends one credit
   * - ``l2_req_data``
     - out
     - 64
     - clk
     - request word (see below)
   * - ``l2_req_credit``
     - in
     - 1
     - clk
     - returns one credit
   * - ``l2_fill_valid``
     - in
     - 1
     - clk
     - a fill beat
   * - ``l2_fill_id``
     - in
     - 8
     - clk
     - fill ID from the request
   * - ``l2_fill_beat``
     - in
     - 1
     - clk
     - 0 for bytes 0 to 31, 1 for bytes 32 to 63
   * - ``l2_fill_data``
     - in
     - 256
     - clk
     - beat data, lowest byte in bits 7:0
   * - ``launch_valid``
     - in
     - 1
     - clk
     - wave launch
   * - ``launch_ready``
     - out
     - 1
     - clk
     - the launch is taken in this cycle
   * - ``launch_wave``
     - in
     - 6
     - clk
     - wave ID
   * - ``launch_hint``
     - in
     - 9
     - clk
     - index of the wave's entry hint
   * - ``cfg_req``
     - in
     - 1
     - cfg_clk
     - register request (four-phase)
   * - ``cfg_write``
     - in
     - 1
     - cfg_clk
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 12
     - cfg_clk
     - word address
   * - ``cfg_wdata``
     - in
     - 32
     - cfg_clk
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - cfg_clk
     - acknowledge (four-phase)
   * - ``cfg_rdata``
     - out
     - 32
     - cfg_clk
     - read data, valid while ``cfg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 21
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 21
     -
     - scan chain outputs

A transfer on a valid/ready pair takes place at a rising edge where both are
high. The ready outputs are registers. Valid may rise without waiting for
ready, and the request must be held until it is taken.

Fetch ports
-----------

A fetch request names a line and a wave. The block returns the line on the
same port with the wave ID. There is no back-pressure on the return side. A
wave has at most one fetch outstanding. Responses for different waves may
come in any order.

Latency of a hit. A request taken at edge 0 loads the port's input register.
When it hits and meets no bank conflict, ``fetchP_rsp_valid`` is high after
edge 7 (7 cycles). The limit is 8 cycles. A bank conflict is a cycle in which
the request's bank slot goes to another operation, and adds one cycle per
lost slot.

Throughput. Each port can have a request taken in every cycle. With the
four ports addressing four different banks in every cycle, and every request
a hit while no fill or replay takes a bank slot, all four requests are taken
in every cycle and four lines are returned in every cycle.

Misses. A miss sends at most one L2 request for a line while that line is
outstanding. Every fetch that misses on the line is answered after the fill,
on its own port, in some order. A fetch that misses while the bank has no
free fill-buffer entry, or no free way in the line's set, is held inside the
block and issued again once the bank frees an entry. It is still answered
exactly once. No fetch is answered with a line other than the one it named.

While a replay of a waiting fetch, or a held fetch that is being issued
again, waits for port P, ``fetchP_req_ready`` is low. Requests already taken
go ahead of that replay, at most two of them.

Rule violations. If a wave sends a second fetch while its first is
outstanding, the block gives one or two responses for the two, in either
order. Two fetches of one wave to the same missing line are merged and
answered once. A held fetch is replaced by the wave's later fetch.

L2 request channel
------------------

``l2_req_valid`` is high for one cycle per request and spends one credit.
The block starts with 8 credits after a core reset. Each cycle with
``l2_req_credit`` high returns one credit. The L2 side returns a credit when
it takes a request off its queue, and never returns more credits than it
received requests.

.. list-table::
   :header-rows: 1

   * - ``l2_req_data`` bits
     - Field
   * - 33:0
     - line address ``A[33:0]``
   * - 41:34
     - fill ID: bank ``A[1:0]`` in bits 41:40, fill-buffer entry in bits 39:34
   * - 42
     - 1 for a prefetch, 0 for a demand miss
   * - 63:43
     - zero

The L2 side answers each request with one fill: two beats on consecutive
cycles, beat 0 first, both with the request's fill ID. A beat 1 whose ID
differs from that of its beat 0 is outside the protocol: the block does not
check it, and only the RTL's own checks report it in simulation. Fills are
not interleaved. Fills may come in any order and at any rate up to one beat
per cycle.

An entry waits for a fill from its L2 request until its fill is taken. A fill
is taken when its entry waits for it and its beat 1 follows beat 0 in the
next cycle. Any other fill is dropped and counted once in counter 5 of the
bank that its ID names. A beat 1 without a beat 0 in the cycle before counts
as one dropped fill. Fill beats that arrive during a core reset or during any
tag walk, that of invalidate all included, are ignored and not counted.

Core reset. The credit count is set to 8 while ``rst_n`` is low. Credits and
fill beats that arrive while the core is in reset, or during the tag walk
that follows, are ignored. The L2 side must discard every request made before
the reset, send no fill for it and return no credit for it once the tag walk
has ended.

Wave launch and hints
---------------------

A launch takes a wave ID and a hint index. It activates that wave's stream at
the hint. A hint is 64 bits. ``launch_ready`` is high whenever the block
takes requests, that is outside a core reset, its tag walk and invalidate
all, so every launch is then taken. Each wave has one pending hint read, and
a second launch of a wave before its hint has been read replaces the first.

.. list-table::
   :header-rows: 1

   * - Hint bits
     - Field
   * - 33:0
     - first line address of the run
   * - 39:34
     - run length in lines, minus one (1 to 64 lines)
   * - 48:40
     - index of the hint for the taken target at the run's end
   * - 49
     - 1 when bits 48:40 are valid, 0 when the run ends the stream
   * - 63:50
     - ignored

Each wave's stream issues prefetches along its run and then follows the
chain. It issues at most the depth set in the control register of lines ahead
of the wave's demand fetches. A stream keeps the lines that it has prefetched
and that the wave has not yet fetched, at most four, in order (the window).

- A demand fetch by the wave of the oldest line in the window removes that
  line from the window.
- A demand fetch of the next line that the stream would prefetch, while the
  window is empty, moves the stream one line on without a prefetch.
- Any other demand fetch restarts the stream: the window is emptied and the
  stream continues sequentially from the line after the fetched one, without
  end and without a chained hint.
- A demand fetch by a wave that has not been launched starts such a
  sequential stream.
- A demand fetch by a launched wave, taken after the launch and before its
  hint has been read, restarts the stream in the same way, and the hint is
  ignored when it arrives.
- A stream stops when its last run ends without a chained hint.

Runs and sequential streams wrap from line 2^34-1 to line 0.

One prefetch is issued per cycle, round-robin over the streams that may
issue. A prefetch goes to its bank's prefetch queue, which holds 4. The bank
drops a prefetch whose line is one of the last MISS_ENTRIES lines that it
queued, or when its queue is full. A queued prefetch takes only a bank slot
that no demand, replay or fill uses. A prefetch that hits, or that matches a
fill-buffer entry, is dropped. A prefetch that misses allocates an entry only
while more than 8 entries are free, and is dropped otherwise. Prefetches
never produce a response on a fetch port.

Register port
-------------

The register port is a four-phase handshake on ``cfg_clk``. The requester
drives ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``, raises ``cfg_req`` and
holds all four until ``cfg_ack`` is high. It then lowers ``cfg_req``, and
waits until ``cfg_ack`` is low before the next request. For a read,
``cfg_rdata`` is valid while ``cfg_ack`` is high.

The request is synchronized into the core domain. The core copies address,
direction and write data into its own registers when it sees the request
rise, makes the access, and raises its acknowledge, which is synchronized
back. The core starts a new access only after it has seen the request low.
It gives no acknowledge to a request that fell before its access ended.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000 to 0x3FF
     - HINT
     - RW
     - kept
     - hint h: bits 31:0 at 2h, bits 63:32 at 2h+1. A write of 2h is held;
       the write of 2h+1 writes the whole hint with the held low word,
       which is kept through every reset. A read returns the stored word.
   * - 0x400
     - CONTROL
     - RW
     - 0x41
     - bit 0 prefetch enable (1); bits 6:4 prefetch depth (4). A depth of
       0 stops prefetching, and depths above 4 act as 4. While bit 0 is 0
       or the depth is 0, the streams keep following launches and fetches
       and issue nothing, and they issue again from that state once
       prefetching is on. Other bits read 0.
   * - 0x401
     - COMMAND
     - W
     -
     - write bit 0 as 1 to start invalidate all. Reads 0.
   * - 0x402
     - STATUS
     - R
     - 0x800
     - bit 0 invalidate in progress; bits 11:8 L2 credits available. The
       count falls at the edge at which ``l2_req_valid`` rises and rises one
       edge after the edge that samples ``l2_req_credit``, so a read can be
       one below the channel's count.
   * - 0x410 + 8b + k
     - COUNTER
     - R
     - 0
     - 32-bit counter k of bank b (b 0 to 3), wrapping. k = 0 demand
       lookups that hit, 1 every demand lookup that misses (merged and
       retried ones included, and a held fetch again each time it is
       issued), 2 demand misses merged into an entry, 3 prefetches that
       allocated an entry, 4 prefetches dropped (filter, full queue, hit,
       match or no entry), 5 fills dropped. Counter 2 is part of counter 1,
       and replays are counted in neither 0 nor 1.

Other addresses read 0 and ignore writes. The counters and CONTROL are
cleared to their reset values by a core reset. The hint table keeps its
contents through every reset. Counter 4 counts the dropped prefetches of its
bank one a cycle, and can lag them by a few cycles, so it is exact only once
prefetch traffic has stopped.

Invalidate all
--------------

A write of 1 to COMMAND bit 0 starts invalidate all. The block stops taking
fetch requests, launches and prefetches, lets every outstanding miss fill and
replay, and then writes every tag invalid. Replays of waiting fetches keep
their slots throughout, also to a port whose input register holds a request.
STATUS bit 0 is high from the write until the walk has ended. Every fetch
ready and ``launch_ready`` is low from before the write is acknowledged until
STATUS bit 0 falls. A prefetch that a stream had formed when the invalidate
started is not sent, and the stream counts it in its window as if it had
been. No line that was in the cache before the command is returned after
STATUS bit 0 falls. Lines returned while it is high may be old or new.

Resets
------

After power-up each domain must be reset once, with its clock running, before
the block is used. A register port domain that is never reset can start with
its request high, and the core then makes an access with an unknown word.

``rst_n`` and ``cfg_rst_n`` are each registered once next to their pin. The
domain is reset from that register. Every fetch ready, ``launch_ready`` and
``cfg_ack`` falls at the edge at which its domain's reset input is first
sampled low, and stays low while the registered reset is low. A transfer
taken at that edge, where the ready was still high, is discarded without a
response.

Core reset. The stream file, the fill buffers, the prefetch queues and
filters, the credits, the arbiters, CONTROL and the counters are cleared.
When the registered reset rises, every bank writes all its tags invalid, 64
cycles with four ways at once. No fetch, launch or register access is taken
until that walk has ended, and the fetch readies and ``launch_ready`` stay
low until then. They rise at the 66th edge after the first edge that samples
``rst_n`` high. The hint table keeps its contents. The core side
of the register port starts as if it had seen the request low: a request that
is still high when the walk ends is made and acknowledged, so a write that
had already taken effect may take effect twice.

Register port reset. ``cfg_ack`` is low and the cfg side is cleared, so the
core sees the request fall. A core access already under way completes
without an acknowledge. It may or may not take effect. The next request is
taken normally.

Collisions and ordering
-----------------------

The table gives the outcome wherever two requests can meet on one line,
one entry, one bank slot, one port or one register. Where the outcome is
marked free, any of the outcomes named is correct, and a test must accept
each of them.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two misses to one line in consecutive cycles
     - The second matches the entry that the first allocated. One L2
       request is sent. A demand joins the entry's waiters and a prefetch is
       dropped.
   * - Demand misses to one line from several ports or waves
     - Merged into one entry and one L2 request. Each fetch is answered on
       its own port after the fill, in any order.
   * - A demand and a prefetch to one line
     - If the demand allocates first, the prefetch is dropped. If the
       prefetch allocates first, the demand merges into its entry. Whether
       bit 42 of that L2 request is 0 or 1 is free.
   * - A demand miss that matches an entry while no entry or way is free
     - It merges. Only a miss without a match is held and issued again.
   * - A fetch of a line whose fill write is in flight
     - A lookup that read the tags before the fill write misses, merges
       into the entry and is answered by a replay. A later lookup hits. The
       fetch gets the new line in both cases.
   * - A fetch of the line that a fill replaces
     - A lookup that read the tags before the fill write hits the old line.
       A later one misses.
   * - Two fetches of one wave to the same missing line
     - Merged and answered once.
   * - A second fetch of a waiting wave to another line
     - One or two responses for the two, in either order.
   * - A later fetch of a wave whose fetch is held
     - The held fetch is replaced by the later one.
   * - A fill write and a demand for one bank in one cycle
     - The fill takes the slot. The demand waits in its skid buffer (a bank
       conflict).
   * - A fill write and a replay for one bank in one cycle
     - The fill takes the slot and the replay stays offered.
   * - A replay for port P and a request in port P's input register
     - The request goes first. ``fetchP_req_ready`` is low until the replay
       is granted, so at most two requests go ahead of it. During
       invalidate all the replay goes first.
   * - A replay for port P and a demand of another port for the same bank
     - The granted replay takes the slot and the demand waits (a bank
       conflict).
   * - Two or more banks replaying to one port
     - One is granted a cycle, in round-robin order.
   * - One bank with replays for several ports
     - One is granted a cycle. The order among the ports is free.
   * - Several ports demanding one bank
     - One is granted, in round-robin order. The others wait in their skid
       buffers.
   * - A queued prefetch and any other operation for a bank slot
     - The other operation takes the slot and the prefetch waits in the
       bank's queue.
   * - A held fetch and new requests on its port
     - Until the bank reports a freed entry, the port takes and issues
       requests as usual. Once the held fetch competes for a slot,
       ``fetchP_req_ready`` is low and at most two requests go ahead of it.
   * - An entry freed in the cycle of a retry
     - ``entry_freed`` shows no earlier than the retry, so the held fetch is
       issued again.
   * - An L2 request and a returned credit in one cycle
     - The count is unchanged. It never exceeds 8.
   * - Fills for one bank back to back at the full rate
     - Every beat is staged. None is refused or overwritten.
   * - A fill for an entry that is not waiting
     - Dropped and counted (counter 5).
   * - Fill beats or credits during a core reset or its tag walk
     - Ignored, and not counted (L2 request channel).
   * - A fetch outstanding at a core reset
     - Not answered. Whether a response that the output register loads at
       the edge at which ``rst_n`` is first sampled low still shows for that
       one cycle is free.
   * - A launch of a wave whose stream is active
     - The stream restarts at the new hint with an empty window.
   * - A launch and a demand fetch of one wave in the same cycle
     - Free. The stream follows either the launch or the fetch.
   * - Two streams prefetching one line
     - The second is dropped by the filter, or hits or matches the entry
       and is dropped.
   * - A write of CONTROL while streams issue
     - The new enable and depth apply from a cycle after the write. Whether
       prefetches issued or queued before then still go is free.
   * - A write of a hint while the hint walker reads it
     - The order of the two is free. A hint is written whole, so the walker
       reads the old or the new hint, never a mix.
   * - A write of word 2h followed by a write of word 2k+1
     - Hint k is written with the low word held from the write of 2h.
   * - A counter read and a counter event in one cycle
     - Free. The read returns the count before or after the event.
   * - A register access during invalidate all
     - The access is made. STATUS bit 0 reads 1 until the tag walk has
       ended.
   * - A write of COMMAND bit 0 while invalidate all is in progress
     - It is merged into the invalidate in progress. No line that was in the
       cache before the write is returned after STATUS bit 0 falls, because
       no bank fills a line once its walk has started.
   * - Fetch requests and launches during invalidate all
     - Not taken. Requests already in the skid buffers are held, and are
       issued after the walk and miss. A held fetch waits until the walk has
       ended.
   * - A core reset during invalidate all
     - The reset ends the invalidate. STATUS bit 0 reads 0 after the reset,
       and the walk after the reset writes every tag invalid.
   * - A register access during a core reset or its tag walk
     - Not made until the walk has ended. A request that is still high then
       is made and acknowledged, so a write may take effect twice.
   * - A core reset while the acknowledge of an access is on its way to
       ``cfg_clk`` or already high
     - Free. The access is acknowledged, or it is made again after the walk
       and then acknowledged. If ``cfg_req`` is still high, ``cfg_ack`` may
       fall before ``cfg_req`` falls, and then rises again when the access
       is made after the walk.
   * - A register port reset during an access
     - The core completes the access without an acknowledge. It may or may
       not take effect.

Bank partition ``ipf_bank``
---------------------------

The four banks are copies of ``ipf_bank`` with MISS_ENTRIES = 64. They have
no bank number: the top adds it. All signal pins are on the bank's north edge
and its scan pins on its south edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``slot_valid``, ``slot_kind``, ``slot_port``, ``slot_wave``, ``slot_line``
     - in
     - 1, 2, 2, 6, 32
     - the operation granted to the bank slot in this cycle, loaded into the
       bank input register at edge 1. Kind 0 demand, 1 replay (the offered
       waiter for ``slot_port``), 2 fill write (the offered fill).
   * - ``offer_fill``
     - out
     - 1
     - a staged fill waits for its write slot. It must be granted in the same
       cycle.
   * - ``offer_replay``
     - out
     - 4
     - a waiting fetch for port P can be replayed
   * - ``rsp_valid``, ``rsp_retry``, ``rsp_port``, ``rsp_wave``, ``rsp_line``
     - out
     - 1, 1, 2, 6, 512
     - after edge 5: a line for a hit or a replay, or a retry for a demand
       miss that found no entry or no way. A retry has ``rsp_valid`` high
       and names the demand's port and wave.
   * - ``entry_freed``
     - out
     - 1
     - a fill-buffer entry was freed
   * - ``walking``
     - out
     - 1
     - the tags are being written invalid after a reset or an invalidate,
       and high throughout a core reset. After a reset it falls at the 63rd
       edge after the bank first samples its reset high.
   * - ``prefetch_valid``, ``prefetch_line``
     - in
     - 1, 32
     - a prefetch for the bank's queue
   * - ``inval_req``, ``inval_done``
     - in, out
     - 1, 1
     - invalidate all: the request is held until every bank has raised
       done, and done falls two edges after the request falls. ``walking``
       rises no earlier than the third edge after ``inval_req`` rises, and
       ``inval_done`` rises at the edge at which ``walking`` falls.
   * - ``miss_valid``, ``miss_line``, ``miss_entry``, ``miss_prefetch``
     - out
     - 1, 32, 6, 1
     - an L2 request into the bank's own two-entry queue at the top, in
       allocation order
   * - ``miss_credit``
     - in
     - 1
     - the top's queue has taken a request off; the bank starts with 2 credits
   * - ``fill_valid``, ``fill_beat``, ``fill_entry``, ``fill_data``
     - in
     - 1, 1, 6, 256
     - a fill beat for this bank
   * - ``event_*``
     - out
     - 1 each
     - one-cycle counter events: hit, miss, merge, prefetch_taken,
       prefetch_dropped, fill_dropped. Dropped prefetches are sent one a
       cycle and may lag their drops.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - four scan chains

Offers are registers. When the top grants an offer, the bank's next offer for
that port, or its next fill, is on the pins after the edge at which the grant
is loaded, so no offer is granted twice. The top must grant ``offer_fill`` in
the cycle in which it is high, and must grant no slot while ``walking`` is
high. The result of a demand or a replay is on ``rsp_*`` exactly four edges
after its slot is loaded. A fill write gives no result, and a demand that
merges gives none either.

``rsp_retry`` and ``entry_freed`` come from registers of the same stage: an
entry freed at or after a miss's edge 4 shows in ``entry_freed`` no earlier
than that miss's retry. ``entry_freed`` is a single pulse even when two
entries are freed at one edge.
