Design Review
=============

The Basalt-IPF architecture plan was reviewed against the Basalt-IPF
requirements before any design work. Every finding was shown with a concrete
failing case, and the plan was then fixed. No requirement was relaxed. The
fixes are part of the Specification, and each row names the section that
holds its fix. A later change to the architecture is reviewed the same way
and added here.

The last column names what covers each finding now. A testbench run is named
by its test (``+test=NAME`` of the top-level testbench) with the case in it
that exercises the finding. Its result is that of the testbench in sign-off
and is not recorded here. A protocol model run is named as in the Protocol
Models document (Results), where its result is given. A flow step marked in
progress has not yet been run to the end on the top.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - Five lines 16 KB apart (one bank, one set) miss with several waiters
       each and fill back to back. Fills 1 to 4 take the four ways and hold
       them while their replays run, so fill 5 finds no victim. The bank
       deadlocks, loses the next fill, or replays the wrong line into a held
       way.
     - high
     - The victim way is chosen and reserved at allocation and held until the
       entry is freed, so at most four entries are live in a set and a fill
       never waits for a victim. A demand miss without a free way or entry is
       retried, and a prefetch is dropped (Specification, Miss, merge and
       fill).
     - Testbench run ``set_pressure``: five lines of one set with three
       waiters each and six lines with two, fills held and then released
       back to back, every line requested once and the line of every
       response checked. Protocol model runs ``pipeline`` (one
       set of two ways, three entries) and ``pipeline-one-entry``.
   * - R2
     - Fills for one bank arrive one line every two cycles. With one staged
       line, beat 0 of the next fill overwrites the first line about four
       cycles before its data write, and its waiters get a mixed line.
     - high
     - Three lines of staging, held from the first beat to the data write at
       edge 4. The two beats of a fill are consecutive and fills are not
       interleaved (Specification, Fill staging).
     - Testbench run ``fill_burst``: 64 misses to bank 0 with their fills
       held, then released back to back at the full rate, in order and in
       random order, every line requested once and the line of every
       response checked. The bank asserts that no beat arrives with every
       staging line in use.
   * - R3
     - Eight waves on port 0 wait on one line. After the fill, port 0 gets
       replays for eight cycles, and a port-0 hit to another, idle bank waits
       behind them for 15 cycles against the limit of 8.
     - high
     - A request already in the port's input register goes before any replay
       to that port, and the port's ready is low while a replay waits
       (Specification, Slot schedule).
     - Testbench run ``merge``: eight waiters on port 0 for one line, and
       port-0 hits to another bank while the replays run, with at least one
       hit required in the input register as the replays start. The
       testbench checks every conflict-free hit against the limit of 8
       cycles in every run, ``workload`` included.
   * - R4
     - Prefetches fill a bank's entries. A rule that admits a demand at
       edge 1 only while free entries exceed the lookups in flight then
       refuses hits to that bank for an L2 round trip, and the refused
       request blocks its port's hits to other banks.
     - high
     - Every demand is taken at edge 1. A demand miss without an entry
       returns a retry, and the top issues it again from the stream file
       after the bank reports a freed entry (Specification, Retry).
     - Testbench run ``entries``: prefetches fill bank 0 while its fills are
       held, hits on all four ports are then measured at four lines a cycle,
       and demand misses on port 0 drive bank 0 to retries while ports 1 to
       3 keep hitting, latency checked.
   * - R5
     - All four banks hold replays for port 0 only. One replay a cycle is
       granted, and the other three banks' slots stay reserved and idle, so
       the block delivers one line a cycle.
     - medium
     - A slot is reserved only for a granted replay, and each bank offers its
       next waiter for each port (Specification, Slot schedule).
     - Testbench run ``fill_burst``: a burst of 32 misses on port 0 over all
       banks while the other ports hit, then four lines a cycle required
       over a window of 160 cycles after the burst. Idle slots while demands
       wait are not counted by any run.
   * - R6
     - A cfg reset during a slow register access X is followed by access Y
       in the first cfg cycle after it. The core finishes X and acknowledges
       while Y's request is high, so Y completes with X's data or Y's write
       is never made. Address and data were not held either.
     - high
     - The core copies address, direction and data when it sees the request
       rise, gives no acknowledge to a request that fell before its access
       ended, and each side starts a transfer only after seeing the other's
       level low. An access cut short by a cfg reset may or may not take
       effect and is never acknowledged (Specification, Register port and
       Resets).
     - Testbench run ``cfg_reset``: a one-cycle register port reset during a
       slow hint access at core-cycle offsets 0 and 5 to 27 from the
       request (offsets 1 to 4 cannot occur, since both change on
       ``cfg_clk`` edges), each followed at once by a read or a write.
   * - R7
     - Bank flags reach the arbiter one cycle late, so with one free entry
       two demands are admitted and the second misses without an entry. A
       replay announced from a register is granted twice.
     - medium
     - The edge-1 admission rule is gone (R4). Offers are computed in advance
       and change at the edge at which the grant arrives (Specification, Slot
       schedule).
     - Protocol model runs ``pipeline``, and
       ``pipeline-offers-one-cycle-late``, which fails as expected. Testbench
       run ``entries``: demands from all four ports to bank 0 at 4 down to 0
       free entries. The bank asserts that no replay is granted twice.
   * - R8
     - ``rst_n`` falls while a fetch valid is high. The registered ready is
       still 1, so the request is taken at the edge at which the reset acts
       and is never answered.
     - medium
     - Each reset input is registered once at its pin, the domain is reset
       from that register, and every ready and acknowledge is low while it is
       low. A transfer taken at the edge at which the reset is first sampled
       low is discarded without a response, and the specification says so
       (Specification, Resets).
     - Testbench run ``core_reset``: valid held on every fetch port and on
       launch across a core reset in mid-traffic, each held request required
       to be taken at the first edge at which its ready is high after the
       walk. Testbench run ``random`` with ``+seed=2 +resets=2``: two core
       resets under random traffic. The testbench checks at every edge of
       every run that no fetch ready or ``launch_ready`` is high while the
       core is in reset or walking its tags.
   * - R9
     - The plan's own figures fail. 2,800 nets across the middle at 23.7
       tracks per um need 118 um of strip, not 100, and two stacked data
       SRAMs (168 um plus halos) set the bank height, so 560 x 280 um does
       not fit.
     - high
     - Strip of about 125 um, which includes the M6 taken by its own power
       straps. Data SRAMs side by side along the bank's south edge in two
       facing pairs, banks about 128 x 155 um, outline about 560 x 280 um.
       With the bank of trial synthesis the banks are 147.7 x 155.5 um. The
       strip of 125 um overflowed in global route at the middle cut and was
       raised to 150 um, so the outline is 627.3 x 317.5 um
       (Specification, Floorplan).
     - The top's global route with no overflow at the 150 um strip, where
       2,938 nets use 60.5% of the free tracks at the middle cut, and the
       floorplan check of the placed top (``check-floorplan-basalt_ipf``),
       which passes with channels of 9.94 to 10.37 um and a ratio of 1.98.
   * - R10
     - Port 3's skid buffer under its pins and the arbiter in the middle form
       a loop of about 590 um of wire and 12 to 14 logic levels, about 850
       to 920 ps. The reserved eighth cycle cannot shorten a loop.
     - medium
     - The input registers stand beside the arbiter in the middle of the
       strip, and the bank offers are registered at the bank's north pins and
       computed in advance. The pop and ready loop is local and the bank loop
       has a full cycle (Specification, Hit pipeline and Placement).
     - Placed timing of the top through the grant, offer and skid nets, in
       progress with the top's flow. Testbench run ``workload``, which
       measures the hit rate over a steady window of four ports.
   * - R11
     - What the plan puts in a bank counts to about 29,000 cells at 48
       entries and 35,000 at 64, against the estimate of 57,500. The sizing
       rule always lands on 64, and the bank is smaller than planned.
     - medium
     - 64 entries are expected. The bank outline follows trial synthesis. If
       the bank is still short, the estimate is corrected and no logic is
       added to reach it. Trial synthesis gave 36,065 cells at 48 entries and
       45,302 at 64, so ``MISS_ENTRIES`` is 64 and the estimate is corrected
       to about 45,300 (Specification, Sizing).
     - Trial synthesis of the bank at 48 and 64 entries (``make
       bank-trial``), and the bank flow's floorplan, which gives
       147.744 x 155.52 um at 63% starting utilization. The floorplan check
       of the placed bank (``check-floorplan-ipf_bank``) holds its
       utilization.

