module ipf_replay_scan
  import ipf_pkg::*;
#(
  parameter int ENTRIES = 64
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  // grant on the pins, and as registered in the request stage
  input  logic                                   slot_valid,
  input  logic [1:0]                             slot_kind,
  input  logic [1:0]                             slot_port,
  input  logic                                   replay_taken,
  input  logic [1:0]                             replay_taken_port,
  input  logic [WAVE_BITS-1:0]                   replay_taken_wave,

  // written entries with waiters
  input  logic [ENTRIES-1:0]                     replay_ready,
  output logic [ENTRIES-1:0]                     replay_start,
  input  logic [ENTRIES-1:0][WAVES-1:0]          waiters,
  input  logic [WAVES-1:0][1:0]                  wave_port,
  input  logic [ENTRIES-1:0][BANK_LINE_BITS-1:0] entry_line,
  input  logic [ENTRIES-1:0][1:0]                entry_way,

  // offers, on the pins and for the request stage
  output logic [PORTS-1:0]                       offer_replay,
  output logic [PORTS-1:0]                       offer_valid,
  output logic [PORTS-1:0][WAVE_BITS-1:0]        offer_wave,

  // entry being replayed
  output logic [BANK_LINE_BITS-1:0]              replay_line,
  output logic [1:0]                             replay_way,
  output logic [5:0]                             replay_entry,
  output logic                                   replay_free
);

  // waiters of the entry being replayed, by port
  // a granted replay is cleared one edge after its grant, from the request stage
  logic [PORTS-1:0][WAVES-1:0] remaining;
  logic [PORTS-1:0][WAVES-1:0] left;
  logic                        done;

  for (genvar port = 0; port < PORTS; port++) begin : g_left
    logic [WAVES-1:0] granted;

    assign granted = (replay_taken && replay_taken_port == 2'(port)) ? WAVES'(1) << replay_taken_wave : '0;
    assign left[port] = remaining[port] & ~granted;
  end

  // the entry is freed at the edge that clears its last waiter
  assign done = ~|left;
  assign replay_free = replay_taken & done;

  // next entry, chosen round-robin and loaded once the current one is done
  logic               next_valid;
  logic [ENTRIES-1:0] next_hot;
  logic               load;
  logic               choose;
  logic [ENTRIES-1:0] chosen_hot;
  logic               chosen_any;

  assign load = next_valid & done;
  assign choose = ~next_valid | load;
  assign replay_start = load ? next_hot : '0;

  ipf_round_robin #(.WIDTH(ENTRIES)) u_choose (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (replay_ready & ~(next_valid ? next_hot : '0)),
    .advance (choose),
    .grant   (chosen_hot),
    .any     (chosen_any)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (choose) begin
      next_valid <= chosen_any;
    end
  end

  always_ff @(posedge clk) begin
    if (choose) begin
      next_hot <= chosen_hot;
    end
  end

  // bitmap, line and way of the next entry
  logic [WAVES-1:0]          next_waiters;
  logic [BANK_LINE_BITS-1:0] next_line;
  logic [1:0]                next_way;
  logic [5:0]                next_entry;

  always_comb begin
    next_waiters = '0;
    next_line = '0;
    next_way = '0;
    next_entry = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (next_hot[entry]) begin
        next_waiters |= waiters[entry];
        next_line |= entry_line[entry];
        next_way |= entry_way[entry];
        next_entry |= 6'(entry);
      end
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_remaining
    logic [WAVES-1:0] on_port;

    for (genvar wave = 0; wave < WAVES; wave++) begin : g_wave
      assign on_port[wave] = (wave_port[wave] == 2'(port));
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        remaining[port] <= '0;
      end else if (load) begin
        remaining[port] <= next_waiters & on_port;
      end else begin
        remaining[port] <= left[port];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      replay_line <= next_line;
      replay_way <= next_way;
      replay_entry <= next_entry;
    end
  end

  // offers
  // the grant arrives late, so the next offer is ready for both outcomes and the grant only selects
  // both outcomes are kept as nets and the grant and its complement are built apart from the pins,
  // because synthesis would otherwise merge the offer's own state into the select behind the grant
  logic [PORTS-1:0] offer_pin_n;

  for (genvar port = 0; port < PORTS; port++) begin : g_offer
    logic [WAVES-1:0]     offered;
    logic [WAVES-1:0]     first_hot;
    logic                 first_any;
    logic [WAVE_BITS-1:0] first_wave;
    (* keep *) logic                 kept_valid;
    (* keep *) logic [WAVE_BITS-1:0] kept_wave;
    (* keep *) logic                 moved_valid;
    (* keep *) logic [WAVE_BITS-1:0] moved_wave;
    (* dont_touch *) logic           granted;
    (* dont_touch *) logic           passed;

    assign offered = offer_valid[port] ? WAVES'(1) << offer_wave[port] : '0;

    ipf_first_one #(.WIDTH(WAVES)) u_first (
      .request (left[port] & ~offered),
      .first   (first_hot),
      .any     (first_any)
    );

    always_comb begin
      first_wave = '0;
      for (int wave = 0; wave < WAVES; wave++) begin
        if (first_hot[wave]) begin
          first_wave |= WAVE_BITS'(wave);
        end
      end
    end

    assign kept_valid = rst_n & (offer_valid[port] | first_any);
    assign kept_wave = offer_valid[port] ? offer_wave[port] : first_wave;
    assign moved_valid = rst_n & first_any;
    assign moved_wave = first_wave;
    assign granted = slot_valid & (slot_kind == SLOT_REPLAY) & (slot_port == 2'(port));
    assign passed = ~slot_valid | (slot_kind != SLOT_REPLAY) | (slot_port != 2'(port));

    always_ff @(posedge clk) begin
      offer_valid[port] <= (granted & moved_valid) | (passed & kept_valid);
      offer_wave[port] <= ({WAVE_BITS{granted}} & moved_wave) | ({WAVE_BITS{passed}} & kept_wave);
      offer_pin_n[port] <= ~((granted & moved_valid) | (passed & kept_valid));
    end
  end

  // the pins have registers of their own, which hold the complement because the scan flop has only an
  // inverted output
  assign offer_replay = ~offer_pin_n;

  // checks
  // the checks wait until the reset has been sampled once, because a netlist
  // simulation starts every register, the reset register too, at random
  logic checks_armed = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      checks_armed <= 1'b1;

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      for (int port = 0; port < PORTS; port++) begin
        assert (!offer_valid[port] || left[port][offer_wave[port]])
          else $error("replay offered for a wave that no longer waits");
      end
      assert (!(replay_taken && !remaining[replay_taken_port][replay_taken_wave]))
        else $error("replay granted twice");
      assert (offer_replay == offer_valid)
        else $error("offer pin register out of step");
    end
  end

endmodule
