module ipf_fill_staging
  import ipf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // fill beats from the top
  input  logic                      fill_valid,
  input  logic                      fill_beat,
  input  logic [5:0]                fill_entry,
  input  logic [BEAT_BITS-1:0]      fill_data,
  input  logic                      walking,

  // entry check against the fill buffer, from the registered fill_entry
  output logic [5:0]                check_entry,
  input  logic                      check_waiting,
  input  logic [BANK_LINE_BITS-1:0] check_line,
  input  logic [1:0]                check_way,
  output logic                      accept,

  // write offer and grant
  input  logic                      slot_valid,
  input  logic [1:0]                slot_kind,
  output logic                      offer_fill,
  output logic                      offer_valid,
  output logic [2:0]                offer_slot,
  input  logic                      fill_taken,
  input  logic [2:0]                fill_taken_slot,
  output logic [BANK_LINE_BITS-1:0] fill_line,
  output logic [1:0]                fill_way,
  output logic [5:0]                fill_entry_taken,

  // data write at edge 4
  input  logic                      release_valid,
  input  logic [2:0]                release_slot,
  output logic [LINE_BITS-1:0]      write_data,

  output logic                      empty,
  output logic                      event_fill_dropped
);

  localparam int SLOTS = 3;

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] READY = 2'd1;
  localparam logic [1:0] TAKEN = 2'd2;

  logic [1:0]                      state [SLOTS];
  logic [BANK_LINE_BITS-1:0]       line [SLOTS];
  logic [1:0]                      way [SLOTS];
  logic [5:0]                      entry [SLOTS];
  logic [BEAT_BITS-1:0]            data_low [SLOTS];
  logic [BEAT_BITS-1:0]            data_high [SLOTS];
  // slots are named one-hot and used in turn
  logic [2:0]                      write_slot;
  logic [2:0]                      write_next;
  logic [2:0]                      offer_next;

  assign write_next = {write_slot[1:0], write_slot[2]};
  assign offer_next = {offer_slot[1:0], offer_slot[2]};

  // beat 0 is checked in the cycle of beat 1, from its registered entry
  logic beat0_seen;
  logic beat0_stored;
  logic beat0_now;
  logic beat1_now;
  logic write_free;

  assign beat0_now = fill_valid & ~fill_beat & ~walking;
  assign beat1_now = fill_valid & fill_beat & ~walking;
  assign write_free = |(write_slot & {state[2] == EMPTY, state[1] == EMPTY, state[0] == EMPTY});
  assign accept = beat0_stored & beat1_now & check_waiting;

  // the event register holds the complement, so that the inverted output of the scan flop drives the pin
  logic fill_dropped_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat0_seen <= 1'b0;
      beat0_stored <= 1'b0;
      fill_dropped_n <= 1'b1;
    end else begin
      beat0_seen <= beat0_now;
      beat0_stored <= beat0_now & write_free;
      fill_dropped_n <= ~((beat0_seen & ~accept) | (beat1_now & ~beat0_seen));
    end
  end

  assign event_fill_dropped = ~fill_dropped_n;

  always_ff @(posedge clk) begin
    check_entry <= fill_entry;
  end

  // beat data, straight from the pins into the slot being written
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic low_clk;
    logic high_clk;

    ipf_clock_gate u_low_gate (
      .clk       (clk),
      .enable    (beat0_now & write_free & write_slot[slot]),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (low_clk)
    );

    ipf_clock_gate u_high_gate (
      .clk       (clk),
      .enable    (beat1_now & beat0_stored & write_slot[slot]),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (high_clk)
    );

    logic [BEAT_BITS-1:0] low;
    logic [BEAT_BITS-1:0] high;

    always_ff @(posedge low_clk) begin
      low <= fill_data;
    end

    always_ff @(posedge high_clk) begin
      high <= fill_data;
    end

    assign data_low[slot] = low;
    assign data_high[slot] = high;

    always_ff @(posedge clk) begin
      if (accept && write_slot[slot]) begin
        line[slot] <= check_line;
        way[slot] <= check_way;
        entry[slot] <= check_entry;
      end
    end
  end

  // slot states: a fill is ready once both beats are in, taken when granted,
  // and empty again after its data write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        state[slot] <= EMPTY;
      end
      write_slot <= 3'b001;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (accept && write_slot[slot]) begin
          state[slot] <= READY;
        end else if (fill_taken && fill_taken_slot[slot]) begin
          state[slot] <= TAKEN;
        end else if (release_valid && release_slot[slot]) begin
          state[slot] <= EMPTY;
        end
      end
      if (accept) begin
        write_slot <= write_next;
      end
    end
  end

  // write offer
  // the grant arrives late, so the next offer is ready for both outcomes and the grant only selects
  // both outcomes are kept as nets and the grant and its complement are built apart from the pins,
  // because synthesis would otherwise merge the offer's own state into the select behind the grant
  logic [SLOTS-1:0]      available;
  logic                  offer_pin_n;
  (* keep *) logic       kept_fill;
  (* keep *) logic       moved_fill;
  (* keep *) logic [2:0] kept_slot;
  (* keep *) logic [2:0] moved_slot;
  (* dont_touch *) logic granted;
  (* dont_touch *) logic passed;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_available
    assign available[slot] = ((state[slot] == READY) & ~(fill_taken & fill_taken_slot[slot]))
                           | (accept & write_slot[slot]);
  end

  assign kept_fill = rst_n & |(available & offer_slot);
  assign moved_fill = rst_n & |(available & (offer_valid ? offer_next : offer_slot));
  assign kept_slot = rst_n ? offer_slot : 3'b001;
  assign moved_slot = rst_n ? (offer_valid ? offer_next : offer_slot) : 3'b001;
  assign granted = slot_valid & (slot_kind == SLOT_FILL);
  assign passed = ~slot_valid | (slot_kind != SLOT_FILL);

  always_ff @(posedge clk) begin
    offer_valid <= (granted & moved_fill) | (passed & kept_fill);
    offer_slot <= ({3{granted}} & moved_slot) | ({3{passed}} & kept_slot);
    offer_pin_n <= ~((granted & moved_fill) | (passed & kept_fill));
  end

  // the pin has a register of its own, which holds the complement because the scan flop has only an
  // inverted output
  assign offer_fill = ~offer_pin_n;

  always_comb begin
    fill_line = '0;
    fill_way = '0;
    fill_entry_taken = '0;
    write_data = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (fill_taken_slot[slot]) begin
        fill_line |= line[slot];
        fill_way |= way[slot];
        fill_entry_taken |= entry[slot];
      end
      if (release_slot[slot]) begin
        write_data |= {data_high[slot], data_low[slot]};
      end
    end
  end

  assign empty = (state[0] == EMPTY) & (state[1] == EMPTY) & (state[2] == EMPTY) & ~beat0_stored;

  // checks
  // the checks wait until the reset has been sampled once, because a netlist
  // simulation starts every register, the reset register too, at random
  logic checks_armed = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      checks_armed <= 1'b1;

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(beat0_now && !write_free))
        else $error("fill beat with every staging slot in use");
      assert (!(beat0_stored && beat1_now && fill_entry != check_entry))
        else $error("fill beats of one line name two entries");
      assert (!(fill_taken && !$onehot(fill_taken_slot)) && !(release_valid && !$onehot(release_slot)))
        else $error("staging slot not one-hot");
      assert (offer_fill == offer_valid)
        else $error("offer pin register out of step");
    end
  end

endmodule