Lesser findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - L1
     - A clock-gated register with a synchronous reset never sees the reset
       while its enable is low.
     - low
     - The clock-gate wrapper ORs the domain reset into the enable
       (Specification, Resets).
     - Four-state simulation (``check-xprop``, Project Checks, Four-state
       simulation).
   * - L2
     - Invalidate all under traffic can return a line fetched before the
       command.
     - low
     - Invalidate all stops lookups, lets the fill buffer drain, and then
       walks the tags (Specification, Invalidate all).
     - Testbench run ``invalidate``: invalidate all with a wave waiting and
       port 0 losing bank-1 slots, under random traffic, and idle. Every
       response after STATUS bit 0 falls must carry the line's data from
       after the command, and after the first and the idle invalidate every
       line cached before it must miss. Protocol model runs ``messages`` and
       ``pipeline``.
   * - L3
     - Fill IDs carry no generation, so a fill for a request made before a
       core reset could be taken for a new entry.
     - low
     - The L2 side discards every response to a request made before a core
       reset. A fill for an entry that is not waiting, or beyond
       ``MISS_ENTRIES``, is dropped and counted (Specification, Resets and
       Fill staging).
     - Testbench run ``merge``: fills for entries that are not waiting and a
       second fill for an entry already filled, counter 5 checked. Testbench
       run ``core_reset``: credits and a fill for the discarded requests
       returned during the reset and the walk. At 64 entries no fill ID
       names an entry beyond ``MISS_ENTRIES``.
   * - L4
     - A second fetch for a waiting wave can get one or two responses, in
       either order.
     - low
     - The specification states this outcome (Specification, Waves that
       break the rule).
     - Not covered. The testbench never sends a second fetch for a waiting
       wave.
   * - L5
     - The handshake between a bank's miss queue and the L2 interface crosses
       the die in one cycle.
     - low
     - Each bank sends on credits into its own two-entry queue at the east
       end of the strip (Specification, L2 requests and credits).
     - Placed timing of the top's miss buses, in progress with the top's
       flow.
   * - L6
     - The fetch snoop from port 3 to the stream file is about 470 um long.
     - low
     - The snoop is registered on arrival at the west end (Specification,
       Prefetch).
     - Placed timing of the top's snoop nets, in progress with the top's
       flow.
   * - L7
     - The platform's default macro halo of 10 um does not fit the bank.
     - low
     - The floorplan script sets its own halos (Specification, Placement).
     - Floorplan check of the placed bank (``check-floorplan-ipf_bank``),
       which holds its keep-outs.
   * - L8
     - The strip's cells and the hint SRAMs need a lower grid under M8 and
       M9.
     - low
     - The strip has its own M5 and M6 straps, counted in its height
       (Specification, Power and Strip height).
     - Power-grid and static IR-drop checks of sign-off, not yet run at
       either level.
   * - L9
     - At four hits a cycle, prefetches get no slot.
     - low
     - None. This costs performance only, and the specification says so
       (Specification, Prefetch).
     - None needed. No run measures prefetches at full hit load.

