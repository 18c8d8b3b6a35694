Protocol Models
===============

The fill-merge rules of the bank are checked in two Murphi models, written
before the fill buffer's RTL. The message model (``protocol/l2_messages.m``)
holds the L2 request, credit and fill messages with the fill buffer,
invalidate all and core reset. Every message arrives as a separate event, and
a message that the receiving state does not expect is an error. The pipeline
model (``protocol/bank_pipeline.m``) follows one bank from edge 1 to edge 5,
cycle by cycle, with the fill buffer, reserved ways, tags, data, waiter bits,
replays, retries, invalidate all and the slot grants with their register
timing. Both check ownership, data, order and deadlock.

``make model`` runs both outside CI through ``protocol/Makefile``. Each model
is translated by rumur (Debian package ``rumur``), compiled with
``cc -O2 -mcx16`` and run on 4 threads with a limit of 300 s. A run passes
only when the verifier finishes, reports no error and hits every cover
statement. A missing tool, a translation or compile failure, a time-out or
output without a state count fails the run. Each variant run changes one rule
and passes only when the verifier stops on the error that the change is known
to cause, so every check that the variants name is seen to fail.

Message model
-------------

The model holds one bank with 3 fill-buffer entries, 4 lines, 2 waves and
2 L2 credits. The credits are fewer than the entries, so that requests wait
for credits and more than one credit is in flight across a reset, as with 8
credits and 256 entries in the design. The bank's queue at the top has its
design depth of 2, with 2 queue credits.

.. list-table::
   :header-rows: 1

   * - Agent
     - Events
   * - Schedulers
     - a fetch of any line by an idle wave, the issue of a held fetch once it
       is eligible, a prefetch of any line
   * - Bank
     - an atomic lookup (hit, merge, allocate, or retry without a free
       entry), the miss queue, fill beats 0 and 1, replay of every waiter and
       freeing of the entry at the fill, eviction of any cached line without
       a live entry
   * - Top
     - the bank's queue on queue credits, the L2 request on an L2 credit
   * - L2 side
     - taking a request off its queue (which returns a credit), the two beats
       of a fill in any order of requests and without interleaving, and
       discarding any request made before a core reset
   * - Register port
     - the COMMAND write that starts invalidate all
   * - Reset
     - core reset at any time, at most twice in a run, then the tag walk

The model leaves out the lookup pipeline and its timing (a lookup is one
event), the sets and ways (any line without a live entry may leave the
cache), the return path, the prefetch queue and filter, and the fill latency
(a request may wait at the L2 side for ever). The register port is reduced to
the COMMAND event.

Pipeline model
--------------

The model holds one bank with one set of two ways, 3 fill-buffer entries, 3
lines, 2 waves and 1 fetch port. A wave may fetch any line, and the two waves
share the port, so that a request of one wave can wait in the input register
while the other wave's replay is offered to the port.

.. list-table::
   :header-rows: 1

   * - Edge
     - Modelled action
   * - 1
     - slot grant from the registered offers into the bank input register:
       fill write, demand from the port's input register, replay, held
       demand or prefetch
   * - 2
     - tag read (hit and way), or the fill's tag write
   * - 3
     - hit and way registered
   * - 4
     - data read, the fill's data write, the merge compare and the waiter-bit
       update, allocation with a victim way, or a retry
   * - 5
     - bank output register (line or retry) and ``entry_freed``

After each edge the model loads the offer registers, the ready register of
the port and the top's record of held demands, and the top takes the bank
output of the cycle. The slot arbiter follows the rules of the specification
(Slot schedule) for one bank and one port: a pending fill write takes the
slot, a request in the input register goes before any replay or held demand,
and a prefetch takes only a slot that nobody was granted. Among the
candidates that remain the model tries every choice, and it tries every
unreserved way as the victim, which covers any pseudo-LRU order. The L2
request is implicit. A fill may arrive at any edge after its allocation, and
it is then staged and offered at once. A prefetch allocates only while more
than 1 entry is free, the model's scaling of the design's 8 of 64. The
COMMAND write may come at any edge. The tag walk of the single set takes one
cycle.

The model leaves out the fill beats and staging depth (at most two lines are
staged at this size), the L2 channel and its credits, core reset, other banks
and rule 2 of the slot schedule, the prefetch queue and filter, the return
path after edge 5, and the counters. A prefetch that the bank would drop on a
hit or a match has no effect beyond its slot, so the model issues only
prefetches of lines that are neither cached nor outstanding.

