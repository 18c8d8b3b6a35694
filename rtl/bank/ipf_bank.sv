module ipf_bank
  import ipf_pkg::*;
#(
  parameter int MISS_ENTRIES = 64
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // slot from the arbiter, loaded into the bank input register
  input  logic                      slot_valid,
  input  logic [1:0]                slot_kind,
  input  logic [1:0]                slot_port,
  input  logic [WAVE_BITS-1:0]      slot_wave,
  input  logic [BANK_LINE_BITS-1:0] slot_line,

  // offers, from registers
  output logic                      offer_fill,
  output logic [PORTS-1:0]          offer_replay,

  // lookup result at edge 5
  output logic                      rsp_valid,
  output logic                      rsp_retry,
  output logic [1:0]                rsp_port,
  output logic [WAVE_BITS-1:0]      rsp_wave,
  output logic [LINE_BITS-1:0]      rsp_line,
  output logic                      entry_freed,
  output logic                      walking,

  // prefetches from the stream file
  input  logic                      prefetch_valid,
  input  logic [BANK_LINE_BITS-1:0] prefetch_line,

  // invalidate all
  input  logic                      inval_req,
  output logic                      inval_done,

  // misses to the top's l2 queue
  output logic                      miss_valid,
  output logic [BANK_LINE_BITS-1:0] miss_line,
  output logic [5:0]                miss_entry,
  output logic                      miss_prefetch,
  input  logic                      miss_credit,

  // fill beats from the top's fill register
  input  logic                      fill_valid,
  input  logic                      fill_beat,
  input  logic [5:0]                fill_entry,
  input  logic [BEAT_BITS-1:0]      fill_data,

  // counter events
  output logic                      event_hit,
  output logic                      event_miss,
  output logic                      event_merge,
  output logic                      event_prefetch_taken,
  output logic                      event_prefetch_dropped,
  output logic                      event_fill_dropped,

  // scan, stitched after synthesis
  input  logic                      scan_en,
  input  logic [3:0]                scan_in,
  output logic [3:0]                scan_out
);

  // lookup pipeline
  logic [PORTS-1:0]                replay_offered;
  logic                            fill_offered;
  logic                            tags_walking;
  logic [PORTS-1:0][WAVE_BITS-1:0] offer_wave;
  logic [2:0]                      offer_slot;
  logic [BANK_LINE_BITS-1:0]       replay_line;
  logic [1:0]                      replay_way;
  logic [5:0]                      replay_entry;
  logic                            replay_free;
  logic [BANK_LINE_BITS-1:0]       fill_line;
  logic [1:0]                      fill_way;
  logic [5:0]                      fill_entry_taken;
  logic                            prefetch_ready;
  logic [BANK_LINE_BITS-1:0]       prefetch_head;
  logic                            replay_taken;
  logic [1:0]                      replay_taken_port;
  logic [WAVE_BITS-1:0]            replay_taken_wave;
  logic                            fill_taken;
  logic [2:0]                      fill_taken_slot;
  logic                            prefetch_taken;
  logic                            walk_write;
  logic [5:0]                      walk_set;
  logic                            match_valid;
  logic [1:0]                      match_kind;
  logic                            match_hit;
  logic [BANK_LINE_BITS-1:0]       match_line;
  logic [1:0]                      match_port;
  logic [WAVES-1:0]                match_wave_hot;
  logic [5:0]                      match_entry;
  logic [2:0]                      match_slot;
  logic [2:0]                      match_lru;
  logic [LINE_BITS-1:0]            fill_write_data;
  logic                            outcome_retry;
  logic                            outcome_merge;
  logic                            outcome_prefetch_taken;
  logic                            outcome_prefetch_drop;
  logic                            outcome_freed;
  logic                            lookup_busy;

  ipf_bank_lookup u_lookup (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .slot_valid             (slot_valid),
    .slot_kind              (slot_kind),
    .slot_port              (slot_port),
    .slot_wave              (slot_wave),
    .slot_line              (slot_line),
    .replay_offer           (replay_offered),
    .replay_offer_wave      (offer_wave),
    .fill_offer             (fill_offered),
    .fill_offer_slot        (offer_slot),
    .replay_line            (replay_line),
    .replay_way             (replay_way),
    .replay_entry           (replay_entry),
    .fill_line              (fill_line),
    .fill_way               (fill_way),
    .fill_entry             (fill_entry_taken),
    .prefetch_ready         (prefetch_ready),
    .prefetch_head          (prefetch_head),
    .replay_taken           (replay_taken),
    .replay_taken_port      (replay_taken_port),
    .replay_taken_wave      (replay_taken_wave),
    .fill_taken             (fill_taken),
    .fill_taken_slot        (fill_taken_slot),
    .prefetch_taken         (prefetch_taken),
    .walking                (tags_walking),
    .walk_write             (walk_write),
    .walk_set               (walk_set),
    .match_valid            (match_valid),
    .match_kind             (match_kind),
    .match_hit              (match_hit),
    .match_line             (match_line),
    .match_port             (match_port),
    .match_wave_hot         (match_wave_hot),
    .match_entry            (match_entry),
    .match_slot             (match_slot),
    .match_lru              (match_lru),
    .fill_write_data        (fill_write_data),
    .outcome_retry          (outcome_retry),
    .outcome_merge          (outcome_merge),
    .outcome_prefetch_taken (outcome_prefetch_taken),
    .outcome_freed          (outcome_freed),
    .busy                   (lookup_busy),
    .rsp_valid              (rsp_valid),
    .rsp_retry              (rsp_retry),
    .rsp_port               (rsp_port),
    .rsp_wave               (rsp_wave),
    .rsp_line               (rsp_line),
    .entry_freed            (entry_freed),
    .event_hit              (event_hit),
    .event_miss             (event_miss),
    .event_merge            (event_merge),
    .event_prefetch_taken   (event_prefetch_taken)
  );

  // fill buffer
  logic [5:0]                                   check_entry;
  logic                                         check_waiting;
  logic [BANK_LINE_BITS-1:0]                    check_line;
  logic [1:0]                                   check_way;
  logic                                         fill_accept;
  logic                                         allocate;
  logic [5:0]                                   allocate_entry;
  logic [MISS_ENTRIES-1:0][BANK_LINE_BITS-1:0]  entry_line;
  logic [MISS_ENTRIES-1:0][1:0]                 entry_way;
  logic [MISS_ENTRIES-1:0]                      entry_prefetch;
  logic [MISS_ENTRIES-1:0]                      entry_sent;
  logic [MISS_ENTRIES-1:0]                      replay_ready;
  logic [MISS_ENTRIES-1:0]                      replay_start;
  logic [MISS_ENTRIES-1:0][WAVES-1:0]           waiters;
  logic [WAVES-1:0][1:0]                        wave_port;
  logic                                         buffer_empty;

  ipf_fill_buffer #(.ENTRIES(MISS_ENTRIES)) u_fill_buffer (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .match_valid            (match_valid),
    .match_kind             (match_kind),
    .match_hit              (match_hit),
    .match_line             (match_line),
    .match_port             (match_port),
    .match_wave_hot         (match_wave_hot),
    .match_entry            (match_entry),
    .match_lru              (match_lru),
    .outcome_retry          (outcome_retry),
    .outcome_merge          (outcome_merge),
    .outcome_prefetch_taken (outcome_prefetch_taken),
    .outcome_prefetch_drop  (outcome_prefetch_drop),
    .outcome_freed          (outcome_freed),
    .allocate               (allocate),
    .allocate_entry         (allocate_entry),
    .entry_line             (entry_line),
    .entry_way              (entry_way),
    .entry_prefetch         (entry_prefetch),
    .entry_sent             (entry_sent),
    .check_entry            (check_entry),
    .check_waiting          (check_waiting),
    .check_line             (check_line),
    .check_way              (check_way),
    .fill_accept            (fill_accept),
    .replay_free            (replay_free),
    .replay_entry           (replay_entry),
    .replay_ready           (replay_ready),
    .replay_start           (replay_start),
    .waiters                (waiters),
    .wave_port              (wave_port),
    .empty                  (buffer_empty)
  );

  // replay scan
  ipf_replay_scan #(.ENTRIES(MISS_ENTRIES)) u_replay_scan (
    .clk               (clk),
    .rst_n             (rst_n),
    .slot_valid        (slot_valid),
    .slot_kind         (slot_kind),
    .slot_port         (slot_port),
    .replay_taken      (replay_taken),
    .replay_taken_port (replay_taken_port),
    .replay_taken_wave (replay_taken_wave),
    .replay_ready      (replay_ready),
    .replay_start      (replay_start),
    .waiters           (waiters),
    .wave_port         (wave_port),
    .entry_line        (entry_line),
    .entry_way         (entry_way),
    .offer_replay      (offer_replay),
    .offer_valid       (replay_offered),
    .offer_wave        (offer_wave),
    .replay_line       (replay_line),
    .replay_way        (replay_way),
    .replay_entry      (replay_entry),
    .replay_free       (replay_free)
  );

  // miss queue
  ipf_miss_queue #(.ENTRIES(MISS_ENTRIES)) u_miss_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .push           (allocate),
    .push_entry     (allocate_entry),
    .entry_line     (entry_line),
    .entry_prefetch (entry_prefetch),
    .sent           (entry_sent),
    .miss_valid     (miss_valid),
    .miss_line      (miss_line),
    .miss_entry     (miss_entry),
    .miss_prefetch  (miss_prefetch),
    .miss_credit    (miss_credit)
  );

  // fill staging
  logic staging_empty;

  ipf_fill_staging u_staging (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .fill_valid         (fill_valid),
    .fill_beat          (fill_beat),
    .fill_entry         (fill_entry),
    .fill_data          (fill_data),
    .walking            (tags_walking),
    .check_entry        (check_entry),
    .check_waiting      (check_waiting),
    .check_line         (check_line),
    .check_way          (check_way),
    .accept             (fill_accept),
    .slot_valid         (slot_valid),
    .slot_kind          (slot_kind),
    .offer_fill         (offer_fill),
    .offer_valid        (fill_offered),
    .offer_slot         (offer_slot),
    .fill_taken         (fill_taken),
    .fill_taken_slot    (fill_taken_slot),
    .fill_line          (fill_line),
    .fill_way           (fill_way),
    .fill_entry_taken   (fill_entry_taken),
    .release_valid      (match_valid & (match_kind == SLOT_FILL)),
    .release_slot       (match_slot),
    .write_data         (fill_write_data),
    .empty              (staging_empty),
    .event_fill_dropped (event_fill_dropped)
  );

  // prefetch queue and filter
  logic [BANK_LINE_BITS-1:0] incoming_line;
  logic [BANK_LINE_BITS-1:0] check_prefetch_line;
  logic                      prefetch_push;
  logic                      filter_hit;
  logic                      filter_clear;
  logic                      prefetch_blocked;
  logic                      prefetch_empty;

  ipf_prefetch_queue u_prefetch_queue (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .prefetch_valid         (prefetch_valid),
    .prefetch_line          (prefetch_line),
    .incoming_line          (incoming_line),
    .check_line             (check_prefetch_line),
    .push                   (prefetch_push),
    .filter_hit             (filter_hit),
    .blocked                (prefetch_blocked),
    .walking                (tags_walking),
    .ready                  (prefetch_ready),
    .head                   (prefetch_head),
    .taken                  (prefetch_taken),
    .empty                  (prefetch_empty),
    .late_drop              (outcome_prefetch_drop),
    .event_prefetch_dropped (event_prefetch_dropped)
  );

  ipf_prefetch_filter #(.ENTRIES(MISS_ENTRIES)) u_prefetch_filter (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .lookup_line (incoming_line),
    .check_line  (check_prefetch_line),
    .push        (prefetch_push),
    .clear       (filter_clear),
    .hit         (filter_hit)
  );

  // tag walk and invalidate all
  ipf_tag_walk u_tag_walk (
    .clk          (clk),
    .rst_n        (rst_n),
    .inval_req    (inval_req),
    .inval_done   (inval_done),
    .blocked      (prefetch_blocked),
    .idle         (~lookup_busy & staging_empty & buffer_empty & prefetch_empty),
    .slot_valid   (slot_valid),
    .walking      (tags_walking),
    .walking_pin  (walking),
    .walk_write   (walk_write),
    .walk_set     (walk_set),
    .filter_clear (filter_clear)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
