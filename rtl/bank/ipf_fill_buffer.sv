module ipf_fill_buffer
  import ipf_pkg::*;
#(
  parameter int ENTRIES = 64
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // operation at edge 4
  input  logic                                   match_valid,
  input  logic [1:0]                             match_kind,
  input  logic                                   match_hit,
  input  logic [BANK_LINE_BITS-1:0]              match_line,
  input  logic [1:0]                             match_port,
  input  logic [WAVES-1:0]                       match_wave_hot,
  input  logic [5:0]                             match_entry,
  input  logic [2:0]                             match_lru,

  output logic                                   outcome_retry,
  output logic                                   outcome_merge,
  output logic                                   outcome_prefetch_taken,
  output logic                                   outcome_prefetch_drop,
  output logic                                   outcome_freed,

  // new entries for the miss queue
  output logic                                   allocate,
  output logic [5:0]                             allocate_entry,
  output logic [ENTRIES-1:0][BANK_LINE_BITS-1:0] entry_line,
  output logic [ENTRIES-1:0][1:0]                entry_way,
  output logic [ENTRIES-1:0]                     entry_prefetch,
  input  logic [ENTRIES-1:0]                     entry_sent,

  // fill arrival
  input  logic [5:0]                             check_entry,
  output logic                                   check_waiting,
  output logic [BANK_LINE_BITS-1:0]              check_line,
  output logic [1:0]                             check_way,
  input  logic                                   fill_accept,

  // replay
  input  logic                                   replay_free,
  input  logic [5:0]                             replay_entry,
  output logic [ENTRIES-1:0]                     replay_ready,
  input  logic [ENTRIES-1:0]                     replay_start,
  output logic [ENTRIES-1:0][WAVES-1:0]          waiters,
  output logic [WAVES-1:0][1:0]                  wave_port,

  output logic                                   empty
);

  localparam logic [1:0] OP_PREFETCH = 2'd3;
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
  localparam int DEMAND_RESERVE = 8;

  // entry state; only live is reset, and the other flags start afresh with the entry's fields
  logic [ENTRIES-1:0]    live;
  logic [ENTRIES-1:0]    waiting;
  logic [ENTRIES-1:0]    written;
  logic [ENTRIES-1:0]    started;
  logic [ENTRIES-1:0]    has_waiter;
  logic [COUNT_BITS-1:0] free_count;

  // match
  logic               demand;
  logic               prefetch;
  logic               miss;
  logic [ENTRIES-1:0] same_line;
  logic [ENTRIES-1:0] same_set;
  logic               matched;

  assign demand = match_valid & (match_kind == SLOT_DEMAND);
  assign prefetch = match_valid & (match_kind == OP_PREFETCH);
  assign miss = (demand | prefetch) & ~match_hit;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_compare
    assign same_line[entry] = live[entry] & (entry_line[entry] == match_line);
    assign same_set[entry] = live[entry] & (entry_line[entry][5:0] == match_line[5:0]);
  end

  assign matched = |same_line;

  // ways of the set reserved by live entries
  logic [WAYS-1:0] reserved;

  for (genvar way = 0; way < WAYS; way++) begin : g_reserved
    logic [ENTRIES-1:0] holds;

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      assign holds[entry] = same_set[entry] & (entry_way[entry] == 2'(way));
    end

    assign reserved[way] = |holds;
  end

  // victim: the pseudo-lru way, or its neighbour when that one is reserved
  logic [WAYS-1:0] usable;
  logic            lower_usable;
  logic            upper_usable;
  logic            take_upper;
  logic [1:0]      victim;
  logic            way_free;

  assign usable = ~reserved;
  assign lower_usable = usable[0] | usable[1];
  assign upper_usable = usable[2] | usable[3];
  assign take_upper = upper_usable & (match_lru[0] | ~lower_usable);
  assign victim[1] = take_upper;
  assign victim[0] = take_upper ? usable[3] & (match_lru[2] | ~usable[2]) : usable[1] & (match_lru[1] | ~usable[0]);
  assign way_free = lower_usable | upper_usable;

  // free entry, lowest first
  logic [ENTRIES-1:0] free_hot;
  logic               free_any;
  logic               prefetch_room;

  ipf_first_one #(.WIDTH(ENTRIES)) u_free (
    .request (~live),
    .first   (free_hot),
    .any     (free_any)
  );

  assign prefetch_room = (free_count > COUNT_BITS'(DEMAND_RESERVE));

  // the first free entry takes the fields of every miss, so allocation only sets live
  logic [ENTRIES-1:0] renew_hot;

  assign renew_hot = miss ? free_hot : '0;

  always_comb begin
    allocate_entry = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (free_hot[entry]) begin
        allocate_entry |= 6'(entry);
      end
    end
  end

  // outcome
  logic               room;
  logic [ENTRIES-1:0] allocate_hot;
  logic [ENTRIES-1:0] merge_hot;
  logic               record;

  assign room = free_any & way_free;
  assign allocate = miss & ~matched & room & (demand | prefetch_room);
  assign allocate_hot = allocate ? free_hot : '0;
  assign merge_hot = (demand & miss) ? same_line : '0;
  assign record = demand & miss & (matched | room);

  assign outcome_retry = demand & miss & ~matched & ~room;
  assign outcome_merge = demand & miss & matched;
  assign outcome_prefetch_taken = prefetch & allocate;
  assign outcome_prefetch_drop = prefetch & ~allocate;

  // frees: as the last waiter is replayed, or once written when nobody waits
  // the last replay still reads its way up to three cycles later, which a new fill of that way
  // cannot reach before its l2 round trip
  logic [ENTRIES-1:0] replay_free_hot;
  logic [ENTRIES-1:0] direct_free_hot;
  logic               direct_free;
  logic [ENTRIES-1:0] freed_hot;

  assign replay_free_hot = replay_free ? ENTRIES'(1) << replay_entry : '0;

  ipf_first_one #(.WIDTH(ENTRIES)) u_direct_free (
    .request (live & written & ~has_waiter),
    .first   (direct_free_hot),
    .any     (direct_free)
  );

  assign freed_hot = replay_free_hot | direct_free_hot;
  assign outcome_freed = replay_free | direct_free;

  // entry fields
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                      line_clk;
    logic                      waiter_clk;
    logic [BANK_LINE_BITS-1:0] line;
    logic [1:0]                way;
    logic                      prefetched;
    logic [WAVES-1:0]          bitmap;
    logic                      waited;

    ipf_clock_gate u_line_gate (
      .clk       (clk),
      .enable    (renew_hot[entry]),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line <= match_line;
      way <= victim;
      prefetched <= prefetch;
    end

    assign entry_line[entry] = line;
    assign entry_way[entry] = way;
    assign entry_prefetch[entry] = prefetched;

    ipf_clock_gate u_waiter_gate (
      .clk       (clk),
      .enable    (renew_hot[entry] | merge_hot[entry]),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (waiter_clk)
    );

    always_ff @(posedge waiter_clk) begin
      if (free_hot[entry]) begin
        bitmap <= demand ? match_wave_hot : '0;
        waited <= demand;
      end else begin
        bitmap <= bitmap | match_wave_hot;
        waited <= 1'b1;
      end
    end

    assign waiters[entry] = bitmap;
    assign has_waiter[entry] = waited;
  end

  // entry state
  logic [ENTRIES-1:0] accept_hot;
  logic [ENTRIES-1:0] written_hot;

  assign accept_hot = fill_accept ? ENTRIES'(1) << check_entry : '0;
  assign written_hot = (match_valid & (match_kind == SLOT_FILL)) ? ENTRIES'(1) << match_entry : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
      free_count <= COUNT_BITS'(ENTRIES);
    end else begin
      live <= (live & ~freed_hot) | allocate_hot;
      free_count <= free_count + COUNT_BITS'(replay_free) + COUNT_BITS'(direct_free) - COUNT_BITS'(allocate);
    end
  end

  // the flags of the first free entry are cleared with its fields on every miss
  always_ff @(posedge clk) begin
    waiting <= ((waiting & ~accept_hot) | entry_sent) & ~renew_hot;
    written <= (written | written_hot) & ~renew_hot;
    started <= (started | replay_start) & ~renew_hot;
  end

  // port of each waiting wave
  for (genvar wave = 0; wave < WAVES; wave++) begin : g_wave
    always_ff @(posedge clk) begin
      if (record && match_wave_hot[wave]) begin
        wave_port[wave] <= match_port;
      end
    end
  end

  // fill arrival
  // the waiting flags are registered in the cycle of beat 0, beside its entry in the staging, and looked
  // up in the cycle of beat 1, so that the late fill_entry goes straight into a register
  logic [ENTRIES-1:0] arrival_waiting;

  always_ff @(posedge clk) begin
    arrival_waiting <= live & waiting;
  end

  always_comb begin
    check_waiting = 1'b0;
    check_line = '0;
    check_way = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (check_entry == 6'(entry)) begin
        check_waiting |= arrival_waiting[entry];
        check_line |= entry_line[entry];
        check_way |= entry_way[entry];
      end
    end
  end

  assign replay_ready = live & written & has_waiter & ~started;
  assign empty = ~|live;

  // checks
  // the checks wait until the reset has been sampled once, because a netlist
  // simulation starts every register, the reset register too, at random
  logic checks_armed = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      checks_armed <= 1'b1;

  logic [ENTRIES-1:0] written_match;

  assign written_match = same_line & written;

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert ($onehot0(same_line))
        else $error("two live entries hold one line");
      assert (!(allocate && reserved[victim]))
        else $error("victim way already reserved in its set");
      assert (!(miss && |written_match))
        else $error("miss on a line whose fill is written");
      assert (!(|(entry_sent & ~(live & ~waiting & ~written))))
        else $error("l2 request sent for an entry that has none queued");
      assert (!(|(replay_start & ~replay_ready)))
        else $error("replay started on an entry not ready");
      assert (!(replay_free && !(live[replay_entry] && written[replay_entry] && started[replay_entry])))
        else $error("replay freed an entry that was not replaying");
      assert (32'(free_count) == ENTRIES - $countones(live))
        else $error("free count out of step");
    end
  end

endmodule