At one set of two ways at most two entries are live, so the third entry is
never used and every retry is for want of a way. The configuration with one
entry (``pipeline-one-entry``) covers the retry for want of an entry. With two
waves, a demand finds both ways reserved only when one of them is held by a
prefetch entry, which is why the pipeline model keeps prefetches.

An earlier revision of the model had two ports, issued every prefetch and
used rumur's liveness check. In runs of that revision, which were not kept,
the safety search passed 3.6 million states without finishing in 10 minutes,
and with one port the liveness proof of 245,000 states ran past 5 minutes.
The model was cut to one port and useful prefetches, and progress is checked
by the drain bound below instead of the liveness check.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Message model
     - Pipeline model
   * - Data: every response carries the line of its request
     - response to a wave waiting for that line
     - line read from the data SRAM compared with the request, also after a
       fill replaces a victim way that older lookups still read
   * - Data: no line from before invalidate all is returned after it ends
     - yes
     - yes (every line held at the command, and every fill that arrives
       before the walk, counts as old)
   * - Ownership: at most one entry per line
     - yes
     - yes
   * - Ownership: a reserved way is held by exactly one live entry, at most
       WAYS live entries per set, no line in two ways
     -
     - yes
   * - Ownership: a line waiting for its fill is not cached
     - yes
     - yes
   * - Order: older lookups read the old line and younger ones the new
       across a fill write
     -
     - tag and data of a valid way agree except between the fill's tag and
       data writes, and every response is checked
   * - One L2 request per outstanding line
     - each live entry has exactly one request in the bank queue, the top
       queue or the L2 side
     - assertion at allocation, and the outstanding request matches a waiting
       entry
   * - No lost waiter
     - every waiting wave has its bit in a live entry of its line, and every
       bit belongs to a waiting wave
     - every fetch is in exactly one place (input register, stage, waiter
       bit or held record), and an idle wave is in none
   * - No replay granted twice
     -
     - a granted replay must have its waiter bit set, a granted fill write
       must be staged
   * - Credits never above the initial count and never negative
     - the counter's range is checked at every change, and credits plus
       credits in flight plus queued requests equal the initial count
     - not modelled
   * - Unexpected message
     - a fill beat for an entry that is not waiting, beat 1 without beat 0,
       a credit of the current epoch during reset, a pre-reset credit or
       fill after the walk
     -
   * - No stranded held demand
     - a held fetch always has a live entry to wait for
     - a held demand has a live entry, or a freed report is on its way
   * - Deadlock and livelock
     - from every state the block can reach a state with every wave idle,
       invalidate all ended and every entry free (rumur liveness)
     - fetches may stop in any state, after which the L2 side returns one
       waiting fill a cycle. The bank must then be idle within 30 cycles,
       whatever the arbiter and the victim choice

The liveness check of the message model states that progress is always
possible, and the drain bound of the pipeline model that it is certain once
fetches stop. Neither rules out a wave starved by an arbiter that always
prefers the other wave while new fetches keep coming. The slot rules bound
that wait (a replay waits at most for the two requests in the input register,
because ready is low), and the workload run of the testbench measures it.
The reset budget of two keeps a reset from serving as the way out of a
stuck state. A first reset before any traffic returns the model to its start
state, so every state that one reset in mid-traffic reaches is also reached
with no reset left, where the liveness check applies in full.

Rules fixed by the models
-------------------------

The plan left these rules open or worded them loosely. The models were run
with them as written here, and each of them is part of the specification.

1. Freeing. An entry is freed at the first edge at which its fill's data
   write (edge 4) has been made and its waiter bitmap is empty. Because the
   pipeline is in order, every lookup that read the tags before the fill's
   tag write has passed edge 4 by then. A prefetch entry, whose bitmap is
   empty from the start, is freed at its fill's data write and never before.
2. Replays of an entry are offered from the edge of its fill's data write.
   Every waiter bit that an older lookup sets at its own edge 4 is in place
   by then, and a miss never matches an entry whose data write has been
   made (an assertion in the model).
3. Offers are computed in advance. At every edge the offer registers are
   loaded from the fill buffer's state after that edge, with the waiter bit
   of a replay granted at that edge already cleared and a fill write granted
   at that edge no longer offered.
4. A miss compares with every live entry first. Only without a match does it
   allocate or retry, so a demand merges even when no entry or way is free.
