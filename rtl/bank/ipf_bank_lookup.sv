module ipf_bank_lookup
  import ipf_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // slot from the arbiter
  input  logic                               slot_valid,
  input  logic [1:0]                         slot_kind,
  input  logic [1:0]                         slot_port,
  input  logic [WAVE_BITS-1:0]               slot_wave,
  input  logic [BANK_LINE_BITS-1:0]          slot_line,

  // offers on the pins in the cycle of the grant
  input  logic [PORTS-1:0]                   replay_offer,
  input  logic [PORTS-1:0][WAVE_BITS-1:0]    replay_offer_wave,
  input  logic                               fill_offer,
  input  logic [2:0]                         fill_offer_slot,

  // entry being replayed, held through the request stage
  input  logic [BANK_LINE_BITS-1:0]          replay_line,
  input  logic [1:0]                         replay_way,
  input  logic [5:0]                         replay_entry,

  // staged fill named by fill_taken_slot
  input  logic [BANK_LINE_BITS-1:0]          fill_line,
  input  logic [1:0]                         fill_way,
  input  logic [5:0]                         fill_entry,

  // prefetch queue head
  input  logic                               prefetch_ready,
  input  logic [BANK_LINE_BITS-1:0]          prefetch_head,

  // operations taken, in the request stage
  output logic                               replay_taken,
  output logic [1:0]                         replay_taken_port,
  output logic [WAVE_BITS-1:0]               replay_taken_wave,
  output logic                               fill_taken,
  output logic [2:0]                         fill_taken_slot,
  output logic                               prefetch_taken,

  // tag walk
  input  logic                               walking,
  input  logic                               walk_write,
  input  logic [5:0]                         walk_set,

  // operation matched against the fill buffer at edge 4
  output logic                               match_valid,
  output logic [1:0]                         match_kind,
  output logic                               match_hit,
  output logic [BANK_LINE_BITS-1:0]          match_line,
  output logic [1:0]                         match_port,
  output logic [WAVES-1:0]                   match_wave_hot,
  output logic [5:0]                         match_entry,
  output logic [2:0]                         match_slot,
  output logic [2:0]                         match_lru,
  input  logic [LINE_BITS-1:0]               fill_write_data,

  // fill buffer outcome at edge 4
  input  logic                               outcome_retry,
  input  logic                               outcome_merge,
  input  logic                               outcome_prefetch_taken,
  input  logic                               outcome_freed,

  output logic                               busy,

  // response, edge 5
  output logic                               rsp_valid,
  output logic                               rsp_retry,
  output logic [1:0]                         rsp_port,
  output logic [WAVE_BITS-1:0]               rsp_wave,
  output logic [LINE_BITS-1:0]               rsp_line,
  output logic                               entry_freed,
  output logic                               event_hit,
  output logic                               event_miss,
  output logic                               event_merge,
  output logic                               event_prefetch_taken
);

  localparam logic [1:0] OP_PREFETCH = 2'd3;
  localparam int TAG_LOW = BANK_LINE_BITS - TAG_BITS;

  // input register, edge 1
  // the slot arrives late from the arbiter, so it is registered as it comes and decoded after edge 1
  logic                               request_slot;
  logic [1:0]                         request_kind;
  logic [1:0]                         request_port;
  logic [WAVE_BITS-1:0]               request_wave;
  logic [BANK_LINE_BITS-1:0]          request_line;
  logic                               request_prefetch;
  logic [PORTS-1:0]                   request_offer;
  logic [PORTS-1:0][WAVE_BITS-1:0]    request_offer_wave;
  logic                               request_fill_offer;
  logic [2:0]                         request_fill_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_slot <= 1'b0;
      request_prefetch <= 1'b0;
    end else begin
      request_slot <= slot_valid;
      request_prefetch <= ~slot_valid & prefetch_ready;
    end
  end

  always_ff @(posedge clk) begin
    request_kind <= slot_kind;
    request_port <= slot_port;
    request_wave <= slot_wave;
    request_line <= slot_line;
    request_offer <= replay_offer;
    request_offer_wave <= replay_offer_wave;
    request_fill_offer <= fill_offer;
    request_fill_slot <= fill_offer_slot;
  end

  // request decode
  logic                      demand_taken;
  logic                      op_valid;
  logic [1:0]                op_kind;
  logic [WAVE_BITS-1:0]      op_wave;
  logic [BANK_LINE_BITS-1:0] op_line;
  logic [1:0]                op_way;
  logic [5:0]                op_entry;

  assign demand_taken = request_slot & (request_kind == SLOT_DEMAND) & ~walking;
  assign replay_taken = request_slot & (request_kind == SLOT_REPLAY) & request_offer[request_port];
  assign fill_taken = request_slot & (request_kind == SLOT_FILL) & request_fill_offer;
  assign prefetch_taken = request_prefetch;
  assign replay_taken_port = request_port;
  assign replay_taken_wave = request_offer_wave[request_port];
  assign fill_taken_slot = request_fill_slot;

  assign op_valid = demand_taken | replay_taken | fill_taken | prefetch_taken;
  assign op_kind = request_prefetch ? OP_PREFETCH : request_kind;
  assign op_wave = (request_kind == SLOT_REPLAY) ? replay_taken_wave : request_wave;
  assign op_way = (request_kind == SLOT_REPLAY) ? replay_way : fill_way;
  assign op_entry = (request_kind == SLOT_REPLAY) ? replay_entry : fill_entry;

  always_comb begin
    unique case (op_kind)
      SLOT_DEMAND: op_line = request_line;
      SLOT_REPLAY: op_line = replay_line;
      SLOT_FILL:   op_line = fill_line;
      default:     op_line = prefetch_head;
    endcase
  end

  // tag sram access, edge 2
  // a fill writes its reserved way valid, and the walk writes all four ways invalid
  logic [5:0]                   tag_address;
  logic                         tag_enable;
  logic [27:0]                  tag_write_data;
  logic [WAYS-1:0][27:0]        tag_read;

  assign tag_address = walk_write ? walk_set : op_line[5:0];
  assign tag_enable = walk_write | (op_valid & (op_kind != SLOT_REPLAY));
  assign tag_write_data = walk_write ? 28'd0 : {1'b0, 1'b1, op_line[BANK_LINE_BITS-1:TAG_LOW]};

  for (genvar way = 0; way < WAYS; way++) begin : g_tag
    logic tag_write;

    assign tag_write = walk_write | (fill_taken & (op_way == way));

    ipf_sram_tag u_tag (
      .clk        (clk),
      .enable     (tag_enable),
      .write      (tag_write),
      .address    (tag_address),
      .write_data (tag_write_data),
      .read_data  (tag_read[way])
    );
  end

  logic                      tag_valid;
  logic [1:0]                tag_kind;
  logic [1:0]                tag_port;
  logic [WAVE_BITS-1:0]      tag_wave;
  logic [BANK_LINE_BITS-1:0] tag_line;
  logic [1:0]                tag_way;
  logic [5:0]                tag_entry;
  logic [2:0]                tag_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
    end else begin
      tag_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag_kind <= op_kind;
    tag_port <= request_port;
    tag_wave <= op_wave;
    tag_line <= op_line;
    tag_way <= op_way;
    tag_entry <= op_entry;
    tag_slot <= request_fill_slot;
  end

  // tag compare, edge 3
  logic [1:0]                match_way;
  logic [WAVE_BITS-1:0]      match_wave;

  logic [WAYS-1:0] way_hit;
  logic            lookup;
  logic [1:0]      hit_way;

  for (genvar way = 0; way < WAYS; way++) begin : g_compare
    assign way_hit[way] = tag_read[way][TAG_BITS] & (tag_read[way][TAG_BITS-1:0] == tag_line[BANK_LINE_BITS-1:TAG_LOW]);
  end

  assign lookup = (tag_kind == SLOT_DEMAND) | (tag_kind == OP_PREFETCH);
  assign hit_way = {way_hit[3] | way_hit[2], way_hit[3] | way_hit[1]};

  // pseudo-lru per set: root picks the half, low and high pick the way inside it
  // a bit at 1 points the victim at the upper half or the odd way
  logic [SETS-1:0] lru_root;
  logic [SETS-1:0] lru_low;
  logic [SETS-1:0] lru_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= tag_valid;
    end
  end

  always_ff @(posedge clk) begin
    match_kind <= tag_kind;
    match_hit <= lookup ? |way_hit : (tag_kind == SLOT_REPLAY);
    match_way <= lookup ? hit_way : tag_way;
    match_line <= tag_line;
    match_port <= tag_port;
    match_wave <= tag_wave;
    match_wave_hot <= WAVES'(1) << tag_wave;
    match_entry <= tag_entry;
    match_slot <= tag_slot;
    match_lru <= {lru_high[tag_line[5:0]], lru_low[tag_line[5:0]], lru_root[tag_line[5:0]]};
  end

  // data sram access, edge 4
  logic                    data_read;
  logic                    data_write;
  logic [7:0]              data_address;
  logic [3:0][127:0]       data_out;

  assign data_read = match_valid & match_hit & (match_kind != OP_PREFETCH);
  assign data_write = match_valid & (match_kind == SLOT_FILL);
  assign data_address = {match_line[5:0], match_way};

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_data
    ipf_sram_data u_data (
      .clk        (clk),
      .enable     (data_read | data_write),
      .write      (data_write),
      .address    (data_address),
      .write_data (fill_write_data[quarter*128 +: 128]),
      .read_data  (data_out[quarter])
    );
  end

  // lru touch on demand hits, replays and fill writes
  logic       lru_touch;
  logic [5:0] lru_set;

  assign lru_touch = match_valid & ((match_kind == SLOT_DEMAND) ? match_hit : (match_kind != OP_PREFETCH));
  assign lru_set = match_line[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lru_root <= '0;
      lru_low <= '0;
      lru_high <= '0;
    end else if (lru_touch) begin
      lru_root[lru_set] <= ~match_way[1];
      if (match_way[1]) begin
        lru_high[lru_set] <= ~match_way[0];
      end else begin
        lru_low[lru_set] <= ~match_way[0];
      end
    end
  end

  // read stage register
  logic                 read_valid;
  logic                 read_retry;
  logic                 read_data_valid;
  logic [1:0]           read_port;
  logic [WAVE_BITS-1:0] read_wave;
  logic                 read_freed;
  logic                 read_hit;
  logic                 read_miss;
  logic                 read_merge;
  logic                 read_prefetch_taken;
  logic                 match_demand;

  assign match_demand = match_valid & (match_kind == SLOT_DEMAND);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_retry <= 1'b0;
      read_data_valid <= 1'b0;
      read_freed <= 1'b0;
      read_hit <= 1'b0;
      read_miss <= 1'b0;
      read_merge <= 1'b0;
      read_prefetch_taken <= 1'b0;
    end else begin
      read_valid <= data_read | outcome_retry;
      read_retry <= outcome_retry;
      read_data_valid <= data_read;
      read_freed <= outcome_freed;
      read_hit <= match_demand & match_hit;
      read_miss <= match_demand & ~match_hit;
      read_merge <= outcome_merge;
      read_prefetch_taken <= outcome_prefetch_taken;
    end
  end

  always_ff @(posedge clk) begin
    read_port <= match_port;
    read_wave <= match_wave;
  end

  // output register, edge 5
  // every output register holds the complement, so that the inverted output of the scan flop drives
  // the pin without an inverter
  logic                 line_clk;
  logic [LINE_BITS-1:0] rsp_line_n;
  logic [1:0]           rsp_port_n;
  logic [WAVE_BITS-1:0] rsp_wave_n;
  logic                 rsp_valid_n;
  logic                 rsp_retry_n;
  logic                 entry_freed_n;
  logic                 event_hit_n;
  logic                 event_miss_n;
  logic                 event_merge_n;
  logic                 event_prefetch_taken_n;

  ipf_clock_gate u_line_gate (
    .clk       (clk),
    .enable    (read_data_valid),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk) begin
    rsp_line_n <= ~data_out;
  end

  always_ff @(posedge clk) begin
    rsp_port_n <= ~read_port;
    rsp_wave_n <= ~read_wave;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_n <= 1'b1;
      rsp_retry_n <= 1'b1;
      entry_freed_n <= 1'b1;
      event_hit_n <= 1'b1;
      event_miss_n <= 1'b1;
      event_merge_n <= 1'b1;
      event_prefetch_taken_n <= 1'b1;
    end else begin
      rsp_valid_n <= ~read_valid;
      rsp_retry_n <= ~read_retry;
      entry_freed_n <= ~read_freed;
      event_hit_n <= ~read_hit;
      event_miss_n <= ~read_miss;
      event_merge_n <= ~read_merge;
      event_prefetch_taken_n <= ~read_prefetch_taken;
    end
  end

  assign rsp_line = ~rsp_line_n;
  assign rsp_port = ~rsp_port_n;
  assign rsp_wave = ~rsp_wave_n;
  assign rsp_valid = ~rsp_valid_n;
  assign rsp_retry = ~rsp_retry_n;
  assign entry_freed = ~entry_freed_n;
  assign event_hit = ~event_hit_n;
  assign event_miss = ~event_miss_n;
  assign event_merge = ~event_merge_n;
  assign event_prefetch_taken = ~event_prefetch_taken_n;

  assign busy = request_slot | request_prefetch | tag_valid | match_valid;

  // checks
  // the checks wait until the reset has been sampled once, because a netlist
  // simulation starts every register, the reset register too, at random
  logic checks_armed = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      checks_armed <= 1'b1;

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(request_slot && request_kind == 2'd3))
        else $error("slot kind 3 is not defined");
      assert (!(request_slot && walking))
        else $error("slot granted while the tags are walked");
      assert (!(request_slot && request_kind == SLOT_REPLAY && !request_offer[request_port]))
        else $error("replay granted to a port without an offer");
      assert (!(request_slot && request_kind == SLOT_FILL && !request_fill_offer))
        else $error("fill write granted without an offer");
      assert (!(request_fill_offer && !fill_taken && $past(rst_n)))
        else $error("offered fill not granted in its cycle");
      assert (!(walk_write && op_valid))
        else $error("tag walk during a lookup");
      assert ($onehot0(way_hit) || !tag_valid || !lookup)
        else $error("line held in two ways");
    end
  end

endmodule
