module basalt_ipf
  import ipf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      cfg_clk,
  input  logic                      cfg_rst_n,

  // fetch port 0
  output logic                      fetch0_rsp_valid,
  output logic [WAVE_BITS-1:0]      fetch0_rsp_wave,
  output logic [LINE_BITS-1:0]      fetch0_rsp_line,
  input  logic                      fetch0_req_valid,
  output logic                      fetch0_req_ready,
  input  logic [LINE_ADDR_BITS-1:0] fetch0_req_addr,
  input  logic [WAVE_BITS-1:0]      fetch0_req_wave,

  // fetch port 1
  output logic                      fetch1_rsp_valid,
  output logic [WAVE_BITS-1:0]      fetch1_rsp_wave,
  output logic [LINE_BITS-1:0]      fetch1_rsp_line,
  input  logic                      fetch1_req_valid,
  output logic                      fetch1_req_ready,
  input  logic [LINE_ADDR_BITS-1:0] fetch1_req_addr,
  input  logic [WAVE_BITS-1:0]      fetch1_req_wave,

  // fetch port 2
  output logic                      fetch2_rsp_valid,
  output logic [WAVE_BITS-1:0]      fetch2_rsp_wave,
  output logic [LINE_BITS-1:0]      fetch2_rsp_line,
  input  logic                      fetch2_req_valid,
  output logic                      fetch2_req_ready,
  input  logic [LINE_ADDR_BITS-1:0] fetch2_req_addr,
  input  logic [WAVE_BITS-1:0]      fetch2_req_wave,

  // fetch port 3
  output logic                      fetch3_rsp_valid,
  output logic [WAVE_BITS-1:0]      fetch3_rsp_wave,
  output logic [LINE_BITS-1:0]      fetch3_rsp_line,
  input  logic                      fetch3_req_valid,
  output logic                      fetch3_req_ready,
  input  logic [LINE_ADDR_BITS-1:0] fetch3_req_addr,
  input  logic [WAVE_BITS-1:0]      fetch3_req_wave,

  // l2 request
  output logic                      l2_req_valid,
  output logic [L2_REQ_BITS-1:0]    l2_req_data,
  input  logic                      l2_req_credit,

  // l2 fill
  input  logic                      l2_fill_valid,
  input  logic [FILL_ID_BITS-1:0]   l2_fill_id,
  input  logic                      l2_fill_beat,
  input  logic [BEAT_BITS-1:0]      l2_fill_data,

  // wave launch
  input  logic                      launch_valid,
  output logic                      launch_ready,
  input  logic [WAVE_BITS-1:0]      launch_wave,
  input  logic [HINT_INDEX_BITS-1:0] launch_hint,

  // register port, cfg_clk domain
  input  logic                      cfg_req,
  input  logic                      cfg_write,
  input  logic [11:0]               cfg_addr,
  input  logic [31:0]               cfg_wdata,
  output logic                      cfg_ack,
  output logic [31:0]               cfg_rdata,

  // scan: chains 0 to 3 core, 4 config, 5 + 4 * bank + chain for the banks
  input  logic                      scan_en,
  input  logic [20:0]               scan_in,
  output logic [20:0]               scan_out
);

  // resets, each registered once beside its pin
  logic rst_q;
  logic cfg_rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge cfg_clk) begin
    cfg_rst_q <= cfg_rst_n;
  end

  // bank signals
  logic [BANKS-1:0]                                slot_valid;
  logic [BANKS-1:0][1:0]                           slot_kind;
  logic [BANKS-1:0][1:0]                           slot_port;
  logic [BANKS-1:0][WAVE_BITS-1:0]                 slot_wave;
  logic [BANKS-1:0][BANK_LINE_BITS-1:0]            slot_line;
  logic [BANKS-1:0]                                offer_fill;
  logic [BANKS-1:0][PORTS-1:0]                     offer_replay;
  logic [BANKS-1:0]                                rsp_valid;
  logic [BANKS-1:0]                                rsp_retry;
  logic [BANKS-1:0][1:0]                           rsp_port;
  logic [BANKS-1:0][WAVE_BITS-1:0]                 rsp_wave;
  logic [BANKS-1:0][LINE_BITS-1:0]                 rsp_line;
  logic [BANKS-1:0]                                entry_freed;
  logic [BANKS-1:0]                                walking;
  logic [BANKS-1:0]                                prefetch_valid;
  logic [BANK_LINE_BITS-1:0]                       prefetch_line;
  logic                                            inval_req;
  logic [BANKS-1:0]                                inval_done;
  logic [BANKS-1:0]                                miss_valid;
  logic [BANKS-1:0][BANK_LINE_BITS-1:0]            miss_line;
  logic [BANKS-1:0][5:0]                           miss_entry;
  logic [BANKS-1:0]                                miss_prefetch;
  logic [BANKS-1:0]                                miss_credit;
  logic [BANKS-1:0]                                fill_valid;
  logic                                            fill_beat;
  logic [5:0]                                      fill_entry;
  logic [BEAT_BITS-1:0]                            fill_data;
  logic [BANKS-1:0][COUNTERS_PER_BANK-1:0]         events;

  // port signals
  logic [PORTS-1:0]                                req_valid;
  logic [PORTS-1:0]                                req_ready;
  logic [PORTS-1:0][LINE_ADDR_BITS-1:0]            req_addr;
  logic [PORTS-1:0][WAVE_BITS-1:0]                 req_wave;
  logic [PORTS-1:0]                                rsp_out_valid;
  logic [PORTS-1:0][WAVE_BITS-1:0]                 rsp_out_wave;
  logic [PORTS-1:0][LINE_BITS-1:0]                 rsp_out_line;
  logic [PORTS-1:0]                                port_hold;
  logic [PORTS-1:0]                                head_valid;
  logic [PORTS-1:0][LINE_ADDR_BITS-1:0]            head_addr;
  logic [PORTS-1:0][BANKS-1:0]                     head_bank;
  logic [PORTS-1:0][WAVE_BITS-1:0]                 head_wave;
  logic [PORTS-1:0]                                pop;
  logic [PORTS-1:0]                                snoop_valid;
  logic [PORTS-1:0][LINE_ADDR_BITS-1:0]            snoop_addr;
  logic [PORTS-1:0][WAVE_BITS-1:0]                 snoop_wave;

  // held demand
  logic                                            held_valid;
  logic [1:0]                                      held_port;
  logic [BANKS-1:0]                                held_bank;
  logic [WAVE_BITS-1:0]                            held_wave;
  logic [BANK_LINE_BITS-1:0]                       held_line;
  logic                                            held_taken;

  // core control
  logic                                            walk_seen;
  logic                                            open;
  logic                                            inval_active;
  logic                                            inval_start;
  logic                                            take;
  logic                                            prefetch_enable;
  logic [2:0]                                      prefetch_depth;
  logic [3:0]                                      credits;

  // launch and hints
  logic                                            launch_taken;
  logic [WAVE_BITS-1:0]                            launch_taken_wave;
  logic [HINT_INDEX_BITS-1:0]                      launch_taken_hint;
  logic                                            read_valid;
  logic [HINT_INDEX_BITS-1:0]                      read_index;
  logic                                            read_taken;
  logic [49:0]                                     hint_data;
  logic                                            hint_valid;
  logic                                            hint_write;
  logic [HINT_INDEX_BITS-1:0]                      hint_index;
  logic [63:0]                                     hint_wdata;
  logic [63:0]                                     hint_rdata;

  // register port
  logic                                            cfg_request;
  logic                                            cfg_request_write;
  logic [11:0]                                     cfg_request_addr;
  logic [31:0]                                     cfg_request_wdata;
  logic                                            core_ack;
  logic [31:0]                                     core_rdata;
  logic [1:0]                                      counter_bank;
  logic [2:0]                                      counter_index;
  logic [31:0]                                     counter_rdata;

  // fetch port pins
  assign req_valid = {fetch3_req_valid, fetch2_req_valid, fetch1_req_valid, fetch0_req_valid};
  assign req_addr = {fetch3_req_addr, fetch2_req_addr, fetch1_req_addr, fetch0_req_addr};
  assign req_wave = {fetch3_req_wave, fetch2_req_wave, fetch1_req_wave, fetch0_req_wave};
  assign fetch0_req_ready = req_ready[0];
  assign fetch1_req_ready = req_ready[1];
  assign fetch2_req_ready = req_ready[2];
  assign fetch3_req_ready = req_ready[3];
  assign fetch0_rsp_valid = rsp_out_valid[0];
  assign fetch1_rsp_valid = rsp_out_valid[1];
  assign fetch2_rsp_valid = rsp_out_valid[2];
  assign fetch3_rsp_valid = rsp_out_valid[3];
  assign fetch0_rsp_wave = rsp_out_wave[0];
  assign fetch1_rsp_wave = rsp_out_wave[1];
  assign fetch2_rsp_wave = rsp_out_wave[2];
  assign fetch3_rsp_wave = rsp_out_wave[3];
  assign fetch0_rsp_line = rsp_out_line[0];
  assign fetch1_rsp_line = rsp_out_line[1];
  assign fetch2_rsp_line = rsp_out_line[2];
  assign fetch3_rsp_line = rsp_out_line[3];

  // the top's own chains are stitched after synthesis
  assign scan_out[4:0] = '0;

  // nothing is taken until the tag walk after a reset has been seen to end
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      walk_seen <= 1'b0;
      open <= 1'b0;
    end else begin
      walk_seen <= walk_seen | (walking != '0);
      open <= open | (walk_seen & (walking == '0));
    end
  end

  // readies fall at the edge at which an invalidate starts
  assign take = open & ~inval_active & ~inval_start;

  // port input stages
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    assign port_hold[port] = offer_replay[0][port] | offer_replay[1][port] | offer_replay[2][port] | offer_replay[3][port]
                           | (held_valid & (held_port == 2'(port)));

    ipf_port_input u_input (
      .clk         (clk),
      .rst_n       (rst_q),
      .rst_pin_n   (rst_n),
      .scan_en     (scan_en),
      .open        (take),
      .hold        (port_hold[port]),
      .req_valid   (req_valid[port]),
      .req_ready   (req_ready[port]),
      .req_addr    (req_addr[port]),
      .req_wave    (req_wave[port]),
      .head_valid  (head_valid[port]),
      .head_addr   (head_addr[port]),
      .head_bank   (head_bank[port]),
      .head_wave   (head_wave[port]),
      .pop         (pop[port]),
      .snoop_valid (snoop_valid[port]),
      .snoop_addr  (snoop_addr[port]),
      .snoop_wave  (snoop_wave[port])
    );
  end

  ipf_slot_arbiter u_slot_arbiter (
    .clk          (clk),
    .rst_n        (rst_q),
    .hold_demands (inval_active),
    .head_valid   (head_valid),
    .head_addr    (head_addr),
    .head_bank    (head_bank),
    .head_wave    (head_wave),
    .pop          (pop),
    .held_valid   (held_valid),
    .held_port    (held_port),
    .held_bank    (held_bank),
    .held_wave    (held_wave),
    .held_line    (held_line),
    .held_taken   (held_taken),
    .offer_fill   (offer_fill),
    .offer_replay (offer_replay),
    .slot_valid   (slot_valid),
    .slot_kind    (slot_kind),
    .slot_port    (slot_port),
    .slot_wave    (slot_wave),
    .slot_line    (slot_line)
  );

  ipf_return_path u_return_path (
    .clk        (clk),
    .rst_n      (rst_q),
    .scan_en    (scan_en),
    .slot_valid (slot_valid),
    .slot_kind  (slot_kind),
    .slot_port  (slot_port),
    .rsp_valid  (rsp_valid),
    .rsp_retry  (rsp_retry),
    .rsp_port   (rsp_port),
    .rsp_wave   (rsp_wave),
    .rsp_line   (rsp_line),
    .out_valid  (rsp_out_valid),
    .out_wave   (rsp_out_wave),
    .out_line   (rsp_out_line)
  );

  ipf_stream_file u_stream_file (
    .clk             (clk),
    .rst_n           (rst_q),
    .scan_en         (scan_en),
    .hold            (~take),
    .prefetch_enable (prefetch_enable),
    .prefetch_depth  (prefetch_depth),
    .snoop_valid     (snoop_valid),
    .snoop_addr      (snoop_addr),
    .snoop_wave      (snoop_wave),
    .launch_valid    (launch_taken),
    .launch_wave     (launch_taken_wave),
    .launch_hint     (launch_taken_hint),
    .read_valid      (read_valid),
    .read_index      (read_index),
    .read_taken      (read_taken),
    .hint_data       (hint_data),
    .prefetch_valid  (prefetch_valid),
    .prefetch_line   (prefetch_line),
    .rsp_valid       (rsp_valid),
    .rsp_retry       (rsp_retry),
    .rsp_wave        (rsp_wave),
    .entry_freed     (entry_freed),
    .held_valid      (held_valid),
    .held_port       (held_port),
    .held_bank       (held_bank),
    .held_wave       (held_wave),
    .held_line       (held_line),
    .held_taken      (held_taken)
  );

  ipf_hint_walker u_hint_walker (
    .clk               (clk),
    .rst_n             (rst_q),
    .rst_pin_n         (rst_n),
    .open              (take),
    .launch_valid      (launch_valid),
    .launch_ready      (launch_ready),
    .launch_wave       (launch_wave),
    .launch_hint       (launch_hint),
    .launch_taken      (launch_taken),
    .launch_taken_wave (launch_taken_wave),
    .launch_taken_hint (launch_taken_hint),
    .read_valid        (read_valid),
    .read_index        (read_index),
    .read_taken        (read_taken),
    .hint_data         (hint_data),
    .access_valid      (hint_valid),
    .access_write      (hint_write),
    .access_index      (hint_index),
    .access_wdata      (hint_wdata),
    .access_rdata      (hint_rdata)
  );

  ipf_l2_interface u_l2_interface (
    .clk           (clk),
    .rst_n         (rst_q),
    .open          (open),
    .miss_valid    (miss_valid),
    .miss_line     (miss_line),
    .miss_entry    (miss_entry),
    .miss_prefetch (miss_prefetch),
    .miss_credit   (miss_credit),
    .l2_req_valid  (l2_req_valid),
    .l2_req_data   (l2_req_data),
    .l2_req_credit (l2_req_credit),
    .credits       (credits),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_id    (l2_fill_id),
    .l2_fill_beat  (l2_fill_beat),
    .l2_fill_data  (l2_fill_data),
    .fill_valid    (fill_valid),
    .fill_beat     (fill_beat),
    .fill_entry    (fill_entry),
    .fill_data     (fill_data)
  );

  ipf_invalidate u_invalidate (
    .clk        (clk),
    .rst_n      (rst_q),
    .start      (inval_start),
    .inval_done (inval_done),
    .walking    (walking),
    .active     (inval_active),
    .inval_req  (inval_req)
  );

  ipf_counters u_counters (
    .clk          (clk),
    .rst_n        (rst_q),
    .scan_en      (scan_en),
    .events       (events),
    .read_bank    (counter_bank),
    .read_counter (counter_index),
    .read_data    (counter_rdata)
  );

  ipf_register_core u_register_core (
    .clk             (clk),
    .rst_n           (rst_q),
    .open            (open),
    .request         (cfg_request),
    .request_write   (cfg_request_write),
    .request_addr    (cfg_request_addr),
    .request_wdata   (cfg_request_wdata),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata),
    .prefetch_enable (prefetch_enable),
    .prefetch_depth  (prefetch_depth),
    .inval_start     (inval_start),
    .inval_active    (inval_active),
    .credits         (credits),
    .hint_valid      (hint_valid),
    .hint_write      (hint_write),
    .hint_index      (hint_index),
    .hint_wdata      (hint_wdata),
    .hint_rdata      (hint_rdata),
    .counter_bank    (counter_bank),
    .counter_index   (counter_index),
    .counter_rdata   (counter_rdata)
  );

  ipf_register_cfg u_register_cfg (
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_q),
    .cfg_rst_pin_n (cfg_rst_n),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .request       (cfg_request),
    .request_write (cfg_request_write),
    .request_addr  (cfg_request_addr),
    .request_wdata (cfg_request_wdata),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata)
  );

  // banks

  ipf_bank u_bank0 (
    .clk                    (clk),
    .rst_n                  (rst_q),
    .slot_valid             (slot_valid[0]),
    .slot_kind              (slot_kind[0]),
    .slot_port              (slot_port[0]),
    .slot_wave              (slot_wave[0]),
    .slot_line              (slot_line[0]),
    .offer_fill             (offer_fill[0]),
    .offer_replay           (offer_replay[0]),
    .rsp_valid              (rsp_valid[0]),
    .rsp_retry              (rsp_retry[0]),
    .rsp_port               (rsp_port[0]),
    .rsp_wave               (rsp_wave[0]),
    .rsp_line               (rsp_line[0]),
    .entry_freed            (entry_freed[0]),
    .walking                (walking[0]),
    .prefetch_valid         (prefetch_valid[0]),
    .prefetch_line          (prefetch_line),
    .inval_req              (inval_req),
    .inval_done             (inval_done[0]),
    .miss_valid             (miss_valid[0]),
    .miss_line              (miss_line[0]),
    .miss_entry             (miss_entry[0]),
    .miss_prefetch          (miss_prefetch[0]),
    .miss_credit            (miss_credit[0]),
    .fill_valid             (fill_valid[0]),
    .fill_beat              (fill_beat),
    .fill_entry             (fill_entry),
    .fill_data              (fill_data),
    .event_hit              (events[0][COUNT_HIT]),
    .event_miss             (events[0][COUNT_MISS]),
    .event_merge            (events[0][COUNT_MERGE]),
    .event_prefetch_taken   (events[0][COUNT_PREFETCH_TAKEN]),
    .event_prefetch_dropped (events[0][COUNT_PREFETCH_DROPPED]),
    .event_fill_dropped     (events[0][COUNT_FILL_DROPPED]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[8:5]),
    .scan_out               (scan_out[8:5])
  );

  ipf_bank u_bank1 (
    .clk                    (clk),
    .rst_n                  (rst_q),
    .slot_valid             (slot_valid[1]),
    .slot_kind              (slot_kind[1]),
    .slot_port              (slot_port[1]),
    .slot_wave              (slot_wave[1]),
    .slot_line              (slot_line[1]),
    .offer_fill             (offer_fill[1]),
    .offer_replay           (offer_replay[1]),
    .rsp_valid              (rsp_valid[1]),
    .rsp_retry              (rsp_retry[1]),
    .rsp_port               (rsp_port[1]),
    .rsp_wave               (rsp_wave[1]),
    .rsp_line               (rsp_line[1]),
    .entry_freed            (entry_freed[1]),
    .walking                (walking[1]),
    .prefetch_valid         (prefetch_valid[1]),
    .prefetch_line          (prefetch_line),
    .inval_req              (inval_req),
    .inval_done             (inval_done[1]),
    .miss_valid             (miss_valid[1]),
    .miss_line              (miss_line[1]),
    .miss_entry             (miss_entry[1]),
    .miss_prefetch          (miss_prefetch[1]),
    .miss_credit            (miss_credit[1]),
    .fill_valid             (fill_valid[1]),
    .fill_beat              (fill_beat),
    .fill_entry             (fill_entry),
    .fill_data              (fill_data),
    .event_hit              (events[1][COUNT_HIT]),
    .event_miss             (events[1][COUNT_MISS]),
    .event_merge            (events[1][COUNT_MERGE]),
    .event_prefetch_taken   (events[1][COUNT_PREFETCH_TAKEN]),
    .event_prefetch_dropped (events[1][COUNT_PREFETCH_DROPPED]),
    .event_fill_dropped     (events[1][COUNT_FILL_DROPPED]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[12:9]),
    .scan_out               (scan_out[12:9])
  );

  ipf_bank u_bank2 (
    .clk                    (clk),
    .rst_n                  (rst_q),
    .slot_valid             (slot_valid[2]),
    .slot_kind              (slot_kind[2]),
    .slot_port              (slot_port[2]),
    .slot_wave              (slot_wave[2]),
    .slot_line              (slot_line[2]),
    .offer_fill             (offer_fill[2]),
    .offer_replay           (offer_replay[2]),
    .rsp_valid              (rsp_valid[2]),
    .rsp_retry              (rsp_retry[2]),
    .rsp_port               (rsp_port[2]),
    .rsp_wave               (rsp_wave[2]),
    .rsp_line               (rsp_line[2]),
    .entry_freed            (entry_freed[2]),
    .walking                (walking[2]),
    .prefetch_valid         (prefetch_valid[2]),
    .prefetch_line          (prefetch_line),
    .inval_req              (inval_req),
    .inval_done             (inval_done[2]),
    .miss_valid             (miss_valid[2]),
    .miss_line              (miss_line[2]),
    .miss_entry             (miss_entry[2]),
    .miss_prefetch          (miss_prefetch[2]),
    .miss_credit            (miss_credit[2]),
    .fill_valid             (fill_valid[2]),
    .fill_beat              (fill_beat),
    .fill_entry             (fill_entry),
    .fill_data              (fill_data),
    .event_hit              (events[2][COUNT_HIT]),
    .event_miss             (events[2][COUNT_MISS]),
    .event_merge            (events[2][COUNT_MERGE]),
    .event_prefetch_taken   (events[2][COUNT_PREFETCH_TAKEN]),
    .event_prefetch_dropped (events[2][COUNT_PREFETCH_DROPPED]),
    .event_fill_dropped     (events[2][COUNT_FILL_DROPPED]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[16:13]),
    .scan_out               (scan_out[16:13])
  );

  ipf_bank u_bank3 (
    .clk                    (clk),
    .rst_n                  (rst_q),
    .slot_valid             (slot_valid[3]),
    .slot_kind              (slot_kind[3]),
    .slot_port              (slot_port[3]),
    .slot_wave              (slot_wave[3]),
    .slot_line              (slot_line[3]),
    .offer_fill             (offer_fill[3]),
    .offer_replay           (offer_replay[3]),
    .rsp_valid              (rsp_valid[3]),
    .rsp_retry              (rsp_retry[3]),
    .rsp_port               (rsp_port[3]),
    .rsp_wave               (rsp_wave[3]),
    .rsp_line               (rsp_line[3]),
    .entry_freed            (entry_freed[3]),
    .walking                (walking[3]),
    .prefetch_valid         (prefetch_valid[3]),
    .prefetch_line          (prefetch_line),
    .inval_req              (inval_req),
    .inval_done             (inval_done[3]),
    .miss_valid             (miss_valid[3]),
    .miss_line              (miss_line[3]),
    .miss_entry             (miss_entry[3]),
    .miss_prefetch          (miss_prefetch[3]),
    .miss_credit            (miss_credit[3]),
    .fill_valid             (fill_valid[3]),
    .fill_beat              (fill_beat),
    .fill_entry             (fill_entry),
    .fill_data              (fill_data),
    .event_hit              (events[3][COUNT_HIT]),
    .event_miss             (events[3][COUNT_MISS]),
    .event_merge            (events[3][COUNT_MERGE]),
    .event_prefetch_taken   (events[3][COUNT_PREFETCH_TAKEN]),
    .event_prefetch_dropped (events[3][COUNT_PREFETCH_DROPPED]),
    .event_fill_dropped     (events[3][COUNT_FILL_DROPPED]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[20:17]),
    .scan_out               (scan_out[20:17])
  );

endmodule