Second review
-------------

The plan was reviewed a second time, working through concrete cases of
invalidate, reset and retry. Every case below is fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 26 12 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Disposition
     - Test or run
   * - S1
     - Wave 3 of port 0 waits on an entry in bank 1. Wave 7's request sits in
       port 0's input register after a bank conflict. Software writes
       invalidate all, lookups stop, and wave 7's request stays. The fill
       arrives and bank 1 offers wave 3's replay, which rule 1 refuses
       because the request in the input register goes first. The entry never
       frees, the invalidate waits forever, and port 0 is dead.
     - high
     - While invalidate all holds demands back, replays are granted ahead of
       the held requests. The tag walk starts only when the lookup pipeline
       is empty (Specification, Slot schedule and Invalidate all).
     - fixed in the specification
     - Protocol model runs ``pipeline``, and
       ``pipeline-replay-waits-in-invalidate``, which fails as expected.
       Testbench run ``invalidate``: the command at eight cycle offsets
       against port-0 requests to the waiting line's bank, the waiting wave
       required to be answered before STATUS bit 0 falls.
   * - S2
     - The L2 credit count after a core reset is undefined. With an L2 queue
       of 8 slots, 5 of them holding the block's requests, the core alone is
       reset. Restarting at 0 hangs when L2 returns fewer credits. Restarting
       at 8 overruns the 3 free slots, and the 5 old credits later raise the
       count to 13.
     - high
     - The block starts with 8 credits and reloads them at every core reset.
       The L2 side discards every request made before the reset and returns
       no credit for it once the tag walk has ended (Specification, Resets).
     - fixed in the specification
     - Testbench run ``core_reset``: eight requests held at the L2 side
       across a reset, their credits and a fill returned during the reset
       and the walk, then exactly eight requests without a returned credit.
       Protocol model runs ``messages``, and
       ``messages-credits-counted-in-walk``, which fails as expected.
   * - S3
     - Four entries are live in set S of bank 0. Wave 5 on port 0 misses a
       fifth line of set S and is retried. The top holds it until bank 0
       frees an entry, which can take an L2 round trip. If
       ``fetch0_req_ready`` stays low all that time, every other wave of
       port 0 stops, even for hits to idle banks, against the rule that a
       full fill buffer never delays a hit.
     - medium
     - A held demand waits in the stream file and lowers its port's ready
       only after its bank has reported a freed entry and it competes for a
       slot (Specification, Retry).
     - fixed in the specification
     - Testbench run ``set_pressure``: a held miss on port 0 while port 0
       takes a hit in each of 100 cycles to other banks, latency checked,
       and the fifth line of a full set at nine offsets around the set's
       last replay.
   * - S4
     - The cfg side has raised its request, and the core has copied the
       address but not acknowledged. ``rst_n`` alone is pulsed and the core
       loses the access. The cfg side holds its request until it sees an
       acknowledge, and the core copies the address only on a rise, so both
       sides wait until a cfg reset.
     - high
     - A core reset sets the core side to request-seen-low. A request still
       high when the tag walk ends is made and acknowledged, so a write may
       take effect twice (Specification, Resets).
     - fixed in the specification
     - Testbench run ``core_reset``: register writes and reads whose request
       rises during a core reset, each checked to complete after the walk,
       and a write cut by a core reset four core cycles after its request,
       with its outcome checked. Not every phase of an access is covered.

