`timescale 1ns/1ps

module basalt_ipf_tb;
  import ipf_model_pkg::*;

  localparam int GROUPS = 8;
  localparam int GROUP_NONE = 0;
  localparam int GROUP_STEADY = 1;
  localparam int GROUP_PROBE = 2;
  localparam int GROUP_WAITER = 3;
  localparam int GROUP_HELD = 4;
  localparam int GROUP_BURST = 5;
  localparam int GROUP_ORDER = 6;
  localparam int GROUP_RULE = 7;

  localparam int GEN_OFF = 0;
  localparam int GEN_ROTATE = 1;
  localparam int GEN_LIST = 2;
  localparam int GEN_POOL = 3;

  localparam int CFG_TIMEOUT = 600;
  localparam int ERROR_LIMIT = 20;
  localparam int HISTORY = 65536;

  // run options
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 0.851;
  real cfg_period_ns = 5.0;
  real cfg_phase_ns = 1.37;
  real cfg_stretch_ns = 0.0;
  real core_high_ns = 0.425;
  real core_low_ns = 0.426;
  longint max_cycles = 50000;
  longint trace_from = -1;
  longint trace_to = -1;
  bit clocks_on = 1'b0;
  bit test_started = 1'b0;
  bit test_finished = 1'b0;

  // clocks and resets
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // block inputs and outputs
  logic req_valid [PORTS];
  line_addr_t req_addr [PORTS];
  logic [5:0] req_wave [PORTS];
  wire req_ready [PORTS];
  wire rsp_valid [PORTS];
  wire [5:0] rsp_wave [PORTS];
  wire [511:0] rsp_line [PORTS];

  wire l2_req_valid;
  wire [63:0] l2_req_data;
  logic l2_req_credit = 1'b0;
  logic l2_fill_valid = 1'b0;
  logic [7:0] l2_fill_id = '0;
  logic l2_fill_beat = 1'b0;
  logic [255:0] l2_fill_data = '0;

  logic launch_valid = 1'b0;
  wire launch_ready;
  logic [5:0] launch_wave = '0;
  logic [8:0] launch_hint = '0;

  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;

  wire [20:0] scan_out;

  basalt_ipf dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .fetch0_rsp_valid(rsp_valid[0]),
    .fetch0_rsp_wave(rsp_wave[0]),
    .fetch0_rsp_line(rsp_line[0]),
    .fetch0_req_valid(req_valid[0]),
    .fetch0_req_ready(req_ready[0]),
    .fetch0_req_addr(req_addr[0]),
    .fetch0_req_wave(req_wave[0]),
    .fetch1_rsp_valid(rsp_valid[1]),
    .fetch1_rsp_wave(rsp_wave[1]),
    .fetch1_rsp_line(rsp_line[1]),
    .fetch1_req_valid(req_valid[1]),
    .fetch1_req_ready(req_ready[1]),
    .fetch1_req_addr(req_addr[1]),
    .fetch1_req_wave(req_wave[1]),
    .fetch2_rsp_valid(rsp_valid[2]),
    .fetch2_rsp_wave(rsp_wave[2]),
    .fetch2_rsp_line(rsp_line[2]),
    .fetch2_req_valid(req_valid[2]),
    .fetch2_req_ready(req_ready[2]),
    .fetch2_req_addr(req_addr[2]),
    .fetch2_req_wave(req_wave[2]),
    .fetch3_rsp_valid(rsp_valid[3]),
    .fetch3_rsp_wave(rsp_wave[3]),
    .fetch3_rsp_line(rsp_line[3]),
    .fetch3_req_valid(req_valid[3]),
    .fetch3_req_ready(req_ready[3]),
    .fetch3_req_addr(req_addr[3]),
    .fetch3_req_wave(req_wave[3]),
    .l2_req_valid(l2_req_valid),
    .l2_req_data(l2_req_data),
    .l2_req_credit(l2_req_credit),
    .l2_fill_valid(l2_fill_valid),
    .l2_fill_id(l2_fill_id),
    .l2_fill_beat(l2_fill_beat),
    .l2_fill_data(l2_fill_data),
    .launch_valid(launch_valid),
    .launch_ready(launch_ready),
    .launch_wave(launch_wave),
    .launch_hint(launch_hint),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(1'b0),
    .scan_in(21'd0),
    .scan_out(scan_out)
  );

  // reference model
  ipf_register_model regs;
  ipf_prefetch_model prefetch;

  // bench state; every variable is set in init_state, because gate-level
  // runs start the bench's own variables from random values too
  longint cycle;
  int errors;
  int unsigned rng_state;

  bit rst_prev;
  longint reset_low_edge;
  longint reset_high_edge;
  realtime walk_end_time;
  realtime core_guard_until;
  bit judging;
  int reset_count;

  // waves and outstanding fetches
  typedef struct packed {
    line_addr_t addr;
    logic [5:0] wave;
    logic fast;
    logic [7:0] group;
  } fetch_item_t;

  typedef struct packed {
    logic [5:0] wave;
    logic [8:0] hint;
  } launch_item_t;

  fetch_item_t port_queue [PORTS][$];
  launch_item_t launch_queue [$];
  bit wave_busy [WAVES];
  bit wave_out [WAVES];
  int wave_port [WAVES];
  line_addr_t wave_addr [WAVES];
  longint wave_t0 [WAVES];
  bit wave_fast [WAVES];
  int wave_group [WAVES];
  bit wave_filled [WAVES];
  bit wave_double [WAVES];
  line_addr_t wave_other [WAVES];
  int wave_answers [WAVES];
  int wave_other_answers [WAVES];
  int line_waiters [line_addr_t];
  int wave_pointer;
  int busy_total;
  string stuck_label;

  // statistics
  longint transfers;
  longint port_transfers [PORTS];
  longint launches;
  longint last_launch;
  longint launch_taken [WAVES];
  longint discards;
  longint responses;
  longint last_response;
  int max_fast_latency;
  int fast_hits;
  int group_responses [GROUPS];
  longint group_first [GROUPS];
  longint group_last [GROUPS];
  int group_max_latency [GROUPS];
  longint group_transfer_first [GROUPS];
  longint group_transfer_last [GROUPS];
  longint probe_log [$];
  int answer_order [$];
  byte responses_at [HISTORY];
  longint first_transfer_after_reset [PORTS];
  longint first_ready_after_reset [PORTS];

  // conflict model for the hit latency check
  int bank_pending [BANKS];
  longint bank_busy_until [BANKS];
  longint port_dirty_until [PORTS];

  // data function of the l2 model
  int unsigned data_epoch;
  int unsigned accept_epoch;

  // l2 model
  typedef struct packed {
    line_addr_t line;
    logic [7:0] id;
    logic prefetch;
    logic [63:0] stamp;
  } l2_item_t;

  l2_item_t l2_queue [$];
  l2_item_t l2_pending [$];
  l2_item_t l2_inject [$];
  int credits;
  int credits_due;
  bit credit_counted;
  bit l2_take_hold;
  bit l2_fill_hold;
  bit l2_release [line_addr_t];
  int l2_latency_min;
  int l2_latency_max;
  int l2_take_delay_max;
  bit l2_random_order;
  bit fill_second;
  bit fill_is_injected;
  l2_item_t fill_item;
  line_t fill_line;
  bit fill_done_due;
  l2_item_t fill_done_item;
  bit stray_on;
  bit l2_return_in_reset;
  l2_item_t reset_returns [$];
  int reset_credits;
  bit l2_open_line [line_addr_t];
  bit l2_open_id [256];
  int l2_line_requests [line_addr_t];
  logic [7:0] l2_line_id [line_addr_t];
  longint l2_requests;
  longint l2_requests_kind [BANKS][2];
  longint l2_last_request;
  longint l2_fills;

  // prefetch tracking against the model
  bit prefetch_track;
  bit prefetch_check;
  line_addr_t prefetch_seen [$];
  line_addr_t prefetch_prior [$];
  bit prefetch_optional [line_addr_t];

  // a demand for each launched wave, a set number of cycles after its launch is taken
  typedef struct packed {
    logic [63:0] due;
    fetch_item_t item;
  } scheduled_t;

  scheduled_t scheduled [$];
  int follow_delay;
  line_addr_t follow_base;

  // port generators
  int gen_mode [PORTS];
  int gen_rate [PORTS];
  int gen_wave_lo [PORTS];
  int gen_wave_hi [PORTS];
  int gen_wave_next [PORTS];
  int gen_index [PORTS];
  bit gen_fast [PORTS];
  int gen_group [PORTS];
  line_addr_t gen_list [PORTS][$];
  line_addr_t pool [$];
  line_addr_t region_base;
  bit traffic_on;
  int traffic_threads;
  int hints_loaded;
  bit registers_paused;
  int random_resets;
  bit random_invalidates;
  int invalidates;

  // register port
  typedef struct packed {
    logic write;
    logic [11:0] addr;
    logic [31:0] wdata;
  } cfg_op_t;

  cfg_op_t cfg_ops [$];
  int cfg_issued;
  int cfg_served;
  logic [31:0] cfg_result_data [16];
  bit cfg_result_done [16];
  bit cfg_busy;
  bit cfg_abort;
  bit cfg_rst_prev;
  bit cfg_ack_prev;
  bit cfg_req_prev;
  bit cfg_judging;
  longint cfg_cycle;
  realtime cfg_req_time;
  realtime cfg_ack_time;
  int counter_base [BANKS][COUNTERS];
  int counter_now [BANKS][COUNTERS];
  int counter_last [BANKS][COUNTERS];
  bit offsets_seen [64];
  longint last_replay_delay;
  int prefetch_taken [BANKS];

  function automatic void init_state();
    cycle = 0;
    errors = 0;
    rng_state = 32'h1234_5678;
    rst_prev = 1'b0;
    reset_low_edge = -1;
    reset_high_edge = -1;
    walk_end_time = 0;
    core_guard_until = 0;
    judging = 1'b0;
    reset_count = 0;
    wave_pointer = 0;
    busy_total = 0;
    stuck_label = "";
    for (int w = 0; w < WAVES; w++) begin
      wave_busy[w] = 1'b0;
      wave_out[w] = 1'b0;
      wave_port[w] = 0;
      wave_addr[w] = '0;
      wave_t0[w] = 0;
      launch_taken[w] = 0;
      wave_fast[w] = 1'b0;
      wave_group[w] = 0;
      wave_filled[w] = 1'b0;
      wave_double[w] = 1'b0;
      wave_other[w] = '0;
      wave_answers[w] = 0;
      wave_other_answers[w] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      port_queue[p].delete();
      req_valid[p] = 1'b0;
      req_addr[p] = '0;
      req_wave[p] = '0;
      port_transfers[p] = 0;
      port_dirty_until[p] = -1;
      first_transfer_after_reset[p] = -1;
      first_ready_after_reset[p] = -1;
      gen_mode[p] = GEN_OFF;
      gen_rate[p] = 100;
      gen_wave_lo[p] = 16 * p;
      gen_wave_hi[p] = 16 * p + 15;
      gen_wave_next[p] = 16 * p;
      gen_index[p] = 0;
      gen_fast[p] = 1'b0;
      gen_group[p] = GROUP_NONE;
      gen_list[p].delete();
    end
    launch_queue.delete();
    probe_log.delete();
    answer_order.delete();
    line_waiters.delete();
    transfers = 0;
    launches = 0;
    last_launch = 0;
    discards = 0;
    responses = 0;
    last_response = 0;
    max_fast_latency = 0;
    fast_hits = 0;
    for (int g = 0; g < GROUPS; g++) begin
      clear_group(g);
    end
    for (int i = 0; i < HISTORY; i++) begin
      responses_at[i] = 0;
    end
    last_replay_delay = 0;
    for (int b = 0; b < BANKS; b++) begin
      prefetch_taken[b] = 0;
      bank_pending[b] = 0;
      bank_busy_until[b] = -1;
      l2_requests_kind[b][0] = 0;
      l2_requests_kind[b][1] = 0;
      for (int k = 0; k < COUNTERS; k++) begin
        counter_base[b][k] = 0;
        counter_now[b][k] = 0;
        counter_last[b][k] = 0;
      end
    end
    data_epoch = 0;
    accept_epoch = 0;
    l2_queue.delete();
    l2_pending.delete();
    l2_inject.delete();
    credits = L2_CREDITS;
    credits_due = 0;
    credit_counted = 1'b0;
    l2_take_hold = 1'b0;
    l2_fill_hold = 1'b0;
    l2_release.delete();
    l2_latency_min = 4;
    l2_latency_max = 12;
    l2_take_delay_max = 2;
    l2_random_order = 1'b0;
    fill_second = 1'b0;
    fill_is_injected = 1'b0;
    fill_item = '0;
    fill_line = '0;
    fill_done_due = 1'b0;
    fill_done_item = '0;
    stray_on = 1'b0;
    l2_return_in_reset = 1'b0;
    reset_returns.delete();
    reset_credits = 0;
    l2_open_line.delete();
    for (int i = 0; i < 256; i++) begin
      l2_open_id[i] = 1'b0;
    end
    l2_line_requests.delete();
    l2_line_id.delete();
    l2_requests = 0;
    l2_last_request = 0;
    l2_fills = 0;
    prefetch_track = 1'b0;
    prefetch_check = 1'b0;
    prefetch_seen.delete();
    prefetch_prior.delete();
    prefetch_optional.delete();
    scheduled.delete();
    follow_delay = -1;
    follow_base = '0;
    pool.delete();
    hints_loaded = 0;
    registers_paused = 1'b0;
    random_resets = 0;
    random_invalidates = 1'b0;
    invalidates = 0;
    traffic_on = 1'b0;
    traffic_threads = 0;
    for (int i = 0; i < 64; i++) begin
      offsets_seen[i] = 1'b0;
    end
    region_base = line_at(0, 0, 26'h100);
    cfg_busy = 1'b0;
    cfg_abort = 1'b0;
    cfg_ops.delete();
    cfg_issued = 0;
    cfg_served = 0;
    for (int i = 0; i < 16; i++) begin
      cfg_result_data[i] = '0;
      cfg_result_done[i] = 1'b0;
    end
    cfg_rst_prev = 1'b0;
    cfg_ack_prev = 1'b0;
    cfg_req_prev = 1'b0;
    cfg_judging = 1'b0;
    cfg_cycle = 0;
    cfg_req_time = 0;
    cfg_ack_time = 0;
    regs = new();
    prefetch = new(regs);
  endfunction

  // utilities
  function automatic int unsigned next_random();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rand_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(next_random() % limit);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("BENCH ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    end
  endfunction

  function automatic bit tracing();
    return cycle >= trace_from && cycle <= trace_to;
  endfunction

  function automatic void clear_group(int g);
    group_responses[g] = 0;
    group_first[g] = -1;
    group_last[g] = -1;
    group_max_latency[g] = 0;
    group_transfer_first[g] = -1;
    group_transfer_last[g] = -1;
  endfunction

  function automatic line_addr_t region_line(int bank, int index);
    return region_base + 34'(4 * (index % 64) + bank);
  endfunction

  function automatic bit bench_idle();
    return busy_total == 0 && scheduled.size() == 0 && l2_queue.size() == 0 && l2_pending.size() == 0 && l2_inject.size() == 0 && !fill_second
      && !fill_done_due && credits_due == 0 && launch_queue.size() == 0;
  endfunction

  function automatic void set_busy(int w, bit busy);
    if (wave_busy[w] != busy) begin
      busy_total += busy ? 1 : -1;
    end
    wave_busy[w] = busy;
  endfunction

  function automatic string outstanding_text();
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int w = 0; w < WAVES && shown < 6; w++) begin
      if (wave_busy[w]) begin
        text = {text, $sformatf(" wave %0d %s line %h port %0d;", w, wave_out[w] ? "taken" : "queued",
                wave_out[w] ? wave_addr[w] : 34'd0, wave_port[w])};
        shown++;
      end
    end
    return $sformatf("%0d waves busy,%s l2 queue %0d, l2 pending %0d, credits %0d", busy_total, text,
                     l2_queue.size(), l2_pending.size(), credits);
  endfunction

  function automatic int line_requests(line_addr_t line);
    if (l2_line_requests.exists(line)) begin
      return l2_line_requests[line];
    end
    return 0;
  endfunction

  function automatic longint kind_requests(int bank, int kind);
    return l2_requests_kind[bank][kind];
  endfunction

  // fetch requests from the tests
  function automatic void fetch(int port, line_addr_t addr, int wave, bit fast = 1'b0, int group = GROUP_NONE);
    fetch_item_t item;
    if (wave_busy[wave]) begin
      fail($sformatf("testbench: wave %0d reused while busy", wave));
      return;
    end
    set_busy(wave, 1'b1);
    wave_port[wave] = port;
    item.addr = addr;
    item.wave = 6'(wave);
    item.fast = fast;
    item.group = 8'(group);
    port_queue[port].push_back(item);
  endfunction

  // a second fetch of a wave whose first is still outstanding, which the
  // interface calls a rule violation; both are answered from wave_double
  function automatic void fetch_again(int port, line_addr_t addr, int wave);
    fetch_item_t item;
    item.addr = addr;
    item.wave = 6'(wave);
    item.fast = 1'b0;
    item.group = 8'(GROUP_RULE);
    port_queue[port].push_back(item);
  endfunction

  function automatic int free_wave(int lo = 0, int hi = WAVES - 1);
    int span;
    int w;
    span = hi - lo + 1;
    for (int i = 0; i < span; i++) begin
      w = lo + (wave_pointer + i) % span;
      if (!wave_busy[w]) begin
        wave_pointer = (wave_pointer + i + 1) % span;
        return w;
      end
    end
    return -1;
  endfunction

  function automatic void launch(int wave, int hint);
    launch_item_t item;
    item.wave = 6'(wave);
    item.hint = 9'(hint);
    launch_queue.push_back(item);
  endfunction

  // clocks
  initial begin : core_clock
    wait (clocks_on);
    forever begin
      #(core_low_ns) clk = 1'b1;
      #(core_high_ns) clk = 1'b0;
    end
  end

  initial begin : config_clock
    wait (clocks_on);
    #(cfg_phase_ns);
    forever begin
      cfg_clk = 1'b1;
      #(cfg_period_ns / 2.0);
      cfg_clk = 1'b0;
      #(cfg_period_ns / 2.0 + cfg_stretch_ns);
      cfg_stretch_ns = 0.0;
    end
  end

  // core clock edge: checks first, then the models, then the drivers
  always @(posedge clk) begin
    core_edge();
  end

  task automatic core_edge();
    bit rst_now;
    bit hold;
    rst_now = rst_n;
    if (!rst_now && rst_prev) begin
      reset_low_edge = cycle;
      reset_count++;
      core_guard_until = $realtime + 1.0e6;
    end
    if (rst_now && !rst_prev) begin
      reset_high_edge = cycle;
      walk_end_time = $realtime + (WALK_CYCLES - 1) * period_ns;
      core_guard_until = walk_end_time + 12.0 * cfg_period_ns;
      for (int p = 0; p < PORTS; p++) begin
        first_transfer_after_reset[p] = -1;
        first_ready_after_reset[p] = -1;
      end
    end
    hold = !rst_prev || (reset_high_edge >= 0 && cycle > reset_high_edge
                         && cycle <= reset_high_edge + WALK_CYCLES - 1);
    if (tracing()) begin
      $display("trace %0d: ready %b%b%b%b valid %b%b%b%b launch %b/%b", cycle, req_ready[3], req_ready[2], req_ready[1],
               req_ready[0], req_valid[3], req_valid[2], req_valid[1], req_valid[0], launch_valid, launch_ready);
    end
    if (cycle == 2) begin
      judging = 1'b1;
    end
    if (judging) begin
      check_levels(hold);
      for (int p = 0; p < PORTS; p++) begin
        if (rsp_valid[p] === 1'b1) begin
          check_response(p);
        end
      end
    end
    if (reset_low_edge >= 0 && cycle == reset_low_edge + 1) begin
      flush_after_reset();
    end
    if (stuck_label != "") begin
      $display("  %s: %s", stuck_label, outstanding_text());
      stuck_label = "";
    end
    take_transfers(rst_now);
    l2_edge(rst_now, hold);
    mark_replay_banks();
    drive_ports();
    drive_launch();
    rst_prev = rst_now;
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, stopped early", errors);
      $finish;
    end
    if (cycle >= max_cycles) begin
      $display("BENCH ERROR: watchdog after %0d cycles: %s", cycle, outstanding_text());
      $display("BENCH FAIL");
      $finish;
    end
    cycle <= cycle + 1;
  endtask

  task automatic check_levels(bit hold);
    for (int p = 0; p < PORTS; p++) begin
      if (req_ready[p] !== 1'b0 && req_ready[p] !== 1'b1) begin
        fail($sformatf("fetch%0d_req_ready is unknown", p));
      end
      if (rsp_valid[p] !== 1'b0 && rsp_valid[p] !== 1'b1) begin
        fail($sformatf("fetch%0d_rsp_valid is unknown", p));
      end
      if (hold && req_ready[p] !== 1'b0) begin
        fail($sformatf("fetch%0d_req_ready high while the core is in reset or walking its tags", p));
      end
      if (!hold && req_ready[p] === 1'b1 && first_ready_after_reset[p] < 0) begin
        first_ready_after_reset[p] = cycle;
      end
    end
    if (launch_ready !== 1'b0 && launch_ready !== 1'b1) begin
      fail("launch_ready is unknown");
    end
    if (hold && launch_ready !== 1'b0) begin
      fail("launch_ready high while the core is in reset or walking its tags");
    end
    if (l2_req_valid !== 1'b0 && l2_req_valid !== 1'b1) begin
      fail("l2_req_valid is unknown");
    end
  endtask

  task automatic check_response(int p);
    int w;
    bit matched;
    int latency;
    int g;
    if ($isunknown(rsp_wave[p])) begin
      fail($sformatf("port %0d returned an unknown wave", p));
      return;
    end
    w = int'(rsp_wave[p]);
    if (!wave_out[w] || wave_port[w] != p) begin
      fail($sformatf("port %0d returned wave %0d, which has no fetch outstanding on that port", p, w));
      return;
    end
    if (wave_double[w]) begin
      check_double_response(p, w);
      return;
    end
    matched = 1'b0;
    for (int unsigned e = accept_epoch; e <= data_epoch; e++) begin
      if (rsp_line[p] === line_data(wave_addr[w], e)) begin
        matched = 1'b1;
      end
    end
    if (!matched) begin
      fail($sformatf("port %0d wave %0d: wrong line for address %h (expected %h..., seen %h...)", p, w,
                     wave_addr[w], line_data(wave_addr[w], data_epoch)[63:0], rsp_line[p][63:0]));
    end
    latency = int'(cycle - 1 - wave_t0[w]);
    if (tracing()) begin
      $display("trace %0d: port %0d answers wave %0d line %h after %0d cycles%s", cycle, p, w, wave_addr[w], latency,
               wave_fast[w] ? ", conflict-free hit" : "");
    end
    if (wave_fast[w]) begin
      fast_hits++;
      if (latency > max_fast_latency) begin
        max_fast_latency = latency;
      end
      if (latency > HIT_LATENCY_LIMIT) begin
        fail($sformatf("hit latency %0d cycles on port %0d (wave %0d, line %h), the limit is %0d", latency, p, w,
                       wave_addr[w], HIT_LATENCY_LIMIT));
      end
    end
    g = wave_group[w];
    if (g == GROUP_ORDER) begin
      answer_order.push_back(w);
    end
    group_responses[g]++;
    if (group_first[g] < 0) begin
      group_first[g] = cycle;
    end
    group_last[g] = cycle;
    if (latency > group_max_latency[g]) begin
      group_max_latency[g] = latency;
    end
    responses++;
    last_response = cycle;
    if (cycle < HISTORY) begin
      responses_at[cycle] = responses_at[cycle] + 8'd1;
    end
    retire(w);
  endtask

  // a wave with two fetches stays out until its case closes it; each
  // response must carry one of its two lines
  function automatic void check_double_response(int p, int w);
    bit first;
    bit other;
    first = 1'b0;
    other = 1'b0;
    for (int unsigned e = accept_epoch; e <= data_epoch; e++) begin
      first |= rsp_line[p] === line_data(wave_addr[w], e);
      other |= rsp_line[p] === line_data(wave_other[w], e);
    end
    if (first) begin
      wave_answers[w]++;
    end else if (other) begin
      wave_other_answers[w]++;
    end else begin
      fail($sformatf("port %0d wave %0d: a line that neither of its fetches (%h, %h) named", p, w, wave_addr[w],
                     wave_other[w]));
    end
    if (tracing()) begin
      $display("trace %0d: port %0d answers wave %0d with its %s fetch", cycle, p, w, first ? "first" : "second");
    end
    responses++;
    last_response = cycle;
  endfunction

  function automatic void drop_waiter(line_addr_t line);
    if (line_waiters.exists(line)) begin
      line_waiters[line]--;
      if (line_waiters[line] <= 0) begin
        line_waiters.delete(line);
      end
    end
  endfunction

  function automatic void close_double(int w);
    drop_waiter(wave_addr[w]);
    if (wave_other[w] != wave_addr[w]) begin
      drop_waiter(wave_other[w]);
    end
    wave_double[w] = 1'b0;
    wave_out[w] = 1'b0;
    set_busy(w, 1'b0);
    wave_filled[w] = 1'b0;
  endfunction

  function automatic void retire(int w);
    line_addr_t line;
    line = wave_addr[w];
    wave_out[w] = 1'b0;
    set_busy(w, 1'b0);
    wave_filled[w] = 1'b0;
    wave_fast[w] = 1'b0;
    if (line_waiters.exists(line)) begin
      line_waiters[line]--;
      if (line_waiters[line] <= 0) begin
        line_waiters.delete(line);
      end
    end
  endfunction

  // the registered reset has acted on the output registers: nothing taken
  // before it is answered from here on, and old lines must not come back
  function automatic void flush_after_reset();
    for (int w = 0; w < WAVES; w++) begin
      if (wave_out[w]) begin
        wave_out[w] = 1'b0;
        set_busy(w, 1'b0);
        wave_filled[w] = 1'b0;
        wave_double[w] = 1'b0;
        discards++;
      end
    end
    line_waiters.delete();
    accept_epoch = data_epoch;
    for (int b = 0; b < BANKS; b++) begin
      bank_pending[b] = 0;
    end
    regs.core_reset();
    prefetch.reset();
    for (int b = 0; b < BANKS; b++) begin
      l2_requests_kind[b][0] = 0;
      l2_requests_kind[b][1] = 0;
      for (int k = 0; k < COUNTERS; k++) begin
        counter_last[b][k] = 0;
      end
    end
  endfunction

  task automatic take_transfers(bit rst_now);
    bit took [PORTS];
    int arrivals [BANKS];
    int base [BANKS];
    fetch_item_t item;
    launch_item_t launch_item;
    int b;
    int w;
    bit clean;
    for (int i = 0; i < BANKS; i++) begin
      arrivals[i] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      took[p] = req_valid[p] === 1'b1 && req_ready[p] === 1'b1;
      if (took[p] && port_queue[p].size() == 0) begin
        fail("testbench: transfer with an empty port queue");
        took[p] = 1'b0;
      end
      if (took[p]) begin
        arrivals[bank_of(port_queue[p][0].addr)]++;
      end
    end
    for (int i = 0; i < BANKS; i++) begin
      base[i] = bank_pending[i] > 0 ? bank_pending[i] - 1 : 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (took[p]) begin
        item = port_queue[p].pop_front();
        w = int'(item.wave);
        if (!rst_now) begin
          // taken at the edge where the reset is first sampled: no response
          set_busy(w, 1'b0);
          discards++;
        end else begin
          b = bank_of(item.addr);
          clean = base[b] == 0 && arrivals[b] == 1 && bank_busy_until[b] < cycle && port_dirty_until[p] < cycle;
          if (!clean) begin
            port_dirty_until[p] = cycle + 4;
          end
          if (int'(item.group) == GROUP_RULE && wave_out[w] && wave_double[w]) begin
            if (tracing()) begin
              $display("trace %0d: port %0d takes a second fetch of wave %0d, line %h", cycle, p, w, item.addr);
            end
            wave_other[w] = item.addr;
            if (item.addr != wave_addr[w]) begin
              if (line_waiters.exists(item.addr)) begin
                line_waiters[item.addr]++;
              end else begin
                line_waiters[item.addr] = 1;
              end
            end
            transfers++;
            port_transfers[p]++;
            continue;
          end
          if (wave_out[w]) begin
            fail($sformatf("testbench: wave %0d taken twice", w));
          end
          if (tracing()) begin
            $display("trace %0d: port %0d takes wave %0d line %h (bank %0d)%s", cycle, p, w, item.addr, b,
                     item.fast && !clean ? ", conflict seen" : "");
          end
          wave_out[w] = 1'b1;
          wave_port[w] = p;
          wave_addr[w] = item.addr;
          wave_t0[w] = cycle;
          wave_fast[w] = item.fast && clean;
          wave_group[w] = int'(item.group);
          wave_filled[w] = 1'b0;
          wave_double[w] = int'(item.group) == GROUP_RULE;
          wave_other[w] = item.addr;
          wave_answers[w] = 0;
          wave_other_answers[w] = 0;
          if (line_waiters.exists(item.addr)) begin
            line_waiters[item.addr]++;
          end else begin
            line_waiters[item.addr] = 1;
          end
          if (group_transfer_first[item.group] < 0) begin
            group_transfer_first[item.group] = cycle;
          end
          group_transfer_last[item.group] = cycle;
          if (int'(item.group) == GROUP_PROBE) begin
            probe_log.push_back(cycle);
          end
          transfers++;
          port_transfers[p]++;
          if (first_transfer_after_reset[p] < 0) begin
            first_transfer_after_reset[p] = cycle;
          end
          if (prefetch_track) begin
            prefetch.demand(w, item.addr);
          end
        end
      end
    end
    if (rst_now) begin
      for (int i = 0; i < BANKS; i++) begin
        bank_pending[i] = base[i] + arrivals[i];
      end
    end
    if (launch_valid === 1'b1 && launch_ready === 1'b1 && launch_queue.size() > 0) begin
      launch_item = launch_queue.pop_front();
      if (!rst_now) begin
        discards++;
      end else begin
        launches++;
        last_launch = cycle;
        launch_taken[launch_item.wave] = cycle;
        if (follow_delay >= 0) begin
          schedule_follow(int'(launch_item.wave));
        end
        if (prefetch_track) begin
          prefetch.launch(int'(launch_item.wave), int'(launch_item.hint));
        end
      end
    end
  endtask

  function automatic void mark_replay_banks();
    for (int w = 0; w < WAVES; w++) begin
      if (wave_out[w] && wave_filled[w]) begin
        bank_busy_until[bank_of(wave_addr[w])] = cycle + 12;
      end
    end
  endfunction

  // l2 side
  task automatic l2_edge(bit rst_now, bit hold);
    l2_item_t item;
    int pick;
    int ready_count;
    bit in_reset_window;
    in_reset_window = !rst_now || (hold && reset_high_edge >= 0 && cycle + 8 < reset_high_edge + WALK_CYCLES);
    if (judging && l2_req_valid === 1'b1) begin
      if (reset_low_edge >= 0 && (cycle == reset_low_edge || cycle == reset_low_edge + 1)) begin
        discards++;
      end else if (hold) begin
        fail("L2 request while the core is in reset or walking its tags");
      end else begin
        take_request(l2_req_data);
      end
    end
    if (credit_counted && rst_now && !hold) begin
      credits++;
    end
    if (fill_done_due) begin
      fill_done_due = 1'b0;
      complete_fill(fill_done_item);
    end
    if (!rst_now) begin
      if (l2_return_in_reset && reset_credits == 0 && reset_returns.size() == 0) begin
        foreach (l2_queue[i]) begin
          reset_returns.push_back(l2_queue[i]);
        end
        foreach (l2_pending[i]) begin
          reset_returns.push_back(l2_pending[i]);
        end
        reset_credits = reset_returns.size();
      end
      l2_queue.delete();
      l2_pending.delete();
      l2_inject.delete();
      l2_release.delete();
      credits = L2_CREDITS;
      credits_due = 0;
      fill_second = 1'b0;
      l2_open_line.delete();
      for (int i = 0; i < 256; i++) begin
        l2_open_id[i] = 1'b0;
      end
    end
    if (rst_now && !l2_take_hold && l2_queue.size() > 0 && cycle >= longint'(l2_queue[0].stamp)) begin
      item = l2_queue.pop_front();
      credits_due++;
      item.stamp = 64'(cycle + l2_latency_min + rand_below(l2_latency_max - l2_latency_min + 1));
      l2_pending.push_back(item);
    end
    if (credits_due > 0 && rst_now && !hold) begin
      l2_req_credit <= 1'b1;
      credits_due--;
      credit_counted = 1'b1;
    end else if (in_reset_window && reset_credits > 0 && cycle % 4 == 0) begin
      // a credit for a request made before the reset, which the block ignores
      l2_req_credit <= 1'b1;
      reset_credits--;
      credit_counted = 1'b0;
    end else begin
      l2_req_credit <= stray_on && (cycle % 3 == 0);
      credit_counted = 1'b0;
    end
    if (fill_second) begin
      l2_fill_valid <= 1'b1;
      l2_fill_beat <= 1'b1;
      l2_fill_id <= fill_item.id;
      l2_fill_data <= fill_line[511:256];
      fill_second = 1'b0;
      bank_busy_until[fill_item.id[7:6]] = cycle + 12;
      if (!fill_is_injected) begin
        fill_done_due = 1'b1;
        fill_done_item = fill_item;
      end
    end else if (in_reset_window && rst_now && reset_returns.size() > 0 && cycle == reset_high_edge + 20) begin
      // the fill of a request made before the reset, sent during the walk
      fill_item = reset_returns[0];
      reset_returns.delete();
      fill_is_injected = 1'b1;
      fill_line = line_data(fill_item.line, data_epoch);
      start_fill();
    end else if (stray_on) begin
      l2_fill_valid <= 1'b1;
      l2_fill_beat <= next_random() % 2 == 1;
      l2_fill_id <= 8'(next_random());
      l2_fill_data <= {8{next_random()}};
    end else if (rst_now && !hold && l2_inject.size() > 0) begin
      fill_item = l2_inject.pop_front();
      fill_is_injected = 1'b1;
      fill_line = line_data(fill_item.line, 32'hbad0 + data_epoch);
      start_fill();
    end else if (rst_now && !hold && (!l2_fill_hold || l2_release.size() > 0) && l2_pending.size() > 0) begin
      // while fills are held, only the lines named in l2_release are sent
      ready_count = 0;
      pick = -1;
      foreach (l2_pending[i]) begin
        if (longint'(l2_pending[i].stamp) <= cycle && (!l2_fill_hold || l2_release.exists(l2_pending[i].line))) begin
          ready_count++;
          if (pick < 0 || (l2_random_order && rand_below(ready_count) == 0)) begin
            pick = i;
          end
        end
      end
      if (pick >= 0) begin
        fill_item = l2_pending[pick];
        l2_pending.delete(pick);
        if (l2_release.exists(fill_item.line)) begin
          l2_release.delete(fill_item.line);
        end
        fill_is_injected = 1'b0;
        fill_line = line_data(fill_item.line, data_epoch);
        start_fill();
      end else begin
        l2_fill_valid <= 1'b0;
      end
    end else begin
      l2_fill_valid <= 1'b0;
    end
  endtask

  function automatic void start_fill();
    if (tracing()) begin
      $display("trace %0d: fill of line %h, ID %h%s", cycle, fill_item.line, fill_item.id,
               fill_is_injected ? ", not requested" : "");
    end
    l2_fill_valid <= 1'b1;
    l2_fill_beat <= 1'b0;
    l2_fill_id <= fill_item.id;
    l2_fill_data <= fill_line[255:0];
    fill_second = 1'b1;
    bank_busy_until[fill_item.id[7:6]] = cycle + 12;
  endfunction

  function automatic void take_request(logic [63:0] data);
    l2_req_word_t word;
    l2_item_t item;
    line_addr_t line;
    int bank;
    if ($isunknown(data)) begin
      fail($sformatf("L2 request word has unknown bits: %h", data));
      return;
    end
    word = data;
    line = word.line;
    bank = bank_of(line);
    if (credits <= 0) begin
      fail($sformatf("L2 request for line %h sent without a credit", line));
    end else begin
      credits--;
    end
    if (word.zero != '0) begin
      fail($sformatf("L2 request bits 63:43 not zero: %h", data));
    end
    if (int'(word.bank) != bank) begin
      fail($sformatf("L2 request for line %h names bank %0d in its fill ID", line, word.bank));
    end
    if (l2_open_line.exists(line)) begin
      fail($sformatf("second L2 request for line %h while the first is outstanding", line));
    end
    if (l2_open_id[data[41:34]]) begin
      fail($sformatf("L2 request reuses fill ID %h, which still waits for its fill", data[41:34]));
    end
    if (!word.prefetch && !line_waiters.exists(line)) begin
      fail($sformatf("demand L2 request for line %h, which no fetch waits for", line));
    end
    if (word.prefetch && prefetch_check && !prefetch.was_issued(line)) begin
      fail($sformatf("prefetch L2 request for line %h, which no stream of the model has issued", line));
    end
    if (!word.prefetch) begin
      for (int w = 0; w < WAVES; w++) begin
        if (wave_out[w] && wave_fast[w] && wave_addr[w] == line) begin
          fail($sformatf("line %h, which must be cached here, missed (wave %0d)", line, w));
          wave_fast[w] = 1'b0;
        end
      end
    end
    if (word.prefetch) begin
      prefetch_seen.push_back(line);
    end
    l2_open_line[line] = 1'b1;
    l2_open_id[data[41:34]] = 1'b1;
    if (l2_line_requests.exists(line)) begin
      l2_line_requests[line]++;
    end else begin
      l2_line_requests[line] = 1;
    end
    l2_line_id[line] = data[41:34];
    if (tracing()) begin
      $display("trace %0d: L2 %s request line %h fill ID %h", cycle, word.prefetch ? "prefetch" : "demand", line,
               data[41:34]);
    end
    l2_requests++;
    l2_requests_kind[bank][word.prefetch]++;
    l2_last_request = cycle;
    item.line = line;
    item.id = data[41:34];
    item.prefetch = word.prefetch;
    item.stamp = 64'(cycle + 1 + rand_below(l2_take_delay_max + 1));
    l2_queue.push_back(item);
  endfunction

  function automatic void complete_fill(l2_item_t item);
    l2_open_line.delete(item.line);
    l2_open_id[item.id] = 1'b0;
    l2_fills++;
    for (int w = 0; w < WAVES; w++) begin
      if (wave_out[w] && wave_addr[w] == item.line) begin
        wave_filled[w] = 1'b1;
      end
    end
  endfunction

  // drivers
  function automatic void generate_fetch(int p);
    int w;
    int span;
    line_addr_t line;
    fetch_item_t item;
    if (gen_mode[p] == GEN_POOL && rand_below(100) >= gen_rate[p]) begin
      return;
    end
    w = -1;
    span = gen_wave_hi[p] - gen_wave_lo[p] + 1;
    if (gen_mode[p] == GEN_POOL) begin
      for (int attempt = 0; attempt < 8 && w < 0; attempt++) begin
        w = gen_wave_lo[p] + rand_below(span);
        if (wave_busy[w]) begin
          w = -1;
        end
      end
    end else begin
      for (int i = 0; i < span && w < 0; i++) begin
        w = gen_wave_lo[p] + (gen_wave_next[p] - gen_wave_lo[p] + i) % span;
        if (wave_busy[w]) begin
          w = -1;
        end
      end
      if (w >= 0) begin
        gen_wave_next[p] = gen_wave_lo[p] + (w - gen_wave_lo[p] + 1) % span;
      end
    end
    if (w < 0) begin
      return;
    end
    case (gen_mode[p])
      GEN_ROTATE: line = region_line(int'((p + cycle + 1) % BANKS), gen_index[p]);
      GEN_LIST: line = gen_list[p][gen_index[p] % gen_list[p].size()];
      default: line = pool[rand_below(pool.size())];
    endcase
    gen_index[p]++;
    set_busy(w, 1'b1);
    wave_port[w] = p;
    item.addr = line;
    item.wave = 6'(w);
    item.fast = gen_fast[p];
    item.group = 8'(gen_group[p]);
    port_queue[p].push_back(item);
  endfunction

  function automatic void schedule_follow(int w);
    scheduled_t entry;
    entry.due = 64'(cycle + follow_delay);
    entry.item.addr = follow_base + 34'(44 * w + w % BANKS);
    entry.item.wave = 6'(w);
    entry.item.fast = 1'b0;
    entry.item.group = 8'(GROUP_NONE);
    scheduled.push_back(entry);
  endfunction

  function automatic void drive_ports();
    while (scheduled.size() > 0 && longint'(scheduled[0].due) <= cycle) begin
      if (wave_busy[scheduled[0].item.wave]) begin
        fail($sformatf("testbench: wave %0d busy when its scheduled demand is due", scheduled[0].item.wave));
      end else begin
        set_busy(int'(scheduled[0].item.wave), 1'b1);
        wave_port[scheduled[0].item.wave] = int'(scheduled[0].item.wave) % PORTS;
        port_queue[int'(scheduled[0].item.wave) % PORTS].push_back(scheduled[0].item);
      end
      void'(scheduled.pop_front());
    end
    for (int p = 0; p < PORTS; p++) begin
      if (port_queue[p].size() == 0 && gen_mode[p] != GEN_OFF) begin
        generate_fetch(p);
      end
      if (port_queue[p].size() > 0) begin
        req_valid[p] <= 1'b1;
        req_addr[p] <= port_queue[p][0].addr;
        req_wave[p] <= port_queue[p][0].wave;
      end else begin
        req_valid[p] <= 1'b0;
      end
    end
  endfunction

  function automatic void drive_launch();
    if (launch_queue.size() > 0) begin
      launch_valid <= 1'b1;
      launch_wave <= launch_queue[0].wave;
      launch_hint <= launch_queue[0].hint;
    end else begin
      launch_valid <= 1'b0;
    end
  endfunction

  // register port monitor
  always @(posedge cfg_clk) begin
    cfg_edge();
  end

  task automatic cfg_edge();
    bit ack_now;
    if (cfg_cycle == 2) begin
      cfg_judging = 1'b1;
    end
    ack_now = cfg_ack === 1'b1;
    if (cfg_judging) begin
      if (cfg_ack !== 1'b0 && cfg_ack !== 1'b1) begin
        fail("cfg_ack is unknown");
      end
      if (!cfg_rst_prev && cfg_ack !== 1'b0) begin
        fail("cfg_ack high while the register port is in reset");
      end
      if (ack_now && !cfg_ack_prev && !cfg_req_prev) begin
        fail("cfg_ack rose with no request high");
      end
      if (!ack_now && cfg_ack_prev && cfg_req_prev && cfg_rst_prev && $realtime > core_guard_until) begin
        fail("cfg_ack fell while the request was still high");
      end
    end
    cfg_rst_prev = cfg_rst_n;
    cfg_ack_prev = ack_now;
    cfg_req_prev = cfg_req;
    cfg_cycle++;
  endtask

  // register port master: one process serves the accesses of every thread in order
  task automatic cfg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done);
    cfg_op_t op;
    int ticket;
    op.write = write;
    op.addr = addr;
    op.wdata = wdata;
    cfg_ops.push_back(op);
    cfg_issued++;
    ticket = cfg_issued;
    wait (cfg_served >= ticket);
    rdata = cfg_result_data[ticket % 16];
    done = cfg_result_done[ticket % 16];
  endtask

  function automatic bit cfg_idle();
    return !cfg_busy && cfg_ops.size() == 0;
  endfunction

  initial begin : register_master
    cfg_op_t op;
    int waited;
    bit done;
    logic [31:0] rdata;
    wait (clocks_on);
    forever begin
      @(posedge cfg_clk);
      if (cfg_ops.size() > 0) begin
        op = cfg_ops.pop_front();
        cfg_busy = 1'b1;
        done = 1'b0;
        rdata = '0;
        waited = 0;
        while (cfg_ack !== 1'b0 && waited < CFG_TIMEOUT) begin
          @(posedge cfg_clk);
          waited++;
        end
        if (waited >= CFG_TIMEOUT) begin
          fail("cfg_ack never fell before a new request");
        end
        cfg_write <= op.write;
        cfg_addr <= op.addr;
        cfg_wdata <= op.wdata;
        cfg_req <= 1'b1;
        cfg_req_time = $realtime;
        waited = 0;
        forever begin
          @(posedge cfg_clk);
          if (cfg_abort) begin
            break;
          end
          if (cfg_ack === 1'b1) begin
            rdata = cfg_rdata;
            done = 1'b1;
            cfg_ack_time = $realtime;
            break;
          end
          waited++;
          if (waited >= CFG_TIMEOUT) begin
            fail($sformatf("no acknowledge for the register %s of %h", op.write ? "write" : "read", op.addr));
            break;
          end
        end
        cfg_req <= 1'b0;
        if (done) begin
          waited = 0;
          while (cfg_ack !== 1'b0 && waited < CFG_TIMEOUT && !cfg_abort) begin
            @(posedge cfg_clk);
            waited++;
          end
          if (waited >= CFG_TIMEOUT) begin
            fail("cfg_ack stayed high after the request fell");
          end
        end
        cfg_result_data[(cfg_served + 1) % 16] = rdata;
        cfg_result_done[(cfg_served + 1) % 16] = done;
        cfg_busy = 1'b0;
        cfg_served++;
      end
    end
  end

  // the core makes a write before its acknowledge comes back, so the model
  // takes a new prefetch depth as the request rises
  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit done;
    if (addr == REG_CONTROL) begin
      regs.write(addr, data);
      if (prefetch_track) begin
        prefetch.run();
      end
    end
    cfg_access(1'b1, addr, data, unused, done);
    if (done && addr != REG_CONTROL) begin
      regs.write(addr, data);
    end
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    bit done;
    logic [31:0] expected;
    cfg_access(1'b0, addr, 32'd0, data, done);
    if (done && regs.read_fixed(addr, expected) && data !== expected) begin
      fail($sformatf("register %h read %h, expected %h", addr, data, expected));
    end
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected);
    logic [31:0] data;
    bit done;
    cfg_access(1'b0, addr, 32'd0, data, done);
    if (done && data !== expected) begin
      fail($sformatf("register %h read %h, expected %h", addr, data, expected));
    end
  endtask

  task automatic write_hint(int index, logic [63:0] word);
    reg_write(12'(2 * index), word[31:0]);
    reg_write(12'(2 * index + 1), word[63:32]);
  endtask

  // bank_mask and counter_mask choose the words read, one bit a bank or counter
  task automatic read_counters(int bank_mask, int counter_mask = 63);
    logic [31:0] value;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_mask[b]) begin
        for (int k = 0; k < COUNTERS; k++) begin
          if (counter_mask[k]) begin
            reg_read(counter_addr(b, k), value);
            counter_now[b][k] = int'(value);
          end
        end
      end
    end
  endtask

  task automatic snapshot_counters(int bank_mask, int counter_mask = 63);
    read_counters(bank_mask, counter_mask);
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < COUNTERS; k++) begin
        counter_base[b][k] = counter_now[b][k];
      end
    end
  endtask

  task automatic check_counters(int bank_mask, ipf_counter_expect wanted, string label, int counter_mask = 63);
    string names [COUNTERS];
    int delta;
    names = '{"hits", "misses", "merges", "prefetches taken", "prefetches dropped", "fills dropped"};
    read_counters(bank_mask, counter_mask);
    for (int b = 0; b < BANKS; b++) begin
      if (bank_mask[b]) begin
        for (int k = 0; k < COUNTERS; k++) begin
          if (!counter_mask[k]) begin
            continue;
          end
          delta = counter_now[b][k] - counter_base[b][k];
          if (!wanted.holds(b, k, delta)) begin
            fail($sformatf("%s: bank %0d counted %0d %s, expected %0d to %0d", label, b, delta, names[k],
                           wanted.low[b][k], wanted.high[b][k]));
          end
        end
      end
    end
  endtask

  // waiting
  task automatic wait_quiet(int quiet, int timeout, string label);
    int waited;
    waited = 0;
    forever begin
      @(negedge clk);
      if (bench_idle() && waited >= quiet && cycle - l2_last_request >= quiet && cycle - last_launch >= quiet
          && cycle - last_response >= 2) begin
        break;
      end
      waited++;
      if (waited >= timeout) begin
        fail($sformatf("%s: the block did not finish within %0d cycles", label, timeout));
        stuck_label = label;
        break;
      end
    end
  endtask

  task automatic wait_group(int group, int timeout, string label);
    int waited;
    bit busy;
    waited = 0;
    forever begin
      @(negedge clk);
      busy = 1'b0;
      for (int w = 0; w < WAVES; w++) begin
        if (wave_busy[w] && wave_group[w] == group && wave_out[w]) begin
          busy = 1'b1;
        end
      end
      foreach (port_queue[p]) begin
        foreach (port_queue[p][i]) begin
          if (int'(port_queue[p][i].group) == group) begin
            busy = 1'b1;
          end
        end
      end
      if (!busy) begin
        break;
      end
      waited++;
      if (waited >= timeout) begin
        fail($sformatf("%s: fetches still unanswered after %0d cycles", label, timeout));
        stuck_label = label;
        break;
      end
    end
  endtask

  task automatic wait_requests(longint target, int timeout, string label);
    int waited;
    waited = 0;
    while (l2_requests < target) begin
      @(negedge clk);
      waited++;
      if (waited >= timeout) begin
        fail($sformatf("%s: %0d L2 requests seen, expected %0d", label, l2_requests, target));
        break;
      end
    end
  endtask

  task automatic wait_ports_empty(int timeout, string label);
    int waited;
    bit pending;
    waited = 0;
    forever begin
      @(negedge clk);
      pending = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        pending |= port_queue[p].size() > 0;
      end
      if (!pending) begin
        break;
      end
      waited++;
      if (waited >= timeout) begin
        fail($sformatf("%s: fetch requests not taken within %0d cycles", label, timeout));
        stuck_label = label;
        break;
      end
    end
  endtask

  task automatic wait_ready(int timeout, string label);
    int waited;
    bit ready;
    waited = 0;
    forever begin
      @(negedge clk);
      ready = launch_ready === 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        ready &= req_ready[p] === 1'b1;
      end
      if (ready) begin
        break;
      end
      waited++;
      if (waited >= timeout) begin
        fail($sformatf("%s: ready still low after %0d cycles", label, timeout));
        break;
      end
    end
  endtask

  // generators
  function automatic void generators_off();
    for (int p = 0; p < PORTS; p++) begin
      gen_mode[p] = GEN_OFF;
    end
  endfunction

  function automatic void start_generator(int p, int mode, int wave_lo, int wave_hi, bit fast, int group,
                                          int rate = 100);
    gen_mode[p] = mode;
    gen_wave_lo[p] = wave_lo;
    gen_wave_hi[p] = wave_hi;
    gen_wave_next[p] = wave_lo;
    gen_fast[p] = fast;
    gen_group[p] = group;
    gen_rate[p] = rate;
  endfunction

  function automatic void l2_timing(int latency_min, int latency_max, int take_delay_max, bit random_order);
    l2_latency_min = latency_min;
    l2_latency_max = latency_max;
    l2_take_delay_max = take_delay_max;
    l2_random_order = random_order;
  endfunction

  // lines per cycle returned over cycles [first, last]
  function automatic real lines_per_cycle(longint first, longint last);
    longint total;
    total = 0;
    if (last < first || last >= HISTORY) begin
      return 0.0;
    end
    for (longint c = first; c <= last; c++) begin
      total += responses_at[c];
    end
    return real'(total) / real'(last - first + 1);
  endfunction

  // fetch a list of lines, one fetch per line, spread over the ports
  task automatic fetch_lines(line_addr_t lines [$], int wave_lo, int wave_hi, bit fast, int group, int port_mask = 15);
    int index;
    int w;
    int stall;
    index = 0;
    stall = 0;
    while (index < lines.size()) begin
      @(negedge clk);
      for (int p = 0; p < PORTS && index < lines.size(); p++) begin
        if (port_mask[p] && port_queue[p].size() == 0) begin
          w = free_wave(wave_lo, wave_hi);
          if (w >= 0) begin
            fetch(p, lines[index], w, fast, group);
            index++;
          end
        end
      end
      stall++;
      if (stall > 20 * lines.size() + 2000) begin
        fail($sformatf("fetch_lines: only %0d of %0d lines issued", index, lines.size()));
        stuck_label = "fetch_lines";
        break;
      end
    end
  endtask

  // the region, and the four lines after it that the streams of its last lines prefetch
  task automatic warm_region();
    line_addr_t lines [$];
    for (int i = 0; i < 260; i++) begin
      lines.push_back(region_base + 34'(i));
    end
    fetch_lines(lines, 0, WAVES - 1, 1'b0, GROUP_NONE);
    wait_quiet(60, 4000, "region warm-up");
  endtask

  // resets in mid-run
  task automatic core_reset(int length, bit change_data, bit with_stray = 1'b0);
    @(negedge clk);
    rst_n = 1'b0;
    stray_on = with_stray;
    if (change_data) begin
      data_epoch++;
    end
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic cfg_reset(int length);
    @(negedge cfg_clk);
    cfg_abort = 1'b1;
    cfg_rst_n = 1'b0;
    repeat (length) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    cfg_abort = 1'b0;
  endtask

  // a fork with join here would not build with line coverage in the
  // simulator, so the register port reset is released by a process of its own
  task automatic power_up();
    fork
      begin
        repeat (3) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join_none
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    wait (cfg_rst_n === 1'b1);
    wait_ready(WALK_CYCLES + 200, "power-up");
  endtask

  // random traffic over the pool, with launches and register accesses

  task automatic random_traffic(int length, int rate, bit with_launches, bit with_registers);
    traffic_on = 1'b1;
    traffic_threads = 0;
    for (int p = 0; p < PORTS; p++) begin
      start_generator(p, GEN_POOL, 0, WAVES - 1, 1'b0, GROUP_NONE, rate);
    end
    if (with_launches && hints_loaded > 0) begin
      traffic_threads++;
      fork
        launch_thread();
      join_none
    end
    if (with_registers) begin
      traffic_threads++;
      fork
        register_thread();
      join_none
    end
    traffic_threads++;
    fork
      l2_thread();
    join_none
    repeat (length) @(negedge clk);
    traffic_on = 1'b0;
    generators_off();
    while (traffic_threads > 0) begin
      @(negedge clk);
    end
  endtask

  task automatic launch_thread();
    int w;
    while (traffic_on) begin
      repeat (8 + rand_below(40)) @(negedge clk);
      w = rand_below(WAVES);
      if (traffic_on && !wave_busy[w] && launch_queue.size() < 2) begin
        launch(w, rand_below(hints_loaded));
      end
    end
    traffic_threads--;
  endtask

  task automatic register_thread();
    logic [31:0] value;
    int choice;
    int b;
    int k;
    while (traffic_on) begin
      while (registers_paused) begin
        @(negedge clk);
      end
      choice = rand_below(6);
      if (random_invalidates && rand_below(30) == 0) begin
        choice = 6;
      end
      case (choice)
        0: reg_read(REG_CONTROL, value);
        1: reg_read(12'(rand_below(2 * hints_loaded + 1)), value);
        2: begin
          reg_read(REG_STATUS, value);
          if (value[0] !== 1'b0 || value[11:8] > 4'd8) begin
            fail($sformatf("STATUS read %h under traffic without an invalidate", value));
          end
        end
        3: begin
          b = rand_below(BANKS);
          k = rand_below(COUNTERS);
          reg_read(counter_addr(b, k), value);
          if (int'(value) < counter_last[b][k]) begin
            fail($sformatf("counter %0d of bank %0d went down from %0d to %0d", k, b, counter_last[b][k], value));
          end
          counter_last[b][k] = int'(value);
        end
        4: reg_write(REG_CONTROL, {25'd0, 3'(rand_below(8)), 3'd0, rand_below(4) != 0});
        5: reg_read(12'h403 + 12'(rand_below(12)), value);
        default: begin
          invalidate_start();
          invalidate_wait("invalidate in random traffic");
          invalidates++;
        end
      endcase
    end
    traffic_threads--;
  endtask

  task automatic l2_thread();
    while (traffic_on) begin
      repeat (100 + rand_below(300)) @(negedge clk);
      case (rand_below(4))
        0: l2_timing(1, 8, 1, 1'b1);
        1: l2_timing(5, 60, 4, 1'b1);
        2: l2_timing(20, 40, 0, 1'b0);
        default: begin
          l2_fill_hold = 1'b1;
          repeat (30 + rand_below(120)) @(negedge clk);
          l2_fill_hold = 1'b0;
        end
      endcase
    end
    traffic_threads--;
  endtask

  // hints for random traffic: runs over the pool region, some chained
  task automatic load_program_hints(int count, int tag);
    line_addr_t start;
    int length;
    int next;
    for (int h = 0; h < count; h++) begin
      start = line_at(rand_below(BANKS), rand_below(SETS), tag + rand_below(3));
      length = 1 + rand_below(6);
      next = rand_below(count);
      write_hint(h, hint_word(start, length, next, rand_below(3) == 0));
      for (int i = 0; i < length; i++) begin
        pool.push_back(start + 34'(i));
      end
    end
    hints_loaded = count;
  endtask

  // workload: warm-up, a steady window of conflict-free hits, mixed traffic
  task automatic test_workload();
    longint first;
    longint last;
    real rate;
    real gbps;
    l2_timing(20, 40, 2, 1'b1);
    fork
      load_program_hints(16, 26'h180);
    join_none
    warm_region();
    while (!cfg_idle() || hints_loaded == 0) begin
      @(negedge clk);
    end
    clear_group(GROUP_STEADY);
    @(negedge clk);
    for (int p = 0; p < PORTS; p++) begin
      gen_index[p] = 16 * p;
      start_generator(p, GEN_ROTATE, 16 * p, 16 * p + 15, 1'b1, GROUP_STEADY);
    end
    repeat (1024) @(negedge clk);
    generators_off();
    wait_group(GROUP_STEADY, 200, "steady window");
    first = group_first[GROUP_STEADY];
    last = group_last[GROUP_STEADY];
    rate = first >= 0 ? lines_per_cycle(first, last) : 0.0;
    gbps = rate * 64.0 / period_ns;
    $display("steady window: %0d lines in cycles %0d to %0d, %0.3f lines a cycle", group_responses[GROUP_STEADY],
             first, last, rate);
    $display("FIGURE hit_gbps %0.1f", gbps);
    for (int i = 0; i < 24; i++) begin
      pool.push_back(region_line(rand_below(BANKS), rand_below(64)));
    end
    for (int w = 0; w < 16; w++) begin
      launch(w + 16, w);
    end
    l2_timing(8, 40, 2, 1'b1);
    random_traffic(1500, 70, 1'b1, 1'b1);
    wait_quiet(40, 4000, "mixed traffic");
  endtask

  // merges, the register map, counters, eight waiters on one port, dropped fills
  task automatic merge_case(int port_a, int port_b, int gap, line_addr_t line, int waves, string label);
    ipf_counter_expect wanted;
    int bank;
    int earlier;
    int w;
    bank = bank_of(line);
    wanted = new();
    snapshot_counters(1 << bank);
    earlier = line_requests(line);
    @(negedge clk);
    for (int i = 0; i < waves; i++) begin
      w = free_wave();
      fetch(i % 2 == 0 ? port_a : port_b, line, w);
      if (gap > 0 && i + 1 < waves) begin
        repeat (gap) @(negedge clk);
      end
    end
    wait_quiet(20, 2000, label);
    if (line_requests(line) - earlier != 1) begin
      fail($sformatf("%s: %0d L2 requests for line %h, expected 1", label, line_requests(line) - earlier, line));
    end
    wanted.exact(bank, COUNT_MERGE, waves - 1);
    wanted.range(bank, COUNT_MISS, 1, waves);
    wanted.range(bank, COUNT_HIT, 0, waves);
    wanted.exact(bank, COUNT_PREFETCH_TAKEN, 0);
    wanted.exact(bank, COUNT_FILL_DROPPED, 0);
    check_counters(1 << bank, wanted, label);
  endtask

  task automatic test_merge();
    logic [31:0] value;
    line_addr_t lines [$];
    line_addr_t line;
    ipf_counter_expect wanted;
    longint release_cycle;
    logic [7:0] id;
    int probes_during;
    longint earlier;

    reg_expect(REG_CONTROL, CONTROL_RESET);
    reg_expect(REG_STATUS, STATUS_RESET);
    reg_expect(REG_COMMAND, 32'd0);
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < 8; k++) begin
        reg_expect(counter_addr(b, k), 32'd0);
      end
    end
    reg_expect(12'h403, 32'd0);
    reg_expect(12'h40f, 32'd0);
    reg_expect(12'h430, 32'd0);
    reg_expect(12'hfff, 32'd0);
    reg_write(REG_CONTROL, 32'hffff_ffff);
    reg_expect(REG_CONTROL, CONTROL_MASK);
    reg_write(REG_CONTROL, 32'd0);
    reg_expect(REG_CONTROL, 32'd0);
    reg_write(REG_STATUS, 32'hffff_ffff);
    reg_expect(REG_STATUS, STATUS_RESET);
    reg_write(counter_addr(2, COUNT_HIT), 32'h1234);
    reg_expect(counter_addr(2, COUNT_HIT), 32'd0);
    reg_write(12'h500, 32'hdead_beef);
    reg_expect(12'h500, 32'd0);

    // prefetch off, so that every L2 request is a demand miss
    reg_write(REG_CONTROL, 32'h40);
    l2_timing(10, 10, 0, 1'b0);
    merge_case(0, 0, 0, line_at(1, 3, 26'h101), 2, "two waves on one port, back to back");
    merge_case(1, 2, 1, line_at(2, 4, 26'h101), 2, "two ports one cycle apart");
    merge_case(0, 3, 0, line_at(3, 5, 26'h101), 2, "two ports in the same cycle");
    merge_case(2, 1, 1, line_at(0, 6, 26'h101), 4, "four waves in consecutive cycles");
    l2_timing(80, 80, 0, 1'b0);
    merge_case(3, 0, 12, line_at(1, 7, 26'h101), 3, "three waves while the fill is slow");

    // demand hits on the cached lines
    l2_timing(10, 10, 0, 1'b0);
    snapshot_counters(15);
    lines.delete();
    for (int r = 0; r < 3; r++) begin
      lines.push_back(line_at(1, 3, 26'h101));
      lines.push_back(line_at(2, 4, 26'h101));
      lines.push_back(line_at(3, 5, 26'h101));
      lines.push_back(line_at(0, 6, 26'h101));
    end
    fetch_lines(lines, 0, 31, 1'b1, GROUP_PROBE);
    wait_quiet(10, 500, "hits on cached lines");
    wanted = new();
    for (int b = 0; b < BANKS; b++) begin
      wanted.exact(b, COUNT_HIT, 3);
      wanted.exact(b, COUNT_MISS, 0);
      wanted.exact(b, COUNT_MERGE, 0);
    end
    check_counters(15, wanted, "hits on cached lines");

    // eight waiters on port 0, then port-0 hits to an idle bank during their replays
    lines.delete();
    for (int s = 0; s < 16; s++) begin
      lines.push_back(line_at(1, 30 + s, 26'h120));
    end
    fetch_lines(lines, 0, 31, 1'b0, GROUP_NONE);
    wait_quiet(10, 1000, "bank 1 warm-up");
    line = line_at(0, 12, 26'h130);
    l2_fill_hold = 1'b1;
    l2_timing(0, 0, 0, 1'b0);
    clear_group(GROUP_WAITER);
    clear_group(GROUP_PROBE);
    probe_log.delete();
    @(negedge clk);
    for (int i = 0; i < 8; i++) begin
      fetch(0, line, 40 + i, 1'b0, GROUP_WAITER);
    end
    wait_ports_empty(100, "eight waiters");
    wait_requests(l2_requests, 10, "eight waiters");
    repeat (20) @(negedge clk);
    if (line_requests(line) != 1) begin
      fail($sformatf("eight waiters on one line: %0d L2 requests, expected 1", line_requests(line)));
    end
    gen_list[0] = lines;
    gen_index[0] = 0;
    start_generator(0, GEN_LIST, 0, 15, 1'b1, GROUP_PROBE);
    repeat (6) @(negedge clk);
    release_cycle = cycle;
    l2_fill_hold = 1'b0;
    wait_group(GROUP_WAITER, 200, "eight waiters");
    if (group_last[GROUP_WAITER] - release_cycle > 60) begin
      fail($sformatf("eight replays to port 0 took %0d cycles after the fill", group_last[GROUP_WAITER] - release_cycle));
    end
    repeat (20) @(negedge clk);
    generators_off();
    wait_quiet(10, 500, "hits during replays");
    // ready is low while a replay waits, so only hits already taken when the
    // replays start can go ahead of them; at least one must have done so
    probes_during = 0;
    foreach (probe_log[i]) begin
      if (probe_log[i] >= group_first[GROUP_WAITER] - 10 && probe_log[i] <= group_last[GROUP_WAITER] - 7) begin
        probes_during++;
      end
    end
    if (probes_during == 0) begin
      fail("no port-0 hit was in the input register when the replays started");
    end
    $display("eight waiters: replays answered in cycles %0d to %0d, %0d port-0 hits taken meanwhile, the slowest %0d cycles",
             group_first[GROUP_WAITER], group_last[GROUP_WAITER], probes_during, group_max_latency[GROUP_PROBE]);

    // two fills of one bank back to back, for one waiter and for three
    l2_fill_hold = 1'b1;
    l2_timing(0, 0, 0, 1'b0);
    snapshot_counters(15);
    earlier = l2_requests;
    @(negedge clk);
    fetch(0, line_at(2, 20, 26'h160), 50);
    @(negedge clk);
    fetch(0, line_at(2, 21, 26'h160), 51);
    fetch(1, line_at(2, 21, 26'h160), 52);
    @(negedge clk);
    fetch(0, line_at(2, 21, 26'h160), 53);
    wait_ports_empty(100, "two fills of one bank");
    repeat (20) @(negedge clk);
    if (l2_requests - earlier != 2) begin
      fail($sformatf("two lines with four waiters sent %0d L2 requests", l2_requests - earlier));
    end
    l2_fill_hold = 1'b0;
    wait_quiet(20, 500, "two fills of one bank");
    wanted = new();
    for (int b = 0; b < BANKS; b++) begin
      wanted.exact(b, COUNT_FILL_DROPPED, 0);
    end
    wanted.exact(2, COUNT_MERGE, 2);
    check_counters(15, wanted, "two fills of one bank");

    // fills for entries that are not waiting
    snapshot_counters(15);
    fill_inject(8'h91, line_at(2, 1, 26'h150));
    fill_inject(8'h3f, line_at(0, 2, 26'h150));
    fill_inject(8'h40, line_at(1, 3, 26'h150));
    fill_inject(8'h52, line_at(1, 4, 26'h150));
    wait_quiet(10, 200, "dropped fills");
    wanted = new();
    for (int b = 0; b < BANKS; b++) begin
      wanted.exact(b, COUNT_FILL_DROPPED, b == 3 ? 0 : b == 1 ? 2 : 1);
      wanted.exact(b, COUNT_HIT, 0);
      wanted.exact(b, COUNT_MISS, 0);
    end
    check_counters(15, wanted, "fills for idle entries");
    line = line_at(3, 50, 26'h140);
    @(negedge clk);
    fetch(1, line, free_wave());
    wait_quiet(10, 500, "fill before a repeated fill");
    id = l2_line_id[line];
    snapshot_counters(8);
    fill_inject(id, line_at(3, 51, 26'h141));
    wait_quiet(10, 200, "repeated fill");
    wanted = new();
    wanted.exact(3, COUNT_FILL_DROPPED, 1);
    check_counters(8, wanted, "fill for an entry already filled");
    @(negedge clk);
    fetch(2, line, free_wave(), 1'b1, GROUP_PROBE);
    wait_quiet(10, 200, "line after a dropped fill");

    // waves that break the one-fetch rule
    rule_case(line_at(3, 60, 26'h170), line_at(3, 60, 26'h170), 1'b0, 1, 1, "two fetches of one wave to one missing line");
    rule_case(line_at(0, 61, 26'h171), line_at(1, 3, 26'h101), 1'b0, 1, 2, "a waiting wave fetches a cached line");
    rule_case(line_at(2, 62, 26'h172), line_at(2, 62, 26'h173), 1'b0, 1, 2, "a waiting wave fetches another missing line");
    rule_case(line_at(2, 63, 26'h178), line_at(3, 5, 26'h101), 1'b1, 1, 1, "a held fetch replaced by the wave's later fetch");
  endtask

  // the first fetch misses with its fill held, or is held itself behind a
  // full set, and the same wave then fetches again on the same port. the
  // interface allows one or two responses in either order, one for two
  // fetches of one missing line, and none for a held fetch once it is replaced
  task automatic rule_case(line_addr_t first, line_addr_t second, bit held, int least, int most, string label);
    line_addr_t fillers [$];
    longint earlier;
    int w;
    int answers;
    l2_fill_hold = 1'b1;
    l2_timing(0, 0, 0, 1'b0);
    earlier = l2_requests;
    if (held) begin
      fillers.delete();
      for (int i = 0; i < WAYS; i++) begin
        fillers.push_back(line_at(bank_of(first), int'(first[7:2]), 26'h179 + i));
      end
      fetch_lines(fillers, 32, 47, 1'b0, GROUP_NONE, 2);
      wait_requests(earlier + WAYS, 100, label);
      earlier = l2_requests;
    end
    w = free_wave(48, 63);
    @(negedge clk);
    fetch(0, first, w, 1'b0, GROUP_RULE);
    if (held) begin
      repeat (30) @(negedge clk);
      if (l2_requests != earlier) begin
        fail($sformatf("%s: the fifth line of a full set was sent to L2", label));
      end
    end else begin
      wait_requests(earlier + 1, 100, label);
      repeat (4) @(negedge clk);
    end
    fetch_again(0, second, w);
    wait_ports_empty(100, label);
    set_busy(w, 1'b0);
    repeat (10) @(negedge clk);
    l2_fill_hold = 1'b0;
    wait_quiet(30, 1000, label);
    answers = wave_answers[w] + wave_other_answers[w];
    if (answers < least || answers > most) begin
      fail($sformatf("%s: %0d responses for wave %0d, expected %0d to %0d", label, answers, w, least, most));
    end
    if (held && (wave_answers[w] != 0 || line_requests(first) != 0)) begin
      fail($sformatf("%s: the replaced fetch was answered %0d times and sent to L2 %0d times", label, wave_answers[w],
                     line_requests(first)));
    end
    if (first == second && line_requests(first) != 1) begin
      fail($sformatf("%s: %0d L2 requests for line %h", label, line_requests(first), first));
    end
    $display("%s: %0d responses, %0d for the first fetch", label, answers, wave_answers[w]);
    close_double(w);
  endtask

  function automatic void fill_inject(logic [7:0] id, line_addr_t line);
    l2_item_t item;
    item.line = line;
    item.id = id;
    item.prefetch = 1'b0;
    item.stamp = '0;
    l2_inject.push_back(item);
  endfunction

  // set pressure
  task automatic set_case(int bank, int set, int tag, int lines_count, int waiters, bit random_order, string label);
    line_addr_t lines [$];
    int w;
    longint earlier;
    lines.delete();
    for (int i = 0; i < lines_count; i++) begin
      lines.push_back(line_at(bank, set, tag + i));
    end
    l2_fill_hold = 1'b1;
    l2_timing(0, 0, 0, random_order);
    earlier = l2_requests;
    w = 0;
    for (int j = 0; j < waiters; j++) begin
      @(negedge clk);
      for (int i = 0; i < lines_count; i++) begin
        fetch((i + j) % PORTS, lines[i], w, 1'b0, GROUP_WAITER);
        w++;
      end
    end
    wait_ports_empty(400, label);
    repeat (40) @(negedge clk);
    if (l2_requests - earlier != WAYS) begin
      fail($sformatf("%s: %0d L2 requests with the set full, expected %0d", label, l2_requests - earlier, WAYS));
    end
    l2_fill_hold = 1'b0;
    wait_quiet(20, 3000, label);
    foreach (lines[i]) begin
      if (line_requests(lines[i]) != 1) begin
        fail($sformatf("%s: line %h requested %0d times", label, lines[i], line_requests(lines[i])));
      end
    end
  endtask

  // calibrate finds the grant of the set's last replay, counted from the
  // release of the fills; the other calls place the fifth demand against it

  task automatic freed_retry_case(int set, int offset, bit calibrate);
    line_addr_t lines [$];
    longint earlier;
    longint release_cycle;
    longint target;
    string label;
    label = calibrate ? "freed report, calibration" : $sformatf("freed report with a retry, offset %0d", offset);
    lines.delete();
    for (int i = 0; i < 5; i++) begin
      lines.push_back(line_at(1, set, 26'h320 + i));
    end
    l2_fill_hold = 1'b1;
    l2_timing(0, 0, 0, 1'b0);
    clear_group(GROUP_WAITER);
    earlier = l2_requests;
    @(negedge clk);
    for (int i = 0; i < 4; i++) begin
      fetch(i, lines[i], 20 + i, 1'b0, GROUP_WAITER);
    end
    wait_requests(earlier + 4, 100, label);
    repeat (10) @(negedge clk);
    release_cycle = cycle;
    l2_fill_hold = 1'b0;
    if (calibrate) begin
      wait_group(GROUP_WAITER, 200, label);
      last_replay_delay = group_last[GROUP_WAITER] - 7 - release_cycle;
      @(negedge clk);
      fetch(0, lines[4], 30);
    end else begin
      target = release_cycle + last_replay_delay + offset;
      while (cycle < target - 1) begin
        @(negedge clk);
      end
      fetch(0, lines[4], 30);
    end
    wait_quiet(20, 1000, label);
    foreach (lines[i]) begin
      if (line_requests(lines[i]) != 1) begin
        fail($sformatf("%s: line %h requested %0d times", label, lines[i], line_requests(lines[i])));
      end
    end
  endtask

  task automatic test_set_pressure();
    line_addr_t lines [$];
    line_addr_t held_line;
    longint start_transfers;
    longint earlier;
    reg_write(REG_CONTROL, 32'h40);
    fork
      load_sweep_hints();
    join_none
    set_case(1, 7, 26'h200, 5, 3, 1'b0, "five lines in one set");
    set_case(2, 33, 26'h210, 6, 2, 1'b1, "six lines in one set");
    freed_retry_case(50, 0, 1'b1);
    for (int offset = -4; offset <= 4; offset++) begin
      freed_retry_case(51 + offset + 4, offset, 1'b0);
    end

    l2_timing(2, 6, 0, 1'b0);
    warm_region();
    l2_fill_hold = 1'b1;
    l2_timing(0, 0, 0, 1'b0);
    earlier = l2_requests;
    @(negedge clk);
    for (int i = 0; i < 4; i++) begin
      fetch(1 + i % 3, line_at(0, 9, 26'h300 + i), 50 + i, 1'b0, GROUP_WAITER);
    end
    wait_requests(earlier + 4, 100, "four lines of one set");
    held_line = line_at(0, 9, 26'h304);
    @(negedge clk);
    fetch(0, held_line, 54, 1'b0, GROUP_HELD);
    repeat (30) @(negedge clk);
    if (line_requests(held_line) != 0) begin
      fail("the fifth line of a full set was sent to L2");
    end
    lines.delete();
    for (int k = 0; k < 16; k++) begin
      lines.push_back(region_line(1 + k % 3, k));
    end
    gen_list[0] = lines;
    gen_index[0] = 0;
    clear_group(GROUP_PROBE);
    start_generator(0, GEN_LIST, 0, 15, 1'b1, GROUP_PROBE);
    repeat (4) @(negedge clk);
    start_transfers = port_transfers[0];
    repeat (100) @(negedge clk);
    if (port_transfers[0] - start_transfers != 100) begin
      fail($sformatf("port 0 took %0d hits in 100 cycles beside a held miss", port_transfers[0] - start_transfers));
    end
    l2_fill_hold = 1'b0;
    repeat (60) @(negedge clk);
    generators_off();
    wait_quiet(20, 1000, "held miss");
    if (line_requests(held_line) != 1) begin
      fail($sformatf("held line requested %0d times", line_requests(held_line)));
    end
    $display("held miss: port-0 hits took up to %0d cycles", group_max_latency[GROUP_PROBE]);

    while (!cfg_idle()) begin
      @(negedge clk);
    end
    for (int shift = 0; shift < 4; shift++) begin
      reservation_round(shift);
    end
    for (int rank = 1; rank < 4; rank++) begin
      entry_zero_round(rank);
    end
    replay_order_round(3, 13, 33);
    replay_order_round(3, 0, 9);
    replay_order_round(3, 30, 50);
    replay_order_round(3, 39, 45);
    filter_depth_round();
    high_entry_round('{20, 21, 22, 23, 24, 30, 31, 31}, '{31, 31, 30, 30, 30}, '{30, 31});
    high_entry_round('{20, 21, 22, 23, 24, 32, 32, 32}, '{32}, '{32});
    high_entry_round('{20, 21, 22, 23, 24, 25, 26, 33}, '{33, 33, 33}, '{33});
    short_reset_round();
  endtask

  // the entries that the other rounds leave out of a full set. after a
  // reset prefetches take entries 0 to 55 and demands 56 to 63, one set each
  // in high_sets; then the lowest prefetch entries are filled and freed, and
  // demands into later_sets take them in turn. every set in full_sets then
  // holds four entries, and its fifth line must be held, not sent to L2
  localparam int HIGH_TAG = 26'h5e0;
  localparam int PREFETCH_ENTRIES = MISS_ENTRIES - PREFETCH_FREE_MIN;

  function automatic bit entry_line(int bank, int entry, output line_addr_t line);
    logic [7:0] id;
    id = {2'(bank), 6'(entry)};
    line = '0;
    foreach (l2_pending[i]) begin
      if (l2_pending[i].id == id) begin
        line = l2_pending[i].line;
        return 1'b1;
      end
    end
    foreach (l2_queue[i]) begin
      if (l2_queue[i].id == id) begin
        line = l2_queue[i].line;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // every bank at once, entries from first on: demands in the order given,
  // each checked against the entry that its L2 request names
  task automatic demand_entries(int sets [$], int first, ref int members [SETS], input string label);
    line_addr_t lines [BANKS][$];
    longint earlier;
    int w;
    earlier = l2_requests;
    @(negedge clk);
    foreach (sets[i]) begin
      for (int b = 0; b < BANKS; b++) begin
        lines[b].push_back(line_at(b, sets[i], HIGH_TAG + members[sets[i]]));
        w = free_wave();
        fetch(b, lines[b][i], w);
      end
      members[sets[i]]++;
    end
    wait_requests(earlier + BANKS * sets.size(), 300, label);
    for (int b = 0; b < BANKS; b++) begin
      foreach (lines[b][i]) begin
        if (!l2_line_id.exists(lines[b][i]) || l2_line_id[lines[b][i]] != {2'(b), 6'(first + i)}) begin
          fail($sformatf("%s: line %h of set %0d took fill ID %h, expected bank %0d entry %0d", label, lines[b][i],
                         sets[i], l2_line_id.exists(lines[b][i]) ? l2_line_id[lines[b][i]] : 8'hff, b, first + i));
        end
      end
    end
  endtask

  task automatic release_entries(int first, int count, string label);
    line_addr_t line;
    for (int b = 0; b < BANKS; b++) begin
      for (int e = first; e < first + count; e++) begin
        if (entry_line(b, e, line)) begin
          l2_release[line] = 1'b1;
        end else begin
          fail($sformatf("%s: no fill waits for entry %0d of bank %0d", label, e, b));
        end
      end
    end
    while (l2_release.size() > 0) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
  endtask

  task automatic high_entry_round(int high_sets [8], int later_sets [$], int full_sets [$]);
    int hints [$];
    int members [SETS];
    int sets [$];
    line_addr_t probes [$];
    longint earlier;
    line_addr_t line;
    string label;
    label = $sformatf("entries 61 to 63 in sets %0d, %0d and %0d", high_sets[5], high_sets[6], high_sets[7]);
    core_reset(3, 1'b0);
    wait_ready(WALK_CYCLES + 100, label);
    l2_fill_hold = 1'b1;
    l2_timing(0, 0, 0, 1'b0);
    for (int i = 0; i < SETS; i++) begin
      members[i] = 0;
    end
    hints.delete();
    for (int g = 0; g < SWEEP_GROUPS; g++) begin
      for (int m = 0; m < 4; m++) begin
        hints.push_back(member_hint(g, m));
      end
    end
    for (int f = 0; f < 4; f++) begin
      hints.push_back(filler_hint(f));
    end
    launch_runs(hints, label);
    repeat (20) @(negedge clk);
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        if (entry_line(b, e, line) != (e < PREFETCH_ENTRIES)) begin
          fail($sformatf("%s: after the prefetches entry %0d of bank %0d %s", label, e, b,
                         e < PREFETCH_ENTRIES ? "is free" : "is taken"));
        end
      end
    end
    reg_write(REG_CONTROL, 32'h40);
    sets.delete();
    foreach (high_sets[i]) begin
      sets.push_back(high_sets[i]);
    end
    demand_entries(sets, PREFETCH_ENTRIES, members, label);
    release_entries(0, later_sets.size(), label);
    demand_entries(later_sets, 0, members, label);

    // with twelve entries free, only the way reservation refuses the fifth lines
    release_entries(later_sets.size(), 12, label);
    earlier = l2_requests;
    probes.delete();
    @(negedge clk);
    foreach (full_sets[i]) begin
      for (int b = 0; b < BANKS; b++) begin
        probes.push_back(line_at(b, full_sets[i], HIGH_TAG + 8));
        fetch(b, probes[probes.size() - 1], free_wave());
      end
    end
    repeat (40) @(negedge clk);
    foreach (probes[i]) begin
      if (line_requests(probes[i]) != 0) begin
        fail($sformatf("%s: line %h, the fifth of a full set, was sent to L2", label, probes[i]));
      end
    end
    l2_fill_hold = 1'b0;
    wait_quiet(20, 3000, label);
  endtask

  // a core reset of one cycle while bank 0 replays one entry to every port.
  // prefetches into every bank then take exactly the entries that they may
  // take, which holds only if the cut replays left the free count as it was
  localparam int SHORT_RESET_WAITERS = 32;

  task automatic short_reset_round();
    int hints [$];
    line_addr_t line;
    longint earlier;
    string label;
    label = "replays cut by a reset of one cycle";
    core_reset(3, 1'b0);
    wait_ready(WALK_CYCLES + 100, label);
    reg_write(REG_CONTROL, 32'h40);
    l2_fill_hold = 1'b1;
    l2_timing(0, 0, 0, 1'b0);
    line = line_at(0, 45, 26'h5f0);
    clear_group(GROUP_WAITER);
    earlier = l2_requests;
    @(negedge clk);
    for (int w = 0; w < SHORT_RESET_WAITERS; w++) begin
      fetch(w % PORTS, line, w, 1'b0, GROUP_WAITER);
    end
    wait_ports_empty(200, label);
    wait_requests(earlier + 1, 100, label);
    repeat (10) @(negedge clk);
    l2_fill_hold = 1'b0;
    for (int i = 0; i < 200 && group_responses[GROUP_WAITER] == 0; i++) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
    core_reset(1, 1'b0);
    if (group_responses[GROUP_WAITER] >= SHORT_RESET_WAITERS - 4) begin
      fail($sformatf("testbench: %s: %0d of %0d replays answered before the reset", label,
                     group_responses[GROUP_WAITER], SHORT_RESET_WAITERS));
    end
    wait_ready(WALK_CYCLES + 100, label);
    reg_expect(REG_CONTROL, CONTROL_RESET);
    l2_fill_hold = 1'b1;
    hints.delete();
    for (int g = 0; g < SWEEP_GROUPS - 1; g++) begin
      for (int m = 0; m < 4; m++) begin
        hints.push_back(member_hint(g, m));
      end
    end
    launch_runs(hints, label);
    for (int k = 0; k < 3; k++) begin
      launch(48 + k, high_probe_hint(k));
    end
    for (int m = 0; m < 4; m++) begin
      launch(51 + m, member_hint(SWEEP_GROUPS - 1, m));
    end
    for (int f = 0; f < 4; f++) begin
      launch(55 + f, filler_hint(f));
    end
    wait_prefetch_settled(600);
    for (int b = 0; b < BANKS; b++) begin
      if (kind_requests(b, 1) != PREFETCH_ENTRIES) begin
        fail($sformatf("%s: bank %0d took %0d prefetches with its fills held, expected %0d", label, b,
                       kind_requests(b, 1), PREFETCH_ENTRIES));
      end
    end
    l2_fill_hold = 1'b0;
    wait_quiet(20, 3000, label);
  endtask

  // the prefetch filter holds exactly the last MISS_ENTRIES lines queued. L
  // is queued first after a reset and filled, 63 other lines follow, the last
  // four of them in L's set so that L is replaced, and L must then still be
  // dropped by the filter
  function automatic int evictor_hint(int index);
    return SWEEP_HINTS + 4 + 5 * SWEEP_GROUPS + 2 + index;
  endfunction

  task automatic filter_depth_round();
    int hints [$];
    int requested [BANKS];
    int counters;
    string label;
    label = "prefetch filter at its depth";
    counters = (1 << COUNT_PREFETCH_TAKEN) | (1 << COUNT_PREFETCH_DROPPED);
    core_reset(3, 1'b0);
    wait_ready(WALK_CYCLES + 100, label);
    l2_timing(0, 0, 0, 1'b0);
    snapshot_counters(15, counters);
    hints.delete();
    hints.push_back(prepare_hint(0));
    launch_runs(hints, label);
    wait_quiet(10, 500, label);
    for (int g = 0; g < SWEEP_GROUPS; g++) begin
      hints.delete();
      for (int m = 0; m < 4; m++) begin
        hints.push_back(member_hint(g, m));
      end
      launch_runs(hints, label);
    end
    wait_quiet(10, 1000, label);
    for (int first = 0; first < 7; first += 4) begin
      hints.delete();
      for (int g = first; g < first + 4 && g < 7; g++) begin
        hints.push_back(probe_hint(g));
      end
      launch_runs(hints, label);
    end
    hints.delete();
    for (int k = 0; k < 4; k++) begin
      hints.push_back(evictor_hint(k));
    end
    launch_runs(hints, label);
    wait_quiet(20, 1000, label);
    read_counters(15, counters);
    for (int b = 0; b < BANKS; b++) begin
      if (counter_now[b][COUNT_PREFETCH_TAKEN] - counter_base[b][COUNT_PREFETCH_TAKEN] != MISS_ENTRIES
          || counter_now[b][COUNT_PREFETCH_DROPPED] != counter_base[b][COUNT_PREFETCH_DROPPED]) begin
        fail($sformatf("%s: bank %0d took %0d and dropped %0d of the %0d prefetches that fill its filter", label, b,
                       counter_now[b][COUNT_PREFETCH_TAKEN] - counter_base[b][COUNT_PREFETCH_TAKEN],
                       counter_now[b][COUNT_PREFETCH_DROPPED] - counter_base[b][COUNT_PREFETCH_DROPPED], MISS_ENTRIES));
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      requested[b] = line_requests(line_at(b, 40, SWEEP_TAG + 12));
    end
    launch(48, prepare_hint(0));
    wait_quiet(40, 500, label);
    for (int b = 0; b < BANKS; b++) begin
      if (line_requests(line_at(b, 40, SWEEP_TAG + 12)) != requested[b]) begin
        fail($sformatf("%s: the oldest line of the filter of bank %0d was prefetched again", label, b));
      end
    end
  endtask

  // replay order. entry A, the first filled, has more waiters than there are
  // other entries, so every other fill is written while A replays. B, filled
  // second, is chosen next, and the rest follow in round-robin order from B.
  // prefetch entries ahead of them move the entry numbers
  localparam int ORDER_WAITERS = 36;
  localparam int ORDER_SINGLES = 24;

  task automatic replay_order_round(int bank, int offset, int second);
    string label;
    int hints [$];
    line_addr_t first_line;
    line_addr_t singles [$];
    line_addr_t second_line;
    int entry_of [line_addr_t];
    int expected [$];
    int seen [$];
    int last_wave [PORTS];
    int first_entry;
    int w;
    longint earlier;
    label = $sformatf("replay order in bank %0d, entries from %0d, entry %0d second", bank, offset, second);
    core_reset(3, 1'b0);
    wait_ready(WALK_CYCLES + 100, label);
    l2_fill_hold = 1'b1;
    l2_timing(0, 0, 0, 1'b0);
    hints.delete();
    for (int i = 0; i < offset; i++) begin
      hints.push_back(member_hint(i / 4, i % 4));
    end
    launch_runs(hints, label);
    reg_write(REG_CONTROL, 32'h40);

    first_line = line_at(bank, 20, 26'h5c0);
    singles.delete();
    for (int i = 0; i < ORDER_SINGLES; i++) begin
      singles.push_back(line_at(bank, 21 + i, 26'h5c0));
    end
    clear_group(GROUP_ORDER);
    answer_order.delete();
    earlier = l2_requests;
    @(negedge clk);
    for (int i = 0; i < ORDER_WAITERS; i++) begin
      fetch(i % PORTS, first_line, i, 1'b0, GROUP_ORDER);
    end
    wait_ports_empty(200, label);
    foreach (singles[i]) begin
      fetch(i % PORTS, singles[i], ORDER_WAITERS + i, 1'b0, GROUP_ORDER);
    end
    wait_requests(earlier + 1 + ORDER_SINGLES, 200, label);
    first_entry = int'(l2_line_id[first_line][5:0]);
    second_line = '0;
    foreach (singles[i]) begin
      entry_of[singles[i]] = int'(l2_line_id[singles[i]][5:0]);
      if (entry_of[singles[i]] == second) begin
        second_line = singles[i];
      end
    end
    if (first_entry != offset || !entry_of.exists(second_line) || entry_of[second_line] != second) begin
      fail($sformatf("%s: entry %0d allocated first, entry %0d not among the others", label, first_entry, second));
    end

    // A and B first, then the others back to back
    l2_release[first_line] = 1'b1;
    l2_release[second_line] = 1'b1;
    while (l2_release.size() > 0) begin
      @(negedge clk);
    end
    foreach (singles[i]) begin
      if (singles[i] != second_line) begin
        l2_release[singles[i]] = 1'b1;
      end
    end
    wait_group(GROUP_ORDER, 1000, label);
    l2_fill_hold = 1'b0;
    wait_quiet(20, 2000, label);

    expected.delete();
    expected.push_back(first_entry);
    expected.push_back(second);
    for (int e = second + 1; e < second + MISS_ENTRIES; e++) begin
      if (e % MISS_ENTRIES != second && e % MISS_ENTRIES > offset && e % MISS_ENTRIES <= offset + ORDER_SINGLES) begin
        expected.push_back(e % MISS_ENTRIES);
      end
    end
    seen.delete();
    for (int p = 0; p < PORTS; p++) begin
      last_wave[p] = -1;
    end
    foreach (answer_order[i]) begin
      w = answer_order[i];
      if (wave_addr[w] == first_line) begin
        if (w <= last_wave[w % PORTS]) begin
          fail($sformatf("%s: port %0d replayed wave %0d after wave %0d", label, w % PORTS, w, last_wave[w % PORTS]));
        end
        last_wave[w % PORTS] = w;
        if (seen.size() == 0) begin
          seen.push_back(first_entry);
        end else if (seen[seen.size() - 1] != first_entry) begin
          seen.push_back(-1);
        end
      end else begin
        seen.push_back(entry_of[wave_addr[w]]);
      end
    end
    if (seen != expected) begin
      fail($sformatf("%s: entries replayed in the order%s, expected%s", label, entry_list(seen), entry_list(expected)));
    end
  endtask

  function automatic string entry_list(int entries [$]);
    string text;
    text = "";
    foreach (entries[i]) begin
      text = {text, $sformatf(" %0d", entries[i])};
    end
    return text;
  endfunction

  // way reservation of the entries. after a core reset every tree points at
  // way 0, so the k-th entry allocated in a set takes way k. each hint is a
  // run of four lines, one line of one set in each bank, and the four hints
  // of a group fill that set in every bank. the fillers ahead of the groups
  // move the entries through the ways over the rounds, and a fifth prefetch
  // into a full set must be dropped. prefetches hold at most 55 entries, so
  // demands take entries 55 to 63 in sets 13 to 15
  localparam int SWEEP_HINTS = 300;
  localparam int SWEEP_GROUPS = 13;
  localparam int SWEEP_TAG = 26'h5a0;

  function automatic int filler_hint(int index);
    return SWEEP_HINTS + index;
  endfunction

  function automatic int member_hint(int group, int member);
    return SWEEP_HINTS + 4 + 4 * group + member;
  endfunction

  function automatic int probe_hint(int group);
    return SWEEP_HINTS + 4 + 4 * SWEEP_GROUPS + group;
  endfunction

  function automatic int prepare_hint(int index);
    return SWEEP_HINTS + 4 + 5 * SWEEP_GROUPS + index;
  endfunction

  function automatic line_addr_t member_line(int bank, int group, int member);
    return line_at(bank, group, SWEEP_TAG + member);
  endfunction

  localparam int HIGH_DEMANDS = 9;

  function automatic int high_member_hint(int member);
    return SWEEP_HINTS + 4 + 5 * SWEEP_GROUPS + 6 + member;
  endfunction

  function automatic int high_probe_hint(int index);
    return SWEEP_HINTS + 4 + 5 * SWEEP_GROUPS + 9 + index;
  endfunction

  // demand k of a round completes set 13, then fills set 14 and starts set 15
  function automatic line_addr_t high_line(int bank, int index, int shift);
    int set;
    set = index <= shift ? SWEEP_GROUPS : index <= shift + 4 ? SWEEP_GROUPS + 1 : SWEEP_GROUPS + 2;
    return line_at(bank, set, SWEEP_TAG + 4 + index);
  endfunction

  task automatic load_sweep_hints();
    for (int f = 0; f < 4; f++) begin
      write_hint(filler_hint(f), hint_word(line_at(0, 60 + f, SWEEP_TAG + 15), 4, 0, 1'b0));
    end
    for (int g = 0; g < SWEEP_GROUPS; g++) begin
      for (int m = 0; m < 4; m++) begin
        write_hint(member_hint(g, m), hint_word(member_line(0, g, m), 4, 0, 1'b0));
      end
      write_hint(probe_hint(g), hint_word(line_at(0, g, SWEEP_TAG + 8), 4, 0, 1'b0));
    end
    write_hint(prepare_hint(0), hint_word(line_at(0, 40, SWEEP_TAG + 12), 4, 0, 1'b0));
    write_hint(prepare_hint(1), hint_word(line_at(0, 0, SWEEP_TAG + 12), 4, 0, 1'b0));
    for (int k = 0; k < 4; k++) begin
      write_hint(evictor_hint(k), hint_word(line_at(0, 40, SWEEP_TAG + 4 + k), 4, 0, 1'b0));
    end
    for (int k = 0; k < 3; k++) begin
      write_hint(high_member_hint(k), hint_word(member_line(0, SWEEP_GROUPS, k), 4, 0, 1'b0));
      write_hint(high_probe_hint(k), hint_word(line_at(0, SWEEP_GROUPS + k, SWEEP_TAG + 8), 4, 0, 1'b0));
    end
  endtask

  // each launch prefetches the four lines of its hint, which allocate. a
  // wave is launched again only after its hint has been read
  task automatic launch_runs(int hints [$], string label);
    longint earlier;
    for (int first = 0; first < hints.size(); first += 16) begin
      earlier = l2_requests;
      for (int i = first; i < first + 16 && i < hints.size(); i++) begin
        launch(48 + i - first, hints[i]);
      end
      wait_requests(earlier + 4 * (hints.size() - first < 16 ? hints.size() - first : 16), 200, label);
    end
  endtask

  task automatic probe_full_sets(int groups [$], string label);
    longint earlier;
    earlier = l2_requests;
    foreach (groups[i]) begin
      launch(60, probe_hint(groups[i]));
      repeat (6) @(negedge clk);
    end
    repeat (40) @(negedge clk);
    if (l2_requests != earlier) begin
      fail($sformatf("%s: %0d prefetches into full sets sent to L2", label, l2_requests - earlier));
    end
  endtask

  // with prefetch off, every line of the filled sets must hit
  task automatic hit_filled_sets(int groups [$], string label, line_addr_t more [$] = {});
    line_addr_t lines [$];
    longint earlier;
    lines = more;
    foreach (groups[i]) begin
      for (int m = 0; m < 4; m++) begin
        for (int b = 0; b < BANKS; b++) begin
          lines.push_back(member_line(b, groups[i], m));
        end
      end
    end
    reg_write(REG_CONTROL, 32'h40);
    earlier = l2_requests;
    fetch_lines(lines, 0, 47, 1'b0, GROUP_NONE);
    wait_quiet(20, 2000, label);
    if (l2_requests != earlier) begin
      fail($sformatf("%s: %0d lines of the filled sets missed", label, l2_requests - earlier));
    end
  endtask

  task automatic reservation_round(int shift);
    int hints [$];
    int groups [$];
    line_addr_t more [$];
    longint earlier;
    string label;
    label = $sformatf("way reservation, shift %0d", shift);
    core_reset(3, 1'b0);
    wait_ready(WALK_CYCLES + 100, label);
    l2_fill_hold = 1'b1;
    l2_timing(0, 0, 0, 1'b0);
    hints.delete();
    for (int f = 0; f < shift; f++) begin
      hints.push_back(filler_hint(f));
    end
    launch_runs(hints, label);
    groups.delete();
    for (int g = 0; g < SWEEP_GROUPS; g++) begin
      hints.delete();
      for (int m = 0; m < 4; m++) begin
        hints.push_back(member_hint(g, m));
      end
      launch_runs(hints, label);
      groups.push_back(g);
    end
    hints.delete();
    more.delete();
    for (int m = 0; m < 3 - shift; m++) begin
      hints.push_back(high_member_hint(m));
      for (int b = 0; b < BANKS; b++) begin
        more.push_back(member_line(b, SWEEP_GROUPS, m));
      end
    end
    launch_runs(hints, label);
    probe_full_sets(groups, label);

    // the demands, with prefetch off so that their streams send nothing
    reg_write(REG_CONTROL, 32'h40);
    earlier = l2_requests;
    @(negedge clk);
    for (int k = 0; k < HIGH_DEMANDS; k++) begin
      for (int b = 0; b < BANKS; b++) begin
        fetch(b, high_line(b, k, shift), BANKS * k + b);
        more.push_back(high_line(b, k, shift));
      end
    end
    wait_requests(earlier + BANKS * HIGH_DEMANDS, 300, label);

    // groups 0 to 2 are filled and freed, so that a prefetch may allocate
    // again. every demand wave is then launched at a probe of the full new
    // sets, which also ends the stream that its demand started
    for (int g = 0; g < 3; g++) begin
      for (int m = 0; m < 4; m++) begin
        for (int b = 0; b < BANKS; b++) begin
          l2_release[member_line(b, g, m)] = 1'b1;
        end
      end
    end
    while (l2_release.size() > 0) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
    earlier = l2_requests;
    for (int w = 0; w < BANKS * HIGH_DEMANDS; w++) begin
      launch(w, high_probe_hint(shift == 0 ? w % 3 : w % 2));
    end
    reg_write(REG_CONTROL, 32'h41);
    repeat (60) @(negedge clk);
    if (l2_requests != earlier) begin
      fail($sformatf("%s: %0d prefetches into the sets of the demands sent to L2", label, l2_requests - earlier));
    end
    l2_fill_hold = 1'b0;
    wait_quiet(20, 3000, label);
    hit_filled_sets(groups, label, more);
  endtask

  // entry 0 is allocated first after a reset, so to take it later in a set
  // its filler is filled and freed after the group's first members. entry 1
  // first fills way 0 of set 0 in every bank, so that the tree sends the
  // group to ways 2, 3, 1 and 0 in turn
  task automatic entry_zero_round(int rank);
    int hints [$];
    int groups [$];
    longint filled;
    string label;
    label = $sformatf("way reservation of entry 0 at rank %0d", rank);
    core_reset(3, 1'b0);
    wait_ready(WALK_CYCLES + 100, label);
    l2_timing(0, 0, 0, 1'b0);
    l2_fill_hold = 1'b1;
    for (int p = 0; p < 2; p++) begin
      hints.delete();
      hints.push_back(prepare_hint(p));
      launch_runs(hints, label);
    end
    l2_fill_hold = 1'b0;
    wait_quiet(20, 1000, label);
    l2_fill_hold = 1'b1;
    l2_timing(0, 0, 0, 1'b0);
    hints.delete();
    hints.push_back(filler_hint(0));
    launch_runs(hints, label);
    hints.delete();
    for (int m = 0; m < rank; m++) begin
      hints.push_back(member_hint(0, m));
    end
    launch_runs(hints, label);
    filled = l2_fills;
    for (int b = 0; b < BANKS; b++) begin
      l2_release[line_at(b, 60, SWEEP_TAG + 15)] = 1'b1;
    end
    while (l2_fills < filled + BANKS) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
    hints.delete();
    for (int m = rank; m < 4; m++) begin
      hints.push_back(member_hint(0, m));
    end
    launch_runs(hints, label);
    groups.delete();
    groups.push_back(0);
    probe_full_sets(groups, label);
    l2_fill_hold = 1'b0;
    wait_quiet(20, 3000, label);
    hit_filled_sets(groups, label);
  endtask

  // fill bursts
  task automatic burst_case(int tag, bit random_order, string label);
    line_addr_t lines [$];
    longint earlier;
    lines.delete();
    for (int s = 0; s < SETS; s++) begin
      lines.push_back(line_at(0, s, tag));
    end
    l2_fill_hold = 1'b1;
    l2_timing(0, 0, 0, random_order);
    earlier = l2_requests;
    fetch_lines(lines, 0, WAVES - 1, 1'b0, GROUP_BURST);
    wait_requests(earlier + MISS_ENTRIES, 1000, label);
    repeat (10) @(negedge clk);
    if (l2_pending.size() != MISS_ENTRIES) begin
      fail($sformatf("%s: the L2 model holds %0d requests, expected %0d", label, l2_pending.size(), MISS_ENTRIES));
    end
    l2_fill_hold = 1'b0;
    wait_quiet(20, 3000, label);
    foreach (lines[i]) begin
      if (line_requests(lines[i]) != 1) begin
        fail($sformatf("%s: line %h requested %0d times", label, lines[i], line_requests(lines[i])));
      end
    end
  endtask

  task automatic test_fill_burst();
    line_addr_t lines [$];
    longint start;
    real rate;
    int window;
    reg_write(REG_CONTROL, 32'h40);
    burst_case(26'h400, 1'b0, "fill burst in order");
    burst_case(26'h401, 1'b1, "fill burst in random order");

    l2_timing(2, 6, 0, 1'b0);
    warm_region();
    l2_timing(30, 40, 1, 1'b1);
    lines.delete();
    for (int i = 0; i < 32; i++) begin
      lines.push_back(line_at(i % BANKS, 16 + i / BANKS, 26'h500));
    end
    clear_group(GROUP_BURST);
    clear_group(GROUP_PROBE);
    @(negedge clk);
    for (int i = 0; i < 32; i++) begin
      fetch(0, lines[i], 32 + i, 1'b0, GROUP_BURST);
    end
    for (int p = 1; p < PORTS; p++) begin
      gen_index[p] = 16 * p;
      start_generator(p, GEN_ROTATE, 10 * (p - 1), 10 * (p - 1) + 9, 1'b1, GROUP_PROBE);
    end
    wait_group(GROUP_BURST, 2000, "miss burst on port 0");
    $display("miss burst: port 0 answered in cycles %0d to %0d, %0.2f lines a cycle over all ports",
             group_first[GROUP_BURST], group_last[GROUP_BURST],
             lines_per_cycle(group_first[GROUP_BURST], group_last[GROUP_BURST]));
    // the rotation is conflict-free only while the four ports are in step,
    // and the replays have put them out of step, so it restarts from idle
    generators_off();
    wait_quiet(4, 200, "hits beside the miss burst");
    @(negedge clk);
    for (int p = 0; p < PORTS; p++) begin
      gen_index[p] = 16 * p;
      start_generator(p, GEN_ROTATE, 10 * p, 10 * p + 9, 1'b1, GROUP_STEADY);
    end
    start = cycle;
    window = 160;
    repeat (window + 40) @(negedge clk);
    generators_off();
    wait_quiet(10, 500, "after the miss burst");
    rate = lines_per_cycle(start + 20, start + 20 + window - 1);
    $display("after the miss burst: %0.3f lines a cycle", rate);
    if (rate < 4.0) begin
      fail($sformatf("throughput after the miss burst is %0.3f lines a cycle, expected 4", rate));
    end

    victim_order();
  endtask

  // victims of the pseudo-LRU tree in every set of bank 0. lines A to D miss
  // one after another and take the four ways, and a hit on C then points the
  // tree at B. E replaces B in the odd sets while the even sets hit D, so
  // that every odd set chooses its victim just after an upper touch of
  // another set and no tree can follow the touches of its neighbours
  function automatic line_addr_t tree_line(int set, int index);
    return line_at(0, set, 26'h6a0 + index);
  endfunction

  task automatic tree_step(int even_index, int odd_index, int misses, string label);
    line_addr_t lines [$];
    longint earlier;
    lines.delete();
    for (int set = 0; set < SETS; set++) begin
      lines.push_back(tree_line(set, set % 2 == 0 ? even_index : odd_index));
    end
    earlier = l2_requests;
    fetch_lines(lines, 0, WAVES - 1, 1'b0, GROUP_NONE);
    wait_quiet(20, 2000, label);
    if (l2_requests - earlier != misses) begin
      fail($sformatf("%s: %0d of the lines missed, expected %0d", label, l2_requests - earlier, misses));
    end
  endtask

  task automatic victim_order();
    core_reset(3, 1'b0);
    wait_ready(WALK_CYCLES + 100, "reset before the victim order");
    reg_write(REG_CONTROL, 32'h40);
    l2_timing(2, 6, 0, 1'b0);
    for (int index = 0; index < 4; index++) begin
      tree_step(index, index, SETS, "lines A to D of every set");
    end
    tree_step(2, 2, 0, "hit on line C");
    // no fill may touch a tree while the odd sets choose their victims
    l2_timing(100, 100, 0, 1'b0);
    tree_step(3, 4, SETS / 2, "line E beside hits on D");
    l2_timing(2, 6, 0, 1'b0);
    tree_step(0, 0, 0, "line A after E");
    tree_step(2, 2, 0, "line C after E");
    tree_step(3, 3, 0, "line D after E");
    tree_step(1, 4, 0, "lines B and E after E");
    tree_step(3, 1, SETS / 2, "line B of the odd sets after E");
  endtask

  // fill-buffer entries under prefetch and demand pressure
  localparam int CHAIN_HINTS = 56;

  task automatic load_chain_hints();
    for (int h = 0; h < CHAIN_HINTS; h++) begin
      write_hint(h, hint_word(line_at(0, h, 26'h700), 1, h + 1, h + 1 < CHAIN_HINTS));
    end
  endtask

  task automatic wait_prefetch_settled(int timeout);
    longint seen;
    int stable;
    stable = 0;
    seen = l2_requests;
    for (int i = 0; i < timeout && stable < 60; i++) begin
      @(negedge clk);
      if (l2_requests == seen && launch_queue.size() == 0) begin
        stable++;
      end else begin
        stable = 0;
        seen = l2_requests;
      end
    end
  endtask

  task automatic test_entries();
    ipf_counter_expect wanted;
    line_addr_t lines [$];
    longint start;
    longint earlier;
    int taken;
    int dropped;
    int free_count;
    int top_up;
    int w;
    real rate;
    load_chain_hints();
    l2_timing(2, 6, 0, 1'b0);
    warm_region();

    // prefetches fill bank 0 while its fills are held
    l2_fill_hold = 1'b1;
    l2_timing(0, 20, 0, 1'b1);
    snapshot_counters(1);
    earlier = kind_requests(0, 1);
    for (int i = 0; i < 14; i++) begin
      launch(48 + i, 4 * i);
    end
    wait_prefetch_settled(800);
    read_counters(1);
    taken = counter_now[0][COUNT_PREFETCH_TAKEN] - counter_base[0][COUNT_PREFETCH_TAKEN];
    dropped = counter_now[0][COUNT_PREFETCH_DROPPED] - counter_base[0][COUNT_PREFETCH_DROPPED];
    $display("prefetch into bank 0: %0d taken, %0d dropped", taken, dropped);
    if (taken > MISS_ENTRIES - PREFETCH_FREE_MIN) begin
      fail($sformatf("prefetches took %0d entries of bank 0, at most %0d may be taken", taken,
                     MISS_ENTRIES - PREFETCH_FREE_MIN));
    end
    if (taken + dropped != 4 * 14) begin
      fail($sformatf("bank 0 counted %0d prefetches taken and dropped, the streams issued %0d", taken + dropped, 4 * 14));
    end
    if (taken != int'(kind_requests(0, 1) - earlier)) begin
      fail($sformatf("bank 0 counted %0d prefetches taken, %0d prefetch L2 requests seen", taken,
                     kind_requests(0, 1) - earlier));
    end

    // hits on all ports while bank 0 has few free entries
    clear_group(GROUP_STEADY);
    @(negedge clk);
    for (int p = 0; p < PORTS; p++) begin
      gen_index[p] = 16 * p;
      start_generator(p, GEN_ROTATE, 10 * p, 10 * p + 9, 1'b1, GROUP_STEADY);
    end
    start = cycle;
    repeat (150) @(negedge clk);
    rate = lines_per_cycle(start + 20, start + 120);
    if (rate < 4.0) begin
      fail($sformatf("hits with bank 0 nearly full: %0.3f lines a cycle, expected 4", rate));
    end

    // demand misses into bank 0 until it retries, while ports 1 to 3 keep hitting
    gen_mode[0] = GEN_OFF;
    repeat (2) @(negedge clk);
    for (int i = 0; i < 12; i++) begin
      fetch(0, line_at(0, i, 26'h710), 40 + i, 1'b0, GROUP_HELD);
    end
    repeat (120) @(negedge clk);
    generators_off();
    l2_fill_hold = 1'b0;
    wait_quiet(20, 3000, "bank 0 full");

    // demands from all ports to each bank at free counts 4 down to 0
    for (int free_target = 4; free_target >= 0; free_target--) begin
      free_count_case(free_target);
    end
  endtask

  // prefetch entries in every bank, with their fills held. 56 waves fetch
  // cached lines 8 apart, over two tags, and each fetch restarts the wave's
  // stream, which prefetches the next four lines, one in each bank. prefetch
  // is off while those lines are first cached, so that step prefetches nothing

  task automatic fill_all_banks(int tag, string label);
    line_addr_t lines [$];
    longint earlier [BANKS];
    lines.delete();
    for (int w = 0; w < 56; w++) begin
      lines.push_back(line_at(0, 0, tag) + 34'(8 * w));
    end
    reg_write(REG_CONTROL, 32'h40);
    l2_timing(2, 6, 0, 1'b0);
    fetch_lines(lines, 0, WAVES - 1, 1'b0, GROUP_NONE);
    wait_quiet(20, 1000, label);
    l2_fill_hold = 1'b1;
    l2_timing(0, 20, 0, 1'b1);
    for (int b = 0; b < BANKS; b++) begin
      earlier[b] = kind_requests(b, 1);
    end
    reg_write(REG_CONTROL, 32'h41);
    fetch_lines(lines, 0, WAVES - 1, 1'b0, GROUP_NONE);
    wait_prefetch_settled(1000);
    reg_write(REG_CONTROL, 32'h40);
    for (int b = 0; b < BANKS; b++) begin
      prefetch_taken[b] = int'(kind_requests(b, 1) - earlier[b]);
      if (prefetch_taken[b] > MISS_ENTRIES - PREFETCH_FREE_MIN) begin
        fail($sformatf("%s: prefetches took %0d entries of bank %0d", label, prefetch_taken[b], b));
      end
    end
    $display("%s: prefetch entries %0d %0d %0d %0d", label, prefetch_taken[0], prefetch_taken[1], prefetch_taken[2],
             prefetch_taken[3]);
  endtask

  // the prefetch lines of fill_all_banks use the even sets of banks 1 to 3
  // and the odd sets of bank 0, so the demands here take the other parity
  function automatic line_addr_t spare_line(int bank, int index, int tag);
    return line_at(bank, 2 * index + (bank == 0 ? 0 : 1), tag);
  endfunction

  task automatic free_count_case(int free_target);
    line_addr_t lines [$];
    line_addr_t burst [BANKS][PORTS];
    longint earlier;
    int top_up;
    int w;
    string label;
    label = $sformatf("four demands at %0d free entries", free_target);
    fill_all_banks(26'h740 + 2 * free_target, label);
    lines.delete();
    for (int b = 0; b < BANKS; b++) begin
      top_up = MISS_ENTRIES - prefetch_taken[b] - free_target;
      for (int i = 0; i < top_up; i++) begin
        lines.push_back(spare_line(b, i, 26'h770 + free_target));
      end
    end
    earlier = l2_requests;
    fetch_lines(lines, 0, WAVES - 1, 1'b0, GROUP_NONE);
    wait_requests(earlier + lines.size(), 400, label);
    repeat (20) @(negedge clk);
    for (int b = 0; b < BANKS; b++) begin
      earlier = l2_requests;
      @(negedge clk);
      for (int p = 0; p < PORTS; p++) begin
        burst[b][p] = spare_line(b, 24 + p, 26'h780 + free_target);
        w = free_wave();
        fetch(p, burst[b][p], w, 1'b0, GROUP_BURST);
      end
      repeat (40) @(negedge clk);
      if (l2_requests - earlier != free_target) begin
        fail($sformatf("%s: bank %0d sent %0d L2 requests", label, b, l2_requests - earlier));
      end
    end
    l2_fill_hold = 1'b0;
    wait_quiet(20, 4000, label);
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (line_requests(burst[b][p]) != 1) begin
          fail($sformatf("%s: line %h requested %0d times", label, burst[b][p], line_requests(burst[b][p])));
        end
      end
    end
  endtask

  // merges into every entry of every bank. each chunk takes one bank and a
  // tag one bit away from the last chunk's, the bit spread over the tag, so
  // that every prefetch also meets a line one bit away in its bank's filter
  task automatic full_bank_merges(int fill_tag, int spare_tag);
    line_addr_t lines [$];
    longint earlier;
    fill_all_banks(fill_tag, "merges into a full bank");
    lines.delete();
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < MISS_ENTRIES - prefetch_taken[b]; i++) begin
        lines.push_back(spare_line(b, i, spare_tag));
      end
    end
    earlier = l2_requests;
    fetch_lines(lines, 0, WAVES - 1, 1'b0, GROUP_NONE);
    wait_requests(earlier + lines.size(), 400, "entries filled by demands");
    repeat (20) @(negedge clk);
    earlier = l2_requests;
    fetch_lines(lines, 0, WAVES - 1, 1'b0, GROUP_WAITER);
    repeat (40) @(negedge clk);
    if (l2_requests != earlier) begin
      fail($sformatf("merges into a full bank sent %0d L2 requests", l2_requests - earlier));
    end
    l2_fill_hold = 1'b0;
    wait_quiet(20, 4000, "merges into a full bank");
  endtask

  task automatic test_entry_merges();
    line_addr_t lines [$];
    longint earlier;
    int tag;
    int bank;
    int flips [8];
    tag = 26'h0aa0a0;
    flips = '{0, 2, 5, 8, 11, 13, 17, 21};
    for (int chunk = 0; chunk < 8; chunk++) begin
      if (chunk > 0) begin
        tag = tag ^ (1 << flips[chunk]);
      end
      bank = chunk % BANKS;
      fill_all_banks(tag, $sformatf("merges, chunk %0d", chunk));
      for (int b = 0; b < BANKS; b++) begin
        if (prefetch_taken[b] != MISS_ENTRIES - PREFETCH_FREE_MIN) begin
          fail($sformatf("merges, chunk %0d: bank %0d took %0d prefetches of 56 distinct new lines", chunk, b,
                         prefetch_taken[b]));
        end
      end
      lines.delete();
      for (int w = 0; w < 56; w++) begin
        lines.push_back(line_at(0, 0, tag) + 34'(8 * w + (bank == 0 ? BANKS : bank)));
      end
      earlier = l2_requests;
      fetch_lines(lines, 0, WAVES - 1, 1'b0, GROUP_WAITER);
      wait_ports_empty(200, "merges into prefetch entries");
      repeat (20) @(negedge clk);
      if (l2_requests != earlier) begin
        fail($sformatf("merges into prefetch entries, chunk %0d: %0d L2 requests", chunk, l2_requests - earlier));
      end
      l2_fill_hold = 1'b0;
      wait_quiet(20, 4000, "merges into prefetch entries");
    end

    // with every entry live, a demand that matches one still merges
    full_bank_merges(26'h1555550, 26'h1555554);
    full_bank_merges(26'h2aaaaa0, 26'h2aaaaa8);
  endtask

  // register port resets

  task automatic test_cfg_reset();
    logic [31:0] value;
    logic [31:0] old_high;
    logic [31:0] new_high;
    logic [31:0] control;
    bit done;
    bit x_write;
    int index;
    int offset;
    int round;
    realtime req_sample;
    realtime reset_sample;
    string covered;

    write_hint(5, 64'h0123_4567_89ab_cdef);
    reg_expect(12'd10, 32'h89ab_cdef);
    reg_expect(12'd11, 32'h0123_4567);
    reg_write(12'd10, 32'h1111_2222);
    reg_expect(12'd10, 32'h89ab_cdef);
    reg_write(12'd11, 32'h3333_4444);
    reg_expect(12'd10, 32'h1111_2222);
    reg_expect(12'd11, 32'h3333_4444);
    for (int h = 100; h < 150; h++) begin
      write_hint(h, {32'(h * 32'h0101_0101), 32'(h * 32'h1000_0001)});
    end
    write_hint(7, 64'h7777_0000_0000_7777);

    for (int i = 0; i < 32; i++) begin
      pool.push_back(line_at(rand_below(BANKS), rand_below(SETS), 26'h800 + rand_below(2)));
    end
    for (int p = 0; p < PORTS; p++) begin
      start_generator(p, GEN_POOL, 0, WAVES - 1, 1'b0, GROUP_NONE, 40);
    end
    l2_timing(5, 30, 2, 1'b1);

    for (int i = 0; i < 64; i++) begin
      offsets_seen[i] = 1'b0;
    end
    round = 0;
    control = 32'h41;
    for (int k = 0; k < 5; k++) begin
      for (int j = 0; j < (k == 0 ? 2 : 6); j++) begin
        index = 100 + round % 50;
        x_write = round % 2 == 1;
        old_high = regs.hint[index][63:32];
        new_high = old_high ^ 32'h00ff_ff00;
        if (x_write) begin
          reg_write(12'(2 * index), regs.hint[index][31:0]);
        end
        fork
          cfg_access(x_write, 12'(2 * index + 1), new_high, value, done);
        join_none

        // the request rises at a posedge; the reset is driven at the k-th
        // negedge after it, so that k = 0 resets in the request's first cycle
        @(negedge cfg_clk);
        while (cfg_req !== 1'b1) begin
          @(negedge cfg_clk);
        end
        if (k > 0) begin
          @(posedge cfg_clk);
          req_sample = $realtime;
          cfg_stretch_ns = j * period_ns;
          repeat (k) @(negedge cfg_clk);
        end
        cfg_abort = 1'b1;
        cfg_rst_n = 1'b0;
        @(posedge cfg_clk);
        reset_sample = $realtime;
        if (k == 0) begin
          req_sample = $realtime;
        end
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
        cfg_abort = 1'b0;
        while (!cfg_idle()) begin
          @(posedge cfg_clk);
        end
        offset = $rtoi((reset_sample - req_sample) / period_ns);
        if (offset >= 0 && offset < 64) begin
          offsets_seen[offset] = 1'b1;
        end
        if (done && !x_write && value !== old_high) begin
          fail($sformatf("hint read acknowledged before a register port reset returned %h, expected %h", value, old_high));
        end

        // the first access after the reset, a read or a write
        if (round % 3 == 2) begin
          control = {25'd0, 3'(round % 5), 3'd0, 1'b1};
          reg_write(REG_CONTROL, control);
          reg_expect(REG_CONTROL, control);
        end else begin
          reg_expect(12'd14, 32'h0000_7777);
        end
        if (x_write) begin
          cfg_access(1'b0, 12'(2 * index + 1), 32'd0, value, done);
          if (value !== old_high && value !== new_high) begin
            fail($sformatf("hint %0d high word is %h after a write cut by a reset, expected %h or %h", index, value,
                           old_high, new_high));
          end
          regs.hint[index][63:32] = value;
        end
        round++;
      end
    end
    covered = "";
    for (int i = 0; i < 32; i++) begin
      if (offsets_seen[i]) begin
        covered = {covered, $sformatf(" %0d", i)};
      end
    end
    $display("register port resets at core-cycle offsets:%s", covered);
    // offsets 1 to 4 cannot occur: both signals change only on register clock edges
    for (int i = 0; i < 28; i++) begin
      if (!offsets_seen[i] && (i == 0 || i >= 5)) begin
        fail($sformatf("testbench: no register port reset at core-cycle offset %0d", i));
      end
    end

    // a reset in the return-to-zero phase, and a long reset while idle
    fork
      cfg_access(1'b0, 12'd14, 32'd0, value, done);
    join_none
    @(posedge cfg_clk);
    while (cfg_ack !== 1'b1) begin
      @(posedge cfg_clk);
    end
    cfg_reset(1);
    while (!cfg_idle()) begin
      @(posedge cfg_clk);
    end
    reg_expect(12'd14, 32'h0000_7777);
    cfg_reset(6);
    reg_expect(REG_CONTROL, control);
    generators_off();
    wait_quiet(20, 2000, "register port resets");
    reg_expect(REG_CONTROL, control);
  endtask

  // an access held through a core reset and cut by a one-cycle register port
  // reset, sampled offset + 0.5 core cycles from the walk end. the half cycle
  // keeps that cfg_clk edge off the core clock edges, and one stretched low
  // phase of cfg_clk places it, since the walk end has no phase to cfg_clk
  task automatic walk_end_cut(int offset, bit cut_write, int trial);
    logic [31:0] value;
    logic [31:0] control;
    bit done;
    realtime sample_target;
    line_addr_t lines [$];
    string label;
    label = $sformatf("register port reset %0.1f core cycles from the walk end", offset + 0.5);
    control = {25'd0, 3'(trial % 4), 3'd0, 1'b1};

    fork
      core_reset(8, 1'b0);
    join_none
    @(negedge clk);
    @(negedge clk);
    fork
      cfg_access(cut_write, cut_write ? REG_CONTROL : REG_STATUS, 32'h10, value, done);
    join_none
    wait (rst_n === 1'b1);
    @(negedge clk);

    // driven low at the negedge after this posedge, sampled one stretched period later
    sample_target = walk_end_time + (offset + 0.5) * period_ns;
    @(posedge cfg_clk);
    while ($realtime + 2.0 * cfg_period_ns <= sample_target) begin
      @(posedge cfg_clk);
    end
    if (cfg_req !== 1'b1 || $realtime + cfg_period_ns > sample_target) begin
      fail($sformatf("testbench: %s cannot be placed", label));
    end
    cfg_stretch_ns = sample_target - $realtime - cfg_period_ns;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;

    // cfg_req falls an edge after the reset is sampled; lowered at that
    // edge, it would race the design's sample of cfg_req, which the
    // simulators resolve in different cycles
    cfg_abort = 1'b1;
    @(negedge cfg_clk);
    cfg_abort = 1'b0;
    while (!cfg_idle()) begin
      @(posedge cfg_clk);
    end
    if (done) begin
      fail($sformatf("%s: the cut %s was acknowledged", label, cut_write ? "write" : "read"));
    end

    // the next write and read are made normally, and fetches are answered
    reg_write(REG_CONTROL, control);
    reg_expect(REG_CONTROL, control);
    reg_expect(REG_STATUS, STATUS_RESET);
    lines.delete();
    for (int b = 0; b < BANKS; b++) begin
      lines.push_back(line_at(b, trial % SETS, 26'h940));
    end
    fetch_lines(lines, 0, WAVES - 1, 1'b0, GROUP_NONE);
    wait_quiet(20, 1000, label);
  endtask

  // core resets
  task automatic test_core_reset();
    logic [31:0] value;
    bit done;
    realtime write_request_time;
    realtime write_ack_time;
    line_addr_t lines [$];
    longint earlier;
    for (int h = 20; h < 24; h++) begin
      write_hint(h, hint_word(line_at(h % BANKS, 2 * h, 26'h900), 3 + h % 3, h + 1, h < 23));
    end
    hints_loaded = 0;
    reg_write(REG_CONTROL, 32'h25);
    for (int i = 0; i < 48; i++) begin
      pool.push_back(line_at(rand_below(BANKS), rand_below(SETS), 26'h910 + rand_below(2)));
    end
    l2_timing(5, 40, 2, 1'b1);

    // valid held on every port and on launch across a reset
    for (int p = 0; p < PORTS; p++) begin
      start_generator(p, GEN_POOL, 0, WAVES - 1, 1'b0, GROUP_NONE, 80);
    end
    repeat (300) @(negedge clk);
    for (int p = 0; p < PORTS; p++) begin
      gen_rate[p] = 100;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (port_queue[p].size() == 0) begin
        fetch(p, pool[rand_below(pool.size())], free_wave());
      end
    end
    launch(60, 20);
    launch(61, 21);
    core_reset(6, 1'b1);
    wait_ready(WALK_CYCLES + 100, "reset in mid-traffic");
    repeat (4) @(negedge clk);
    for (int p = 0; p < PORTS; p++) begin
      if (first_transfer_after_reset[p] != first_ready_after_reset[p]) begin
        fail($sformatf("port %0d: held request taken at cycle %0d, ready first high at %0d", p,
                       first_transfer_after_reset[p], first_ready_after_reset[p]));
      end
    end
    repeat (200) @(negedge clk);
    generators_off();
    wait_quiet(20, 3000, "traffic after a reset");
    reg_expect(REG_CONTROL, CONTROL_RESET);

    // requests held high across a reset are made after the walk
    reg_write(REG_CONTROL, 32'h31);
    fork
      core_reset(4, 1'b0);
    join_none
    @(negedge clk);
    @(negedge clk);
    cfg_access(1'b1, REG_CONTROL, 32'h51, value, done);
    if (done) begin
      regs.write(REG_CONTROL, 32'h51);
    end
    if (!done || cfg_ack_time < walk_end_time) begin
      fail("a register write held across a core reset was acknowledged before the tag walk ended");
    end
    reg_expect(REG_CONTROL, 32'h51);
    reg_write(REG_CONTROL, 32'h31);
    fork
      core_reset(4, 1'b0);
    join_none
    @(negedge clk);
    @(negedge clk);
    cfg_access(1'b0, REG_CONTROL, 32'd0, value, done);
    if (!done || cfg_ack_time < walk_end_time) begin
      fail("a register read held across a core reset was acknowledged before the tag walk ended");
    end
    if (value !== CONTROL_RESET) begin
      fail($sformatf("CONTROL read across a core reset returned %h, expected %h", value, CONTROL_RESET));
    end
    reg_write(12'd40, 32'h5555_aaaa);
    fork
      core_reset(4, 1'b0);
    join_none
    @(negedge clk);
    @(negedge clk);
    cfg_access(1'b1, 12'd41, 32'h6666_bbbb, value, done);
    if (!done || cfg_ack_time < walk_end_time) begin
      fail("a hint write held across a core reset was acknowledged before the tag walk ended");
    end
    reg_expect(12'd41, 32'h6666_bbbb);
    regs.hint[20][63:32] = 32'h6666_bbbb;
    regs.hint_known[20] = 1'b0;

    // a write that the core may already have made when the reset comes
    reg_write(REG_CONTROL, 32'h31);
    fork
      cfg_access(1'b1, REG_CONTROL, 32'h61, value, done);
    join_none
    @(posedge cfg_clk);
    while (cfg_req !== 1'b1) begin
      @(posedge cfg_clk);
    end
    repeat (4) @(negedge clk);
    core_reset(4, 1'b0);
    while (!cfg_idle()) begin
      @(posedge cfg_clk);
    end
    write_request_time = cfg_req_time;
    write_ack_time = cfg_ack_time;
    cfg_access(1'b0, REG_CONTROL, 32'd0, value, done);
    if (value !== 32'h61 && !(value === CONTROL_RESET && write_ack_time < walk_end_time)) begin
      fail($sformatf("CONTROL is %h after a write cut by a core reset (request at %0.3f ns, acknowledge at %0.3f ns, walk end at %0.3f ns)",
                     value, write_request_time, write_ack_time, walk_end_time));
    end
    regs.control = value;

    // a held access cut by a register port reset at the end of the walk
    for (int offset = -7; offset <= 0; offset++) begin
      walk_end_cut(offset, 1'b0, 2 * offset + 14);
      walk_end_cut(offset, 1'b1, 2 * offset + 15);
    end

    // credits after a reset with requests outstanding at L2
    reg_write(REG_CONTROL, 32'h40);
    l2_take_hold = 1'b1;
    l2_timing(2, 8, 0, 1'b0);
    lines.delete();
    for (int i = 0; i < 12; i++) begin
      lines.push_back(line_at(i % BANKS, 40 + i, 26'h920));
    end
    fetch_lines(lines, 0, 31, 1'b0, GROUP_NONE);
    repeat (60) @(negedge clk);
    if (l2_queue.size() != L2_CREDITS) begin
      fail($sformatf("%0d requests at the L2 side before the reset, expected %0d", l2_queue.size(), L2_CREDITS));
    end
    l2_return_in_reset = 1'b1;
    core_reset(5, 1'b1);
    l2_take_hold = 1'b0;
    wait_ready(200, "reset with L2 requests outstanding");
    if (reset_credits != 0 || reset_returns.size() != 0) begin
      fail("testbench: the credits and the fill of the discarded requests were not all sent in the reset and walk");
    end
    l2_return_in_reset = 1'b0;
    reg_expect(REG_STATUS, STATUS_RESET);
    reg_write(REG_CONTROL, 32'h40);
    l2_take_hold = 1'b1;
    earlier = l2_requests;
    lines.delete();
    for (int i = 0; i < 12; i++) begin
      lines.push_back(line_at(i % BANKS, 40 + i, 26'h930));
    end
    fetch_lines(lines, 32, 63, 1'b0, GROUP_NONE);
    repeat (100) @(negedge clk);
    if (l2_requests - earlier != L2_CREDITS) begin
      fail($sformatf("%0d L2 requests after a reset without credits returned, expected %0d", l2_requests - earlier,
                     L2_CREDITS));
    end
    reg_expect(REG_STATUS, 32'h0000_0000);
    l2_take_hold = 1'b0;
    wait_quiet(20, 2000, "credits after a reset");
    reg_expect(REG_STATUS, STATUS_RESET);

    // a quiet reset clears CONTROL and the counters, and keeps the hints
    reg_write(REG_CONTROL, 32'h11);
    core_reset(3, 1'b0);
    wait_ready(WALK_CYCLES + 100, "quiet reset");
    reg_expect(REG_CONTROL, CONTROL_RESET);
    reg_expect(REG_STATUS, STATUS_RESET);
    for (int b = 0; b < BANKS; b++) begin
      reg_expect(counter_addr(b, COUNT_HIT), 32'd0);
      reg_expect(counter_addr(b, COUNT_MISS), 32'd0);
      reg_expect(counter_addr(b, COUNT_PREFETCH_TAKEN), 32'd0);
    end
    for (int h = 20; h < 24; h++) begin
      reg_read(12'(2 * h), value);
      reg_read(12'(2 * h + 1), value);
    end

    // a launch held across a reset is taken after the walk and prefetches its run
    prefetch_track = 1'b1;
    prefetch_check = 1'b1;
    prefetch.clear_issued();
    prefetch_seen.delete();
    fork
      core_reset(4, 1'b0);
    join_none
    @(negedge clk);
    @(negedge clk);
    launch(9, 22);
    wait_quiet(40, 2000, "launch held across a reset");
    compare_prefetches("launch held across a reset");
    prefetch_check = 1'b0;
    prefetch_track = 1'b0;
  endtask


  // a line must be requested when the model issued it and it was neither
  // requested before nor optional; any line that the model issued may be
  // requested, also again after an eviction
  function automatic void compare_prefetches(string label);
    bit required [line_addr_t];
    bit allowed [line_addr_t];
    bit seen [line_addr_t];
    string missing;
    foreach (prefetch.issued[i]) begin
      required[prefetch.issued[i]] = 1'b1;
      allowed[prefetch.issued[i]] = 1'b1;
    end
    foreach (prefetch_prior[i]) begin
      if (required.exists(prefetch_prior[i])) begin
        required.delete(prefetch_prior[i]);
      end
    end
    foreach (prefetch_optional[line]) begin
      allowed[line] = 1'b1;
      if (required.exists(line)) begin
        required.delete(line);
      end
    end
    foreach (prefetch_seen[i]) begin
      if (seen.exists(prefetch_seen[i]) && required.exists(prefetch_seen[i])) begin
        fail($sformatf("%s: line %h prefetched twice", label, prefetch_seen[i]));
      end
      seen[prefetch_seen[i]] = 1'b1;
      if (!allowed.exists(prefetch_seen[i])) begin
        fail($sformatf("%s: prefetch of line %h, which the model does not expect", label, prefetch_seen[i]));
      end
    end
    missing = "";
    foreach (required[line]) begin
      if (!seen.exists(line)) begin
        missing = {missing, $sformatf(" %h", line)};
      end
    end
    if (missing != "") begin
      fail($sformatf("%s: expected prefetches not sent:%s", label, missing));
    end
  endfunction

  // prefetch
  task automatic start_prefetch_case();
    prefetch.clear_issued();
    prefetch_seen.delete();
    prefetch_prior.delete();
    prefetch_optional.delete();
    foreach (l2_line_requests[line]) begin
      prefetch_prior.push_back(line);
    end
  endtask

  task automatic demand_and_settle(int port, line_addr_t line, int wave, string label);
    @(negedge clk);
    fetch(port, line, wave, 1'b1, GROUP_PROBE);
    wait_quiet(30, 1000, label);
  endtask

  localparam int ENTRY_COUNTERS = (1 << COUNT_MERGE) | (1 << COUNT_PREFETCH_TAKEN) | (1 << COUNT_FILL_DROPPED);

  // a prefetch entry with its fill held, then a demand of its line; the
  // offset places the demand's transfer against the sample of fill beat 0
  task automatic prefetch_entry_case(line_addr_t line, int wave, int offset, bit release_first, string label);
    ipf_counter_expect wanted;
    longint earlier;
    int bank;
    bank = bank_of(line);
    write_hint(10, hint_word(line, 1, 0, 1'b0));
    snapshot_counters(1 << bank, ENTRY_COUNTERS);
    l2_fill_hold = 1'b1;
    l2_timing(0, 0, 0, 1'b0);
    earlier = l2_requests;
    launch(wave, 10);
    wait_requests(earlier + 1, 200, label);
    repeat (10) @(negedge clk);
    if (!release_first) begin
      fetch(1, line, wave, 1'b0, GROUP_NONE);
      repeat (offset) @(negedge clk);
      l2_fill_hold = 1'b0;
    end else begin
      l2_fill_hold = 1'b0;
      repeat (offset) @(negedge clk);
      fetch(1, line, wave, 1'b0, GROUP_NONE);
    end
    wait_quiet(20, 500, label);
    if (line_requests(line) != 1) begin
      fail($sformatf("%s: %0d L2 requests for line %h", label, line_requests(line), line));
    end
    wanted = new();
    wanted.exact(bank, COUNT_FILL_DROPPED, 0);
    wanted.exact(bank, COUNT_PREFETCH_TAKEN, 1);
    if (!release_first) begin
      wanted.exact(bank, COUNT_MERGE, 1);
    end
    check_counters(1 << bank, wanted, label, ENTRY_COUNTERS);

    // a later fetch hits; it restarts the wave's stream after the line
    @(negedge clk);
    fetch(2, line, wave, 1'b1, GROUP_PROBE);
    wait_quiet(20, 500, label);
  endtask

  localparam int PREFETCH_COUNTERS = (1 << COUNT_PREFETCH_TAKEN) | (1 << COUNT_PREFETCH_DROPPED);

  task automatic check_prefetch_counts(string label);
    read_counters(15, PREFETCH_COUNTERS);
    for (int b = 0; b < BANKS; b++) begin
      if (counter_now[b][COUNT_PREFETCH_TAKEN] - counter_base[b][COUNT_PREFETCH_TAKEN]
          + counter_now[b][COUNT_PREFETCH_DROPPED] - counter_base[b][COUNT_PREFETCH_DROPPED]
          != prefetch.issued_per_bank[b]) begin
        fail($sformatf("%s: bank %0d counted %0d prefetches taken and %0d dropped, the streams issued %0d", label, b,
                       counter_now[b][COUNT_PREFETCH_TAKEN] - counter_base[b][COUNT_PREFETCH_TAKEN],
                       counter_now[b][COUNT_PREFETCH_DROPPED] - counter_base[b][COUNT_PREFETCH_DROPPED],
                       prefetch.issued_per_bank[b]));
      end
    end
  endtask

  task automatic stream_sweep();
    line_addr_t run_p;
    line_addr_t run_q;
    line_addr_t own;
    line_addr_t jumps;
    line_addr_t lines [$];
    line_addr_t run_r;
    line_addr_t run_s;
    line_addr_t run_t;
    jumps = line_at(1, 3, 26'hc70);
    run_r = line_at(3, 20, 26'hc72);
    run_s = line_at(2, 44, 26'hc73);
    run_t = line_at(1, 52, 26'hc74);
    run_p = line_at(2, 12, 26'hc60);
    run_q = line_at(1, 26, 26'hc61);
    own = line_at(0, 0, 26'hc80);
    write_hint(400, hint_word(run_p, 2, 401, 1'b1));
    write_hint(401, hint_word(run_q, 6, 0, 1'b0));
    reg_expect(12'd801, regs.hint[400][63:32]);
    reg_expect(12'd802, regs.hint[401][31:0]);
    snapshot_counters(15, PREFETCH_COUNTERS);
    start_prefetch_case();
    for (int w = 0; w < WAVES; w++) begin
      launch(w, 400);
    end
    // 64 streams share one issue slot, so each stream's next line comes
    // about 64 cycles after its last
    wait_quiet(150, 2000, "every wave launched on one program");
    for (int stage = 0; stage < 4; stage++) begin
      @(negedge clk);
      for (int w = 0; w < WAVES; w++) begin
        fetch(w % PORTS, stage < 2 ? run_p + 34'(stage) : run_q + 34'(stage - 2), w);
      end
      wait_quiet(150, 2000, "every wave fetches its run");
    end
    compare_prefetches("every wave on one program");
    check_prefetch_counts("every wave on one program");

    // a program of one-line runs, so that every line in a window is a taken target
    for (int h = 0; h < 6; h++) begin
      write_hint(406 + h, hint_word(jumps + 34'(37 * h), 1, 407 + h, h < 5));
    end
    snapshot_counters(15, PREFETCH_COUNTERS);
    start_prefetch_case();
    for (int w = 0; w < WAVES; w++) begin
      launch(w, 406);
    end
    wait_quiet(150, 2000, "every wave launched on a chain of one-line runs");
    for (int stage = 0; stage < 4; stage++) begin
      @(negedge clk);
      for (int w = 0; w < WAVES; w++) begin
        fetch(w % PORTS, jumps + 34'(37 * stage), w);
      end
      wait_quiet(150, 2000, "every wave follows its chain");
    end
    compare_prefetches("every wave on a chain of one-line runs");
    check_prefetch_counts("every wave on a chain of one-line runs");

    // a run as long as the depth, so that its chain is read with the window full
    write_hint(412, hint_word(run_r, 4, 413, 1'b1));
    write_hint(413, hint_word(run_s, 3, 0, 1'b0));
    snapshot_counters(15, PREFETCH_COUNTERS);
    start_prefetch_case();
    for (int w = 0; w < WAVES; w++) begin
      launch(w, 412);
    end
    wait_quiet(150, 2000, "every wave launched on a run as long as the depth");
    for (int stage = 0; stage < 6; stage++) begin
      @(negedge clk);
      for (int w = 0; w < WAVES; w++) begin
        fetch(w % PORTS, stage < 4 ? run_r + 34'(stage) : run_s + 34'(stage - 4), w);
      end
      wait_quiet(150, 2000, "every wave through a full window's chain");
    end
    compare_prefetches("every wave on a run as long as the depth");
    check_prefetch_counts("every wave on a run as long as the depth");

    // a demand a few cycles after a launch restarts the stream; the launch's
    // own prefetches may or may not go out before it
    write_hint(414, hint_word(run_t, 4, 0, 1'b0));
    start_prefetch_case();
    for (int i = 0; i < 4; i++) begin
      prefetch_optional[run_t + 34'(i)] = 1'b1;
    end
    for (int w = 0; w < WAVES; w++) begin
      @(negedge clk);
      launch(w, 414);
      repeat (2 + w % 6) @(negedge clk);
      fetch(w % PORTS, own + 34'(1024 + 16 * w + w % BANKS), w);
      repeat (4) @(negedge clk);
    end
    wait_quiet(150, 3000, "demands after launches");
    compare_prefetches("demands a few cycles after launches");

    // the same with a demand 1 to 8 cycles after each launch is taken, so that
    // for every wave some demand meets the return of the launch's hint read;
    // the launches are four cycles apart, so that hint reads do not queue.
    // each wave's lines lie 44 apart (eleven sets) and start in its own bank;
    // the first is cached with the four after it, and each round's demand is
    // the line that the round before prefetched last, so every demand hits
    lines.delete();
    for (int w = 0; w < WAVES; w++) begin
      lines.push_back(own + 34'(8192 + 44 * w + w % BANKS));
    end
    fetch_lines(lines, 0, WAVES - 1, 1'b0, GROUP_NONE);
    wait_quiet(150, 4000, "lines for the demands after launches");
    for (int delay = 1; delay <= 8; delay++) begin
      start_prefetch_case();
      for (int i = 0; i < 4; i++) begin
        prefetch_optional[run_t + 34'(i)] = 1'b1;
      end
      follow_base = own + 34'(8192 + 4 * delay);
      follow_delay = delay;
      for (int w = 0; w < WAVES; w++) begin
        @(negedge clk);
        launch(w, 414);
        repeat (3) @(negedge clk);
      end
      wait_quiet(150, 4000, "demands at a set delay after launches");
      follow_delay = -1;
      compare_prefetches($sformatf("demands %0d cycles after launches", delay));
    end

    // a restart of each wave after a line of its own, then a fetch of its oldest line
    snapshot_counters(15, PREFETCH_COUNTERS);
    start_prefetch_case();
    // four waves at a time, with their lines in four banks, so that no
    // prefetch queue fills up
    for (int stage = 0; stage < 2; stage++) begin
      for (int group = 0; group < 16; group++) begin
        @(negedge clk);
        for (int w = 4 * group; w < 4 * group + 4; w++) begin
          fetch(w % PORTS, own + 34'(16 * w + w % BANKS + stage), w);
        end
        wait_quiet(30, 1000, "every wave restarted on a line of its own");
      end
    end
    compare_prefetches("every wave restarted on a line of its own");
    check_prefetch_counts("every wave restarted on a line of its own");
  endtask

  task automatic window_empty_case();
    line_addr_t run_a;
    line_addr_t run_b;
    line_addr_t run_c;
    line_addr_t run_d;
    run_a = line_at(3, 30, 26'hc90);
    run_b = line_at(1, 40, 26'hc91);
    run_c = line_at(2, 50, 26'hc92);
    run_d = line_at(0, 60, 26'hc93);
    write_hint(402, hint_word(run_a, 1, 403, 1'b1));
    write_hint(403, hint_word(run_b, 4, 0, 1'b0));
    write_hint(404, hint_word(run_c, 1, 405, 1'b1));
    write_hint(405, hint_word(run_d, 4, 0, 1'b0));
    start_prefetch_case();
    reg_write(REG_CONTROL, 32'h01);
    launch(50, 402);
    launch(51, 404);
    wait_quiet(40, 1000, "launches at depth 0");
    @(negedge clk);
    fetch(0, run_a, 50);
    fetch(1, run_c, 51);
    wait_quiet(30, 1000, "the next line fetched with an empty window");
    @(negedge clk);
    fetch(2, run_d, 51);
    wait_quiet(30, 1000, "the chained target fetched with an empty window");
    reg_write(REG_CONTROL, 32'h41);
    wait_quiet(40, 1000, "depth 4 after fetches with an empty window");
    compare_prefetches("fetches with an empty window");
  endtask

  // a launch taken a set number of cycles after a demand of its wave. the
  // stream follows the later of the two, and either one when both are taken
  // in one cycle; each outcome is a list of lines that only it prefetches
  task automatic launch_after_demand(int offset, int port, int wave, line_addr_t line, int hint,
                                     line_addr_t by_launch [$], line_addr_t by_demand [$], string label);
    bit seen [line_addr_t];
    int launch_seen;
    int demand_seen;
    foreach (by_demand[i]) begin
      prefetch_optional[by_demand[i]] = 1'b1;
    end
    if (offset == 0) begin
      foreach (by_launch[i]) begin
        prefetch_optional[by_launch[i]] = 1'b1;
      end
    end
    @(negedge clk);
    fetch(port, line, wave);
    repeat (offset) @(negedge clk);
    launch(wave, hint);
    wait_quiet(40, 1000, label);
    if (last_launch - wave_t0[wave] != offset) begin
      fail($sformatf("testbench: %s: launch taken %0d cycles after the demand", label, last_launch - wave_t0[wave]));
    end
    compare_prefetches(label);
    foreach (prefetch_seen[i]) begin
      seen[prefetch_seen[i]] = 1'b1;
    end
    launch_seen = 0;
    demand_seen = 0;
    foreach (by_launch[i]) begin
      launch_seen += int'(seen.exists(by_launch[i]));
    end
    foreach (by_demand[i]) begin
      demand_seen += int'(seen.exists(by_demand[i]));
    end
    if (offset == 0 && !(launch_seen == by_launch.size() && demand_seen == 0)
        && !(demand_seen == by_demand.size() && launch_seen == 0)) begin
      fail($sformatf("%s: %0d of %0d lines of the launch and %0d of %0d of the demand prefetched, neither outcome",
                     label, launch_seen, by_launch.size(), demand_seen, by_demand.size()));
    end
  endtask

  task automatic launches_after_demands();
    line_addr_t cold;
    line_addr_t run_x;
    line_addr_t run_a;
    line_addr_t run_b;
    line_addr_t run_c;
    line_addr_t by_launch [$];
    line_addr_t by_demand [$];
    l2_timing(0, 0, 0, 1'b0);

    // a demand of a cold line, then a launch of its wave
    for (int offset = 0; offset < 4; offset++) begin
      cold = line_at(offset, 33, 26'hd00 + offset);
      run_x = line_at(2, 9, 26'hd10 + offset);
      write_hint(420 + offset, hint_word(run_x, 8, 0, 1'b0));
      by_launch.delete();
      by_demand.delete();
      for (int i = 0; i < 4; i++) begin
        by_launch.push_back(run_x + 34'(i));
        by_demand.push_back(cold + 34'(1 + i));
      end
      start_prefetch_case();
      launch_after_demand(offset, offset, 40 + offset, cold, 420 + offset, by_launch, by_demand,
                          $sformatf("launch %0d cycles after a demand of a cold line", offset));
    end

    // a full window whose run is chained, then a demand of its oldest line
    // and a launch at another program
    for (int offset = 0; offset < 4; offset++) begin
      run_a = line_at(1, 14, 26'hd20 + offset);
      run_b = line_at(3, 24, 26'hd30 + offset);
      run_c = line_at(0, 44, 26'hd40 + offset);
      write_hint(424 + 3 * offset, hint_word(run_a, 4, 425 + 3 * offset, 1'b1));
      write_hint(425 + 3 * offset, hint_word(run_b, 8, 0, 1'b0));
      write_hint(426 + 3 * offset, hint_word(run_c, 8, 0, 1'b0));
      start_prefetch_case();
      launch(44 + offset, 424 + 3 * offset);
      repeat (200) @(negedge clk);
      wait_quiet(40, 1000, "launch of a chained run as long as the depth");
      compare_prefetches("launch of a chained run as long as the depth");
      by_launch.delete();
      by_demand.delete();
      for (int i = 0; i < 4; i++) begin
        by_launch.push_back(run_c + 34'(i));
      end
      by_demand.push_back(run_b);
      start_prefetch_case();
      launch_after_demand(offset, 3 - offset, 44 + offset, run_a, 426 + 3 * offset, by_launch, by_demand,
                          $sformatf("launch %0d cycles after a demand of the oldest line in a full window", offset));
    end

    // every wave launched a cycle after a demand of a cold line, eight waves
    // at a time, each demand in the cycle of the launch before it
    for (int group = 0; group < WAVES / 8; group++) begin
      start_prefetch_case();
      for (int w = 8 * group; w < 8 * group + 8; w++) begin
        run_x = line_at(w % BANKS, 12 + w % 8, 26'hd60 + group);
        write_hint(440 + w, hint_word(run_x, 8, 0, 1'b0));
        cold = line_at((w + 1) % BANKS, 36 + w % 8, 26'hd50 + group);
        for (int i = 0; i < 4; i++) begin
          prefetch_optional[cold + 34'(1 + i)] = 1'b1;
        end
      end
      @(negedge clk);
      for (int w = 8 * group; w < 8 * group + 8; w++) begin
        fetch(w % PORTS, line_at((w + 1) % BANKS, 36 + w % 8, 26'hd50 + group), w);
        @(negedge clk);
        launch(w, 440 + w);
      end
      wait_quiet(40, 1000, "every wave launched a cycle after a demand");
      for (int w = 8 * group; w < 8 * group + 8; w++) begin
        if (launch_taken[w] - wave_t0[w] != 1) begin
          fail($sformatf("testbench: wave %0d launched %0d cycles after its demand", w, launch_taken[w] - wave_t0[w]));
        end
      end
      compare_prefetches($sformatf("waves %0d to %0d launched a cycle after a demand", 8 * group, 8 * group + 7));
    end
    l2_timing(6, 12, 0, 1'b0);
  endtask

  task automatic test_prefetch();
    ipf_counter_expect wanted;
    line_addr_t run_a;
    line_addr_t run_b;
    line_addr_t run_c;
    line_addr_t run_d;
    line_addr_t run_e;
    line_addr_t run_f;
    line_addr_t run_g;
    line_addr_t far;
    line_addr_t run_h;
    line_addr_t run_j;
    logic [31:0] value;
    longint before_demand;
    longint taken_base [BANKS];

    run_a = line_at(1, 10, 26'ha21);
    run_b = line_at(2, 20, 26'ha54);
    run_c = line_at(0, 30, 26'ha60);
    run_d = line_at(0, 40, 26'ha70);
    run_e = line_at(3, 44, 26'ha80);
    run_f = line_at(1, 50, 26'ha90);
    run_g = line_at(2, 56, 26'haa0);
    far = line_at(3, 60, 26'hab0);
    write_hint(1, hint_word(run_a, 3, 2, 1'b1));
    write_hint(2, hint_word(run_b, 2, 0, 1'b0));
    write_hint(3, hint_word(run_c, 8, 0, 1'b0));
    write_hint(4, hint_word(run_d, 6, 0, 1'b0));
    write_hint(5, hint_word(run_e, 10, 0, 1'b0));
    write_hint(6, hint_word(run_f, 8, 0, 1'b0));
    write_hint(7, hint_word(run_g, 4, 0, 1'b0));
    run_h = line_at(2, 5, 26'had0);
    run_j = line_at(3, 7, 26'hae0);
    write_hint(8, hint_word(run_h, 6, 0, 1'b0));
    write_hint(9, hint_word(run_j, 3, 9, 1'b1));
    for (int h = 1; h < 10; h++) begin
      reg_read(12'(2 * h), value);
      reg_read(12'(2 * h + 1), value);
    end
    l2_timing(6, 12, 0, 1'b0);
    prefetch.reset();
    prefetch_track = 1'b1;
    prefetch_check = 1'b1;

    // one wave: the run, the chained run, then its demands hit
    snapshot_counters(15);
    start_prefetch_case();
    before_demand = kind_requests(0, 0) + kind_requests(1, 0) + kind_requests(2, 0) + kind_requests(3, 0);
    launch(5, 1);
    wait_quiet(40, 1000, "launch of one wave");
    compare_prefetches("launch of one wave");
    demand_and_settle(0, run_a, 5, "first demand of a prefetched run");
    compare_prefetches("first demand of a prefetched run");
    demand_and_settle(1, run_a + 1, 5, "second demand");
    demand_and_settle(2, run_a + 2, 5, "third demand");
    demand_and_settle(3, run_b, 5, "demand of the chained run");
    demand_and_settle(0, run_b + 1, 5, "last demand of the stream");
    compare_prefetches("one wave through its chain");
    if (kind_requests(0, 0) + kind_requests(1, 0) + kind_requests(2, 0) + kind_requests(3, 0) != before_demand) begin
      fail("a demand of a prefetched line went to L2");
    end
    wanted = new();
    for (int b = 0; b < BANKS; b++) begin
      wanted.exact(b, COUNT_MISS, 0);
      wanted.exact(b, COUNT_MERGE, 0);
      wanted.exact(b, COUNT_PREFETCH_DROPPED, 0);
      wanted.exact(b, COUNT_PREFETCH_TAKEN, prefetch.issued_per_bank[b]);
    end
    wanted.exact(0, COUNT_HIT, 0);
    wanted.exact(1, COUNT_HIT, 1);
    wanted.exact(2, COUNT_HIT, 2);
    wanted.exact(3, COUNT_HIT, 2);
    check_counters(15, wanted, "one wave through its chain");

    // eight waves running one program
    snapshot_counters(15);
    start_prefetch_case();
    for (int b = 0; b < BANKS; b++) begin
      taken_base[b] = kind_requests(b, 1);
    end
    for (int w = 20; w < 28; w++) begin
      launch(w, 4);
    end
    wait_quiet(40, 1000, "eight waves launched on one program");
    for (int stage = 0; stage < 6; stage++) begin
      @(negedge clk);
      for (int w = 20; w < 28; w++) begin
        fetch(0, run_d + 34'(stage), w, 1'b0, GROUP_PROBE);
      end
      wait_quiet(30, 1000, "eight waves on one program");
    end
    compare_prefetches("eight waves on one program");
    for (int i = 0; i < 6; i++) begin
      if (line_requests(run_d + 34'(i)) != 1) begin
        fail($sformatf("line %h of a shared program requested %0d times", run_d + 34'(i), line_requests(run_d + 34'(i))));
      end
    end
    read_counters(15);
    for (int b = 0; b < BANKS; b++) begin
      if (counter_now[b][COUNT_PREFETCH_TAKEN] - counter_base[b][COUNT_PREFETCH_TAKEN]
          + counter_now[b][COUNT_PREFETCH_DROPPED] - counter_base[b][COUNT_PREFETCH_DROPPED]
          != prefetch.issued_per_bank[b]) begin
        fail($sformatf("bank %0d counted %0d prefetches taken and %0d dropped, the streams issued %0d", b,
                       counter_now[b][COUNT_PREFETCH_TAKEN] - counter_base[b][COUNT_PREFETCH_TAKEN],
                       counter_now[b][COUNT_PREFETCH_DROPPED] - counter_base[b][COUNT_PREFETCH_DROPPED],
                       prefetch.issued_per_bank[b]));
      end
      if (counter_now[b][COUNT_PREFETCH_TAKEN] - counter_base[b][COUNT_PREFETCH_TAKEN]
          != int'(kind_requests(b, 1) - taken_base[b])) begin
        fail($sformatf("bank %0d counted %0d prefetches taken, %0d prefetch L2 requests seen", b,
                       counter_now[b][COUNT_PREFETCH_TAKEN] - counter_base[b][COUNT_PREFETCH_TAKEN],
                       kind_requests(b, 1) - taken_base[b]));
      end
    end

    // depth 2, and a depth above 4 that acts as 4
    start_prefetch_case();
    reg_write(REG_CONTROL, 32'h21);
    reg_expect(REG_CONTROL, 32'h21);
    launch(6, 3);
    wait_quiet(40, 1000, "depth 2");
    demand_and_settle(1, run_c, 6, "depth 2, first demand");
    demand_and_settle(2, run_c + 1, 6, "depth 2, second demand");
    compare_prefetches("depth 2");
    start_prefetch_case();
    reg_write(REG_CONTROL, 32'h71);
    reg_expect(REG_CONTROL, 32'h71);
    launch(8, 6);
    wait_quiet(40, 1000, "depth 7");
    compare_prefetches("depth 7");

    // a demand outside the stream restarts it after the fetched line
    start_prefetch_case();
    reg_write(REG_CONTROL, 32'h41);
    launch(30, 5);
    wait_quiet(40, 1000, "launch before a restart");
    @(negedge clk);
    fetch(2, far, 30);
    wait_quiet(40, 1000, "restart of a stream");
    @(negedge clk);
    fetch(3, line_at(0, 62, 26'hac0), 31);
    wait_quiet(40, 1000, "stream of a wave never launched");
    compare_prefetches("restarts");

    // a launch of an active stream starts again at the new hint, and a run
    // chained to itself loops
    start_prefetch_case();
    launch(33, 8);
    wait_quiet(40, 1000, "launch before a second launch");
    launch(33, 9);
    wait_quiet(40, 1000, "second launch of one wave");
    demand_and_settle(1, run_j, 33, "demand in a loop");
    demand_and_settle(2, run_j + 1, 33, "second demand in a loop");
    demand_and_settle(3, run_j + 2, 33, "third demand in a loop");
    demand_and_settle(0, run_j, 33, "demand after the loop's branch");
    compare_prefetches("second launch and a loop");
    for (int i = 0; i < 3; i++) begin
      if (line_requests(run_j + 34'(i)) != 1) begin
        fail($sformatf("line %h of a loop requested %0d times", run_j + 34'(i), line_requests(run_j + 34'(i))));
      end
    end

    // launches taken with or just after a demand of their wave
    launches_after_demands();

    // a demand that joins a prefetch entry before its fill, and demands beside the fill write
    prefetch_check = 1'b0;
    prefetch_entry_case(line_at(1, 20, 26'hb00), 34, 8, 1'b0, "demand before a prefetch's fill");
    for (int offset = 0; offset < 10; offset++) begin
      prefetch_entry_case(line_at(1, 20, 26'hb01 + offset), 34, offset, 1'b1,
                          $sformatf("demand %0d cycles after a prefetch's fill", offset));
    end
    for (int offset = 1; offset < 3; offset++) begin
      prefetch_entry_case(line_at(1, 20, 26'hb10 + offset), 34, offset, 1'b0,
                          $sformatf("demand %0d cycles before a prefetch's fill", offset));
    end
    prefetch_check = 1'b1;

    // every wave on one chained program, then on lines of its own
    stream_sweep();

    // with depth 0 the window stays empty, and demands still move the stream
    window_empty_case();

    // depth 0 and prefetch disabled issue nothing
    start_prefetch_case();
    reg_write(REG_CONTROL, 32'h01);
    for (int w = 0; w < WAVES; w++) begin
      launch(w, 7);
    end
    wait_quiet(100, 1000, "depth 0");
    compare_prefetches("depth 0");
    core_reset(3, 1'b0);
    wait_ready(WALK_CYCLES + 100, "reset between prefetch cases");
    start_prefetch_case();
    reg_write(REG_CONTROL, 32'h40);
    for (int w = 0; w < WAVES; w++) begin
      launch(w, 7);
    end
    wait_quiet(100, 1000, "prefetch disabled");
    compare_prefetches("prefetch disabled");
    prefetch_check = 1'b0;
    prefetch_track = 1'b0;
  endtask

  // invalidate all
  task automatic invalidate_start();
    logic [31:0] value;
    bit done;
    data_epoch++;
    cfg_access(1'b1, REG_COMMAND, 32'h1, value, done);
    if (!done) begin
      fail("no acknowledge for the invalidate command");
    end
  endtask

  task automatic invalidate_wait(string label);
    logic [31:0] value;
    int polls;
    polls = 0;
    forever begin
      reg_read(REG_STATUS, value);
      if (value[0] === 1'b0) begin
        break;
      end
      polls++;
      if (polls > 60) begin
        fail($sformatf("%s: STATUS bit 0 still high after %0d reads", label, polls));
        break;
      end
    end
    accept_epoch = data_epoch;
  endtask

  task automatic invalidate_replay_case(int offset);
    line_addr_t held [$];
    line_addr_t line;
    longint earlier;
    longint done_cycle;
    string label;
    label = $sformatf("replay during an invalidate, offset %0d", offset);
    held.delete();
    for (int i = 0; i < 8; i++) begin
      held.push_back(line_at(0, 8 + i, 26'hb50 + offset));
    end
    fetch_lines(held, 0, 31, 1'b0, GROUP_NONE);
    wait_quiet(10, 500, label);
    line = line_at(0, 30, 26'hb60 + offset);
    l2_fill_hold = 1'b1;
    clear_group(GROUP_WAITER);
    earlier = l2_requests;
    @(negedge clk);
    fetch(0, line, 63, 1'b0, GROUP_WAITER);
    wait_requests(earlier + 1, 100, label);
    gen_list[0] = held;
    gen_index[0] = 0;
    @(posedge cfg_clk);
    repeat (offset) @(negedge clk);
    start_generator(0, GEN_LIST, 0, 7, 1'b0, GROUP_NONE);
    invalidate_start();
    repeat (20) @(negedge clk);
    l2_fill_hold = 1'b0;
    invalidate_wait(label);
    done_cycle = cycle;
    repeat (20) @(negedge clk);
    generators_off();
    wait_quiet(20, 1000, label);
    if (group_responses[GROUP_WAITER] != 1 || group_last[GROUP_WAITER] > done_cycle) begin
      fail($sformatf("%s: the waiting wave was not answered before STATUS bit 0 fell", label));
    end
  endtask

  // the lines after each port's hits are never cached, and prefetch is
  // switched on only once the hits keep every bank busy in every cycle, so
  // each queue fills with misses that cannot leave it
  task automatic invalidate_queued_prefetch();
    line_addr_t hits [$];
    string label;
    label = "invalidate with every prefetch queue full";
    reg_write(REG_CONTROL, 32'h40);
    l2_timing(4, 10, 0, 1'b0);
    hits.delete();
    for (int p = 0; p < PORTS; p++) begin
      gen_list[p].delete();
      for (int i = 0; i < 8; i++) begin
        gen_list[p].push_back(line_at(p, 40 + i, 26'hb78 + p));
        hits.push_back(line_at(p, 40 + i, 26'hb78 + p));
      end
    end
    fetch_lines(hits, 0, 31, 1'b0, GROUP_NONE);
    wait_quiet(20, 1000, label);
    for (int p = 0; p < PORTS; p++) begin
      gen_index[p] = 0;
      start_generator(p, GEN_LIST, 16 * p, 16 * p + 15, 1'b0, GROUP_NONE);
    end
    repeat (20) @(negedge clk);
    reg_write(REG_CONTROL, 32'h41);
    repeat (30) @(negedge clk);
    invalidate_start();
    invalidate_wait(label);
    generators_off();
    wait_quiet(20, 2000, label);
    invalidate_start();
    invalidate_wait("idle invalidate after a queued prefetch");
    reg_write(REG_CONTROL, 32'h40);
  endtask

  task automatic test_invalidate();
    logic [31:0] value;
    line_addr_t lines [$];
    line_addr_t hammer [$];
    line_addr_t waiting;
    realtime command_done;
    realtime status_start;
    longint earlier;
    longint transfers_before;
    longint launches_before;
    reg_write(REG_CONTROL, 32'h40);
    write_hint(0, hint_word(line_at(2, 3, 26'hb30), 4, 0, 1'b0));
    l2_timing(4, 10, 0, 1'b0);
    lines.delete();
    for (int i = 0; i < 32; i++) begin
      lines.push_back(line_at(i % BANKS, i, 26'hb00));
    end
    hammer.delete();
    for (int i = 0; i < 8; i++) begin
      hammer.push_back(line_at(1, 40 + i, 26'hb20));
    end
    fetch_lines(lines, 0, WAVES - 1, 1'b0, GROUP_NONE);
    fetch_lines(hammer, 0, WAVES - 1, 1'b0, GROUP_NONE);
    wait_quiet(20, 1000, "lines before an invalidate");

    // a wave waits on a fill while port 0 loses bank-1 slots to the other ports
    l2_fill_hold = 1'b1;
    waiting = line_at(0, 50, 26'hb10);
    @(negedge clk);
    fetch(0, waiting, 63, 1'b0, GROUP_WAITER);
    repeat (12) @(negedge clk);
    for (int p = 0; p < PORTS; p++) begin
      gen_list[p] = hammer;
      gen_index[p] = p;
      start_generator(p, GEN_LIST, 12 * p, 12 * p + 11, 1'b0, GROUP_NONE);
    end
    repeat (30) @(negedge clk);
    invalidate_start();
    command_done = $realtime;
    status_start = $realtime;
    transfers_before = transfers;
    launches_before = launches;
    launch(50, 0);
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b1) begin
      fail($sformatf("STATUS read %h right after the invalidate command", value));
    end else if (transfers != transfers_before || launches != launches_before) begin
      fail("a fetch or a launch was taken while the invalidate was in progress");
    end
    l2_fill_hold = 1'b0;
    invalidate_wait("invalidate with a wave waiting and port 0 stalled");
    generators_off();
    wait_quiet(20, 2000, "traffic after an invalidate");

    // every line cached before the command misses after it
    earlier = l2_requests;
    fetch_lines(lines, 0, WAVES - 1, 1'b0, GROUP_NONE);
    wait_quiet(20, 1000, "lines after an invalidate");
    if (l2_requests - earlier != lines.size()) begin
      fail($sformatf("%0d of %0d lines cached before an invalidate missed after it", l2_requests - earlier,
                     lines.size()));
    end

    // invalidate under random traffic with prefetch on, then an idle one
    reg_write(REG_CONTROL, 32'h41);
    for (int i = 0; i < 32; i++) begin
      pool.push_back(lines[i]);
    end
    for (int p = 0; p < PORTS; p++) begin
      start_generator(p, GEN_POOL, 0, WAVES - 1, 1'b0, GROUP_NONE, 60);
    end
    l2_timing(5, 30, 2, 1'b1);
    repeat (200) @(negedge clk);
    invalidate_start();
    invalidate_wait("invalidate under random traffic");
    repeat (200) @(negedge clk);
    generators_off();
    wait_quiet(20, 2000, "random traffic after an invalidate");
    reg_write(REG_CONTROL, 32'h40);
    invalidate_start();
    invalidate_wait("idle invalidate");
    earlier = l2_requests;
    fetch_lines(lines, 0, WAVES - 1, 1'b0, GROUP_NONE);
    wait_quiet(20, 1000, "lines after an idle invalidate");
    if (l2_requests - earlier != lines.size()) begin
      fail($sformatf("%0d of %0d lines missed after an idle invalidate", l2_requests - earlier, lines.size()));
    end

    // the command at eight cycle offsets against port-0 requests of the waiting line's bank
    for (int offset = 0; offset < 8; offset++) begin
      invalidate_replay_case(offset);
    end

    // every prefetch queue full behind demand hits when the command comes, so
    // that one queued prefetch starts in each bank and misses. the walk must
    // wait for its fill, or the entry is left waiting and the next invalidate
    // never ends
    invalidate_queued_prefetch();

    // a core reset ends an invalidate that waits for a fill
    l2_fill_hold = 1'b1;
    @(negedge clk);
    fetch(0, line_at(3, 33, 26'hb40), 62);
    repeat (20) @(negedge clk);
    invalidate_start();
    core_reset(4, 1'b1);
    l2_fill_hold = 1'b0;
    wait_ready(WALK_CYCLES + 100, "reset during an invalidate");
    reg_expect(REG_STATUS, STATUS_RESET);
    reg_write(REG_CONTROL, 32'h40);
    earlier = l2_requests;
    fetch_lines(lines, 0, WAVES - 1, 1'b0, GROUP_NONE);
    wait_quiet(20, 1000, "lines after a reset during an invalidate");
    if (l2_requests - earlier != lines.size()) begin
      fail($sformatf("%0d of %0d lines missed after a reset during an invalidate", l2_requests - earlier,
                     lines.size()));
    end
  endtask

  // constrained random traffic
  task automatic random_reset();
    registers_paused = 1'b1;
    while (!cfg_idle()) begin
      @(negedge clk);
    end
    core_reset(2 + rand_below(6), 1'b1, rand_below(2) == 1);
    @(posedge clk);
    @(negedge clk);
    while (cycle < reset_high_edge + WALK_CYCLES - 8) begin
      @(negedge clk);
    end
    stray_on = 1'b0;
    repeat (12) @(negedge clk);
    registers_paused = 1'b0;
  endtask

  task automatic test_random();
    int parts;
    for (int i = 0; i < 6; i++) begin
      pool.push_back(line_at(2, 9, 26'hc00 + i));
    end
    for (int i = 0; i < 5; i++) begin
      pool.push_back(line_at(0, 40, 26'hc08 + i));
    end
    for (int i = 0; i < 40; i++) begin
      pool.push_back(line_at(rand_below(BANKS), rand_below(24), 26'hc10 + rand_below(3)));
    end
    load_program_hints(12, 26'hc20);
    for (int i = 0; i < 6; i++) begin
      pool.push_back(pool[rand_below(pool.size())]);
    end
    l2_timing(2, 40, 3, 1'b1);
    random_invalidates = 1'b1;
    parts = random_resets + 1;
    for (int part = 0; part < parts; part++) begin
      random_traffic(3000 / parts, 35 + rand_below(30), 1'b1, 1'b1);
      if (part + 1 < parts) begin
        fork
          random_traffic(40 + rand_below(200), 90, 1'b1, 1'b1);
        join_none
        repeat (20 + rand_below(20)) @(negedge clk);
        random_reset();
        while (traffic_on || traffic_threads > 0) begin
          @(negedge clk);
        end
      end
    end
    random_traffic(1500, 90, 1'b1, 1'b1);
    random_invalidates = 1'b0;
    wait_quiet(40, 4000, "random traffic");
    $display("random traffic: %0d invalidates", invalidates);
    if (invalidates == 0) begin
      fail("testbench: no invalidate in the random traffic");
    end
    // every allocation sends one request; bit 42 of a prefetch's request that a
    // demand joined before it went out may read 0
    read_counters(15);
    for (int b = 0; b < BANKS; b++) begin
      if (counter_now[b][COUNT_PREFETCH_TAKEN] < int'(kind_requests(b, 1))
          || counter_now[b][COUNT_PREFETCH_TAKEN] > int'(kind_requests(b, 0) + kind_requests(b, 1))) begin
        fail($sformatf("bank %0d counted %0d prefetches taken, with %0d prefetch and %0d demand L2 requests", b,
                       counter_now[b][COUNT_PREFETCH_TAKEN], kind_requests(b, 1), kind_requests(b, 0)));
      end
      if (counter_now[b][COUNT_MISS] + counter_now[b][COUNT_PREFETCH_TAKEN]
          < int'(kind_requests(b, 0) + kind_requests(b, 1))) begin
        fail($sformatf("bank %0d counted %0d demand misses and %0d prefetches taken for %0d L2 requests", b,
                       counter_now[b][COUNT_MISS], counter_now[b][COUNT_PREFETCH_TAKEN],
                       kind_requests(b, 0) + kind_requests(b, 1)));
      end
    end
  endtask

  // options and the run
  function automatic bit known_test(string name);
    return name inside {"workload", "merge", "set_pressure", "fill_burst", "entries", "entry_merges", "cfg_reset", "core_reset", "prefetch", "invalidate", "random"};
  endfunction

  task automatic read_options();
    string text;
    if ($value$plusargs("test=%s", text)) begin
      test_name = text;
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    case (test_name)
      "core_reset": cfg_phase_ns = 0.43;
      "random": cfg_phase_ns = 2.9;
      default: cfg_phase_ns = 1.37;
    endcase
    if ($value$plusargs("cfg_period_ns=%f", cfg_period_ns)) begin
    end
    if ($value$plusargs("resets=%d", random_resets)) begin
    end
    if ($value$plusargs("trace_from=%d", trace_from)) begin
      trace_to = trace_from + 200;
    end
    if ($value$plusargs("trace_to=%d", trace_to)) begin
    end
    if ($value$plusargs("cfg_phase_ns=%f", cfg_phase_ns)) begin
    end
    core_high_ns = real'(longint'(period_ns * 500.0)) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    rng_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101 + 32'd1);
    void'(next_random());
  endtask

  // each test runs in a process of its own, to keep the compiled code of each one small
  initial begin : run_workload
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin : run_merge
    wait (test_started);
    if (test_name == "merge") begin
      test_merge();
      test_finished = 1'b1;
    end
  end

  initial begin : run_set_pressure
    wait (test_started);
    if (test_name == "set_pressure") begin
      test_set_pressure();
      test_finished = 1'b1;
    end
  end

  initial begin : run_fill_burst
    wait (test_started);
    if (test_name == "fill_burst") begin
      test_fill_burst();
      test_finished = 1'b1;
    end
  end

  initial begin : run_entries
    wait (test_started);
    if (test_name == "entries") begin
      test_entries();
      test_finished = 1'b1;
    end
  end

  initial begin : run_entry_merges
    wait (test_started);
    if (test_name == "entry_merges") begin
      test_entry_merges();
      test_finished = 1'b1;
    end
  end

  initial begin : run_cfg_reset
    wait (test_started);
    if (test_name == "cfg_reset") begin
      test_cfg_reset();
      test_finished = 1'b1;
    end
  end

  initial begin : run_core_reset
    wait (test_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_finished = 1'b1;
    end
  end

  initial begin : run_prefetch
    wait (test_started);
    if (test_name == "prefetch") begin
      test_prefetch();
      test_finished = 1'b1;
    end
  end

  initial begin : run_invalidate
    wait (test_started);
    if (test_name == "invalidate") begin
      test_invalidate();
      test_finished = 1'b1;
    end
  end

  initial begin : run_random
    wait (test_started);
    if (test_name == "random") begin
      test_random();
      test_finished = 1'b1;
    end
  end

  initial begin : main
    init_state();
    read_options();
    if (!known_test(test_name)) begin
      fail($sformatf("testbench: unknown test %s", test_name));
      test_finished = 1'b1;
    end
    $display("test %s, seed %0d, core clock %0.3f ns, register clock %0.3f ns at %0.3f ns", test_name, seed,
             period_ns, cfg_period_ns, cfg_phase_ns);
    clocks_on = 1'b1;
    power_up();
    test_started = 1'b1;
    wait (test_finished);
    generators_off();
    prefetch_check = 1'b0;
    wait_quiet(20, 4000, "end of the run");
    invalidate_start();
    invalidate_wait("invalidate at the end of the run");
    finish_run();
  end

  task automatic finish_run();
    $display("%0d fetches taken, %0d answered, %0d discarded at resets, %0d launches, %0d L2 requests, %0d fills",
             transfers, responses, discards, launches, l2_requests, l2_fills);
    $display("FIGURE cycles %0d", cycle);
    if (fast_hits > 0) begin
      $display("%0d conflict-free hits, the slowest took %0d cycles", fast_hits, max_fast_latency);
      $display("FIGURE hit_latency_cycles %0d", max_fast_latency);
    end else if (test_name == "workload") begin
      fail("no conflict-free hit was answered");
    end
    if (errors > 0) begin
      $display("BENCH FAIL: %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

endmodule
