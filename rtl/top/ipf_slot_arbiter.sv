module ipf_slot_arbiter
  import ipf_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  hold_demands,

  // skid buffer heads
  input  logic [PORTS-1:0]                      head_valid,
  input  logic [PORTS-1:0][LINE_ADDR_BITS-1:0]  head_addr,
  input  logic [PORTS-1:0][BANKS-1:0]           head_bank,
  input  logic [PORTS-1:0][WAVE_BITS-1:0]       head_wave,
  output logic [PORTS-1:0]                      pop,

  // held demand ready to be issued again, from the far end of the strip
  input  logic                                  held_valid,
  input  logic [1:0]                            held_port,
  input  logic [BANKS-1:0]                      held_bank,
  input  logic [WAVE_BITS-1:0]                  held_wave,
  input  logic [BANK_LINE_BITS-1:0]             held_line,
  output logic                                  held_taken,

  // bank offers, from registers at the bank pins
  input  logic [BANKS-1:0]                      offer_fill,
  input  logic [BANKS-1:0][PORTS-1:0]           offer_replay,

  // bank slots
  output logic [BANKS-1:0]                      slot_valid,
  output logic [BANKS-1:0][1:0]                 slot_kind,
  output logic [BANKS-1:0][1:0]                 slot_port,
  output logic [BANKS-1:0][WAVE_BITS-1:0]       slot_wave,
  output logic [BANKS-1:0][BANK_LINE_BITS-1:0]  slot_line
);

  logic                                  copy_valid;
  logic [1:0]                            copy_port;
  logic [BANKS-1:0]                      copy_bank;
  logic [WAVE_BITS-1:0]                  copy_wave;
  logic [BANK_LINE_BITS-1:0]             copy_line;
  logic                                  taken_before;
  logic                                  held_granted;
  logic [PORTS-1:0]                      replay_offered;
  logic [PORTS-1:0]                      held_here;
  logic [PORTS-1:0]                      demand_valid;
  logic [PORTS-1:0][BANKS-1:0]           demand_bank;
  logic [PORTS-1:0][WAVE_BITS-1:0]       demand_wave;
  logic [PORTS-1:0][BANK_LINE_BITS-1:0]  demand_line;
  logic [BANKS-1:0][PORTS-1:0]           demand_request;
  logic [BANKS-1:0][PORTS-1:0]           demand_pick;
  logic [BANKS-1:0]                      demand_any;
  logic [BANKS-1:0]                      demand_granted;
  logic [PORTS-1:0][BANKS-1:0]           port_offers;
  logic [PORTS-1:0][BANKS-1:0]           token;
  logic [PORTS-1:0][BANKS-1:0]           token_pick;
  logic [PORTS-1:0]                      token_move;
  logic [BANKS-1:0][PORTS-1:0]           replay_request;
  logic [BANKS-1:0][PORTS-1:0]           replay_pick;
  logic [BANKS-1:0]                      replay_granted;
  logic [PORTS-1:0]                      replay_to_port;
  logic [PORTS-1:0]                      port_taken;
  logic [PORTS-1:0][BANKS-1:0]           port_use;

  function automatic logic [1:0] encode(input logic [PORTS-1:0] onehot);
    logic [1:0] index;
    index = '0;
    for (int port = 0; port < PORTS; port++) begin
      index = index | ({2{onehot[port]}} & 2'(port));
    end
    return index;
  endfunction

  // local copy of the held demand. once granted it sits out the two cycles
  // in which the stream file and this copy still show it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_valid <= 1'b0;
      held_taken <= 1'b0;
      taken_before <= 1'b0;
    end else begin
      copy_valid <= held_valid;
      held_taken <= held_granted;
      taken_before <= held_taken;
    end
  end

  always_ff @(posedge clk) begin
    copy_port <= held_port;
    copy_bank <= held_bank;
    copy_wave <= held_wave;
    copy_line <= held_line;
  end

  // a held demand also waits while its port had a replay offered in the last
  // cycle, so that replays, which free entries, go first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_offered <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        replay_offered[port] <= offer_replay[0][port] | offer_replay[1][port] | offer_replay[2][port] | offer_replay[3][port];
      end
    end
  end

  // demand of each port: its skid head, or the held demand on an empty port.
  // all of it comes from registers, so the request data is ready early
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      held_here[port] = copy_valid & ~held_taken & ~taken_before & (copy_port == 2'(port))
                      & ~head_valid[port] & ~replay_offered[port];
      demand_valid[port] = ~hold_demands & (head_valid[port] | held_here[port]);
      demand_bank[port] = head_valid[port] ? head_bank[port] : copy_bank;
      demand_wave[port] = head_valid[port] ? head_wave[port] : copy_wave;
      demand_line[port] = head_valid[port] ? head_addr[port][LINE_ADDR_BITS-1:2] : copy_line;
    end
  end

  // demand choice of each bank, round-robin over the ports
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_demand
    for (genvar port = 0; port < PORTS; port++) begin : g_port
      assign demand_request[bank][port] = demand_valid[port] & demand_bank[port][bank];
    end

    ipf_rotating_arbiter #(.WIDTH(PORTS)) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (demand_request[bank]),
      .advance (demand_granted[bank]),
      .grant   (demand_pick[bank])
    );

    assign demand_any[bank] = demand_request[bank] != '0;
  end

  // each port takes a replay only from the bank that holds its token, so no
  // two banks are granted one port and the bank side needs one stage only.
  // the token moves round-robin over the offering banks after a grant, or
  // when its bank does not offer; the first replay of a burst therefore waits
  // one cycle for the token
  for (genvar port = 0; port < PORTS; port++) begin : g_token
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      assign port_offers[port][bank] = offer_replay[bank][port];
    end

    assign token_move[port] = replay_to_port[port] | ((token[port] & port_offers[port]) == '0);

    ipf_rotating_arbiter #(.WIDTH(BANKS)) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (port_offers[port]),
      .advance (token_move[port]),
      .grant   (token_pick[port])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        token[port] <= '0;
      end else if (token_move[port]) begin
        token[port] <= token_pick[port];
      end
    end
  end

  // replays: each bank picks one port that holds its token and has no demand
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_replay
    always_comb begin
      for (int port = 0; port < PORTS; port++) begin
        replay_request[bank][port] = offer_replay[bank][port] & token[port][bank] & ~demand_valid[port] & ~offer_fill[bank];
      end
    end

    ipf_rotating_arbiter #(.WIDTH(PORTS)) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (replay_request[bank]),
      .advance (replay_granted[bank]),
      .grant   (replay_pick[bank])
    );

    assign replay_granted[bank] = replay_request[bank] != '0;
  end

  // slots: fill write, then a granted replay, then the bank's demand choice.
  // wave and line follow the demand choice even when the slot goes elsewhere,
  // since the bank reads them only for a demand
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      demand_granted[bank] = demand_any[bank] & ~offer_fill[bank] & ~replay_granted[bank];
      slot_valid[bank] = offer_fill[bank] | replay_granted[bank] | demand_any[bank];
      if (offer_fill[bank]) begin
        slot_kind[bank] = SLOT_FILL;
      end else if (replay_granted[bank]) begin
        slot_kind[bank] = SLOT_REPLAY;
      end else begin
        slot_kind[bank] = SLOT_DEMAND;
      end
      slot_port[bank] = replay_granted[bank] ? encode(replay_pick[bank]) : encode(demand_pick[bank]);
      slot_wave[bank] = '0;
      slot_line[bank] = '0;
      for (int port = 0; port < PORTS; port++) begin
        slot_wave[bank] = slot_wave[bank] | ({WAVE_BITS{demand_pick[bank][port]}} & demand_wave[port]);
        slot_line[bank] = slot_line[bank] | ({BANK_LINE_BITS{demand_pick[bank][port]}} & demand_line[port]);
      end
    end
  end

  // a port's demand goes when its bank granted it
  always_comb begin
    held_granted = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      port_taken[port] = 1'b0;
      replay_to_port[port] = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        port_taken[port] = port_taken[port] | (demand_granted[bank] & demand_pick[bank][port]);
        replay_to_port[port] = replay_to_port[port] | replay_pick[bank][port];
        port_use[port][bank] = (demand_granted[bank] & demand_pick[bank][port]) | replay_pick[bank][port];
      end
      pop[port] = port_taken[port] & head_valid[port];
      held_granted = held_granted | (port_taken[port] & held_here[port]);
    end
  end

  // checks
  // the checks wait until the reset has been sampled once, because a netlist
  // simulation starts every register, the reset register too, at random
  logic checks_armed = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      checks_armed <= 1'b1;

  for (genvar port = 0; port < PORTS; port++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) $onehot0(port_use[port]))
      else $error("two operations granted to one port");
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) $onehot0(token[port]))
      else $error("replay token is not one-hot");
  end

endmodule