Third review
------------

The design outgrew the plan. The bank is 147.7 x 155.5 um against the
planned 128 x 155 um, the top has 2.4 times its estimated cells, and the die
is 627 um wide against the planned 560 um. Once both levels had been routed
and signed off in full, the grown floorplan and the full-size top were
reviewed again, each finding with the run that showed it. The fixes are in
the flow, the constraints' margins or the RTL's checks, and none changes the
logic.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 27 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - G1
     - In the routed top, 128 of port 0's return registers behind their
       clock gate arrive 74 ps after the mean of the port registers, against
       the limit of 42.55 ps. Legalization after the repairs at global
       routing moved the gate's branch buffers by a site, and the branch was
       routed again after the signal nets, the long way round the crowded
       band under the north pins (362 um for 76 um of pin span).
     - high
     - The clock tree's cells are fixed in place at the end of the tree
       stage (Physical Flow).
     - Sign-off clock check of the routed top: 0 of 2,807 port registers
       over the limit, worst 20.9 ps at the slow corner.
   * - G2
     - A tag SRAM is 6 um tall, so the bank's M5 straps cross its M4 supply
       bars only two or three times, and the static drop at the tag SRAMs
       reads 1.49% against the bank's 1.0%.
     - high
     - M5 straps every 1.08 um over each tag SRAM, tied to the M6 straps.
     - Sign-off IR drop check of the bank: 0.57% on VDD, 0.58% on VSS.
   * - G3
     - The top's M8 and M9 straps of 1.6 um every 25 um, fed from one point
       a bump, drop 6.0% at the banks against the top's 1.5%, because M9 is
       thin and the banks draw 183 mW of the top's 231 mW through few
       straps.
     - high
     - M8 and M9 straps of 1.8 um every 6 um, near the deck's 2 um maximum,
       and M7 every 5.4 um. Each bump is taken as a 16 um pad that feeds the
       straps of its rail under it (Integration Notes, Power).
     - Sign-off IR drop check of the top.
   * - G4
     - Port 0's and port 1's output registers are placed between x 212 and
       330 um, while their pins lie west of x 166 um, because the return
       crossbar in the middle of the strip pulls them. The outputs then
       reach their pins through up to 370 ps of repeated wire, and flat
       timing missed setup on ``fetch0_rsp_line`` by 5.3 ps.
     - medium
     - The repair after routing aims for 20 ps of setup at the top. The
       registers stay where the placer puts them, which leaves the band
       under the west pins crowded (Weaknesses in the Specification).
     - Flat timing at the slow corner: design setup +35.3 ps.
   * - G5
     - With the new top grid, the fast corner's L2 fill inputs miss hold by
       2.6 ps, since the east end's registers arrive early against the mean.
     - medium
     - The repair after routing aims for 15 ps of hold at the top.
     - Sign-off slack check of the top at the fast corner.
   * - G6
     - In gate-level simulation every register, the reset register too,
       starts at random, so the RTL's checks in the banks and the top ran
       before the reset had acted and failed every run at time 0.
     - medium
     - Each module's checks are armed once the reset has been sampled.
       The checks are not in the netlists, and no logic changed.
     - Sign-off gate-level simulation at both levels, three random starts
       and all ones, on the synthesized and final netlists.
   * - G7
     - The top synthesizes to 88,054 cells, against 111,000 for the size
       check (1.5 times the planned 74,000), so a stream file grown by a
       third would fail it.
     - low
     - None. The stream file holds about 65,000 of the cells, and its size
       follows from the 64 waves and four taken targets each.
     - Sign-off size check of the top.
   * - G8
     - The strip of 125 um overflowed in global route at the middle cut.
     - high
     - Strip of 150 um (Specification, Floorplan), where 2,938 nets cross
       the middle cut and use 60.5% of the free horizontal tracks.
     - The top's middle-cut report at placement, and global route with no
       overflow.