5. ``rsp_retry`` and ``entry_freed`` are each one register after the edge at
   which they are decided (the miss's edge 4 and the freeing edge). The top
   counts an ``entry_freed`` in the retry's own cycle or later as the
   wake-up of that held demand, and a report before the retry does not wake
   it. ``entry_freed`` is one bit even when two entries are freed at one
   edge, and it wakes every held demand of the bank.
6. A held demand that is eligible goes after a request in its port's input
   register, like a replay, and keeps the port's ready low while it waits.
   Invalidate all holds it back like any other demand.
7. Invalidate all. From the COMMAND write the top grants no demand, held
   demand or prefetch and holds every fetch ready low. Fill writes and
   replays keep their slots, and a replay passes a request held in its
   port's input register. The bank starts the tag walk when every entry is
   free and edges 1 to 4 hold no operation, and raises ``inval_done`` after
   it. STATUS bit 0 falls when the top sees ``inval_done``.
8. Credits at reset. The L2 credit count is 8 while the registered reset is
   low and stays 8 through the tag walk. Credits and fill beats that arrive
   in that time are ignored. The L2 side must have discarded every request
   made before the reset by the end of the walk, as the Interface document
   requires (L2 request channel). The bank's queue credits are reset to 2
   with the top's queues.
9. A core reset ends an invalidate all in progress, and STATUS bit 0 reads 0
   after it. The reset's own tag walk invalidates every tag.
10. The victim may be any way that no live entry reserves. The models check
    every such choice, so the pseudo-LRU order, and whether it prefers
    invalid ways, is free.

Note that with two or more ways, at most one entry is freed at the edge at
which a miss is at edge 4. A replay grant frees at most one entry a cycle,
and a fill's data write cannot share edge 4 with the miss. Rule 5 therefore
matters for progress only with a single entry or a single way. With the
design's 64 entries and 4 ways a top that ignored the same-cycle report would
wake the held demand on a later report, which costs latency only. The run
``pipeline-freed-ignored-with-retry`` finds no error at the stated size.

The last replay of a freed entry reads its way at most three cycles after the
entry is freed. The pipeline model lets the new fill of that way arrive at
the edge after its allocation, and the replay still reads the way before the
new data write, so this does not depend on the L2 round trip.

Results
-------

The figures are those of ``make model`` (4 threads, on a machine shared with
other jobs) on the models as committed with this table. Each run's name is its name in
``protocol/Makefile``. A failing run stops at its first error, and with 4
threads the states it explores before that vary from run to run, so only
the failing property is a fixed result.

.. list-table::
   :header-rows: 1

   * - Run
     - Rule changed
     - States
     - Time (s)
     - Result
   * - messages
     - none
     - 32,525
     - 1.3
     - pass
   * - pipeline
     - none
     - 648,542
     - 175
     - pass
   * - pipeline-one-entry
     - none, 1 entry
     - 50,564
     - 6.9
     - pass
   * - pipeline-freed-ignored-with-retry
     - same-cycle freed report ignored
     - 742,404
     - 190
     - pass
   * - messages-credits-counted-in-walk
     - credits in the tag walk are counted
     - 468
     - 0.0
     - fails: credit count above its initial value
   * - pipeline-replay-waits-in-invalidate
     - rule 1 of the slot schedule also during invalidate all
     - 488,958
     - 109
     - fails: the bank does not drain
   * - pipeline-offers-one-cycle-late
     - offers loaded from the state before the grant
     - 264
     - 0.0
     - fails: fill write granted twice
   * - pipeline-one-entry-freed-ignored-with-retry
     - same-cycle freed report ignored, 1 entry
     - 25,337
     - 2.0
     - fails: a held fetch has no live entry to wait for
   * - pipeline-free-before-fill
     - freeing rule as worded, without the fill write
     - 2,445
     - 0.2
     - fails: one L2 request per outstanding line
   * - pipeline-free-at-fill-grant
     - entry with an empty bitmap freed when its fill write is granted
     - 6,866
     - 0.4
     - fails: a line waiting for its fill is in the tags
   * - pipeline-drain-limit-24
     - drain bound of 24 cycles
     - 1,561
     - 0.1
     - fails: the bank does not drain

The drain bound of 30 cycles holds. A bound of 24 fails on a legal drain of
two misses in series with an invalidate all between them, so the longest
drain at this size is between 25 and 30 cycles.

Counterexamples
---------------

With the rules above, neither model found an error. Every counterexample
below was found against a variant of those rules, except the one of
``pipeline-free-before-fill``, which is against the freeing rule as the
specification words it (Miss, merge and fill, Freeing), read literally. A
prefetch entry has an empty bitmap and no lookup is pending, so the rule
frees it at its allocation. Its L2 request stays outstanding, its fill is
dropped as not waiting, and the next miss to the line sends a second
request. Rule 1 above closes it by adding the fill's data write to the
condition. The trace of ``pipeline-drain-limit-24`` is a legal drain that is
longer than the bound, not a fault.

``pipeline-replay-waits-in-invalidate`` is the case of rule 1 of the slot
schedule as first written. Wave 1 misses line X. In the cycle in which wave
0's request enters the port's input register, the COMMAND write arrives, so
the request is held. The fill of X is written, and wave 1's replay is
refused for as long as the held request stands before it, which is for ever.
The entry is never freed and the invalidate never ends.

``pipeline-offers-one-cycle-late`` needs only one miss. The fill offer is
still up in the cycle after its grant, and the fill write is granted a
second time. A replay offer fails the same way.

``pipeline-one-entry-freed-ignored-with-retry``. With one entry, wave 1
holds it for line X while wave 0 misses line Y. The last replay of X is
granted at the edge at which Y is at edge 4, so the entry is freed at that
edge, Y sees it live and is retried, and the freed report arrives with the
retry. A top that ignores it leaves Y held with no live entry to free.

``pipeline-free-at-fill-grant``. A prefetch entry for X is freed when its
fill write is granted. A demand for X granted just before it read the tags
before the tag write, finds no match at edge 4 and allocates a second entry
for X, while the first fill has already written X into the tags.

``messages-credits-counted-in-walk``. One request is sent, which spends one
of the two credits, and the L2 side takes it off its queue. A core reset
reloads the count to 2. The request's credit then arrives during the tag
walk and raises the count to 3.

Cases for the testbench
-----------------------

Each counterexample is a directed case.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected outcome
   * - Replay during invalidate all
     - Wave B misses line X on port 0, and the L2 model holds the fill.
       Waves A0 to A7 on port 0 fetch lines of X's bank in every cycle
       around a COMMAND write of 1, so that a request is in port 0's input
       register when invalidate all takes effect. The fill of X is then
       returned. Repeat with the command moved by one cycle over 8 cycles.
     - B is answered with X while the held request waits. STATUS bit 0
       falls after the tag walk. The held requests are then taken and miss,
       and each is answered once with its own line. No line fetched before
       the command is returned after STATUS bit 0 falls.
   * - Offers change at the grant
     - One miss with one waiter, then one miss with two waiters on port 0
       and one on port 1, and fills for two lines of one bank two cycles
       apart. The bank testbench drives the grants exactly as offered.
     - Each fill write is granted once and each wave is answered once. In
       the bank testbench, an offer that was granted is low or names
       another waiter or fill after the grant edge. The fills-dropped
       counter stays 0.
   * - Freed report with a retry
     - Four lines of one set of one bank miss with one waiter each, and a
       fifth line of that set misses and is retried. The fills are
       returned, and the fifth demand is issued at each cycle offset from 4
       before to 4 after the last replay of the set.
     - Every demand is answered once with its own line. At some offset
       ``rsp_retry`` and ``entry_freed`` are high in the same cycle (a
       coverage point), and the held demand is then issued again without
       waiting for another freed report.
   * - Prefetch entry before its fill
     - Prefetch on, more than 8 entries free. A launch whose hint starts at
       line X allocates an entry for X by prefetch. A demand fetch of X
       follows before the fill.
     - Exactly one L2 request for X. Counter 2 of the bank (demand misses
       merged) counts 1,
       the demand is answered with X after the fill, and the fills-dropped
       counter stays 0.
   * - Lookup beside a fill write
     - A prefetch entry for X (empty bitmap) receives its fill. A demand
       for X is granted at each cycle offset from 3 before to 1 after the
       fill write.
     - Exactly one L2 request for X, and the demand is answered once with
       X (replayed when it read the tags before the tag write, a hit
       otherwise). Later fetches of X hit. The fills-dropped counter
       stays 0.
   * - Credits returned in reset and walk
     - Eight misses to different lines spend every credit. The core reset
       is asserted, and the L2 model returns the eight credits and a fill
       during the reset and during the tag walk. After the walk, misses to
       nine new lines, with no credit returned.
     - After the walk STATUS bits 11:8 read 8. Exactly eight L2 requests
       are sent, and the ninth follows the first returned credit. No
       response is given for a fetch taken before the reset.
