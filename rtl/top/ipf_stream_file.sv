module ipf_stream_file
  import ipf_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  hold,

  // control register
  input  logic                                  prefetch_enable,
  input  logic [2:0]                            prefetch_depth,

  // requests taken at the port input registers, lane P from port P
  input  logic [PORTS-1:0]                      snoop_valid,
  input  logic [PORTS-1:0][LINE_ADDR_BITS-1:0]  snoop_addr,
  input  logic [PORTS-1:0][WAVE_BITS-1:0]       snoop_wave,

  // launches, from the launch register
  input  logic                                  launch_valid,
  input  logic [WAVE_BITS-1:0]                  launch_wave,
  input  logic [HINT_INDEX_BITS-1:0]            launch_hint,

  // hint reads; the hint arrives in the cycle after the read is taken
  output logic                                  read_valid,
  output logic [HINT_INDEX_BITS-1:0]            read_index,
  input  logic                                  read_taken,
  input  logic [49:0]                           hint_data,

  // prefetches to the banks
  output logic [BANKS-1:0]                      prefetch_valid,
  output logic [BANK_LINE_BITS-1:0]             prefetch_line,

  // bank results
  input  logic [BANKS-1:0]                      rsp_valid,
  input  logic [BANKS-1:0]                      rsp_retry,
  input  logic [BANKS-1:0][WAVE_BITS-1:0]       rsp_wave,
  input  logic [BANKS-1:0]                      entry_freed,

  // held demand ready to be issued again; taken comes from a register of the arbiter
  output logic                                  held_valid,
  output logic [1:0]                            held_port,
  output logic [BANKS-1:0]                      held_bank,
  output logic [WAVE_BITS-1:0]                  held_wave,
  output logic [BANK_LINE_BITS-1:0]             held_line,
  input  logic                                  held_taken
);

  localparam int COUNT_BITS = 3;
  localparam int RUN_BITS = 6;

  // the checks wait until the reset has been sampled once, because a netlist
  // simulation starts every register, the reset register too, at random
  logic checks_armed = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      checks_armed <= 1'b1;

  // a stream is the sequence of lines that its wave is expected to fetch.
  // line k of it is last + 1 + k up to the first taken target, and
  // target + (k - place) from each target on. up to four targets wait in a
  // circular queue, oldest at head. the window is lines 0 to count - 1, and
  // line count is the next to prefetch
  logic [WAVES-1:0][LINE_ADDR_BITS-1:0]  last;
  logic [WAVES-1:0][1:0]                 last_port;
  logic [WAVES-1:0]                      compare_jump;
  logic [WAVES-1:0][LINE_ADDR_BITS-1:0]  issue_from;
  logic [WAVES-1:0][COUNT_BITS-1:0]      issue_step;
  logic [WAVES-1:0][2:0]                 targets;
  logic [WAVES-1:0][1:0]                 target_head;
  logic [WAVES-1:0][COUNT_BITS-1:0]      count;
  logic [WAVES-1:0]                      next_valid;
  logic [WAVES-1:0]                      endless;
  logic [WAVES-1:0][RUN_BITS-1:0]        remaining;
  logic [WAVES-1:0]                      chain_valid;
  logic [WAVES-1:0][HINT_INDEX_BITS-1:0] chain_index;
  logic [WAVES-1:0]                      read_pending;
  logic [WAVES-1:0]                      hint_wait;
  logic [WAVES-1:0]                      held;
  logic [WAVES-1:0]                      woken;

  logic [PORTS-1:0]                      arrival_valid;
  logic [PORTS-1:0][LINE_ADDR_BITS-1:0]  arrival_addr;
  logic [PORTS-1:0][WAVE_BITS-1:0]       arrival_wave;
  logic [PORTS-1:0][WAVES-1:0]           arrival_hit;
  logic [PORTS-1:0][WAVES-1:0]           arrival_lower;
  logic [PORTS-1:0][WAVES-1:0]           lane_hit;
  logic [PORTS-1:0][LINE_ADDR_BITS-1:0]  lane_addr;
  logic [PORTS-1:0][LINE_ADDR_BITS-1:0]  lane_before;

  logic [BANKS-1:0]                      retry;
  logic [BANKS-1:0][WAVE_BITS-1:0]       retry_wave;
  logic [BANKS-1:0]                      freed;

  logic [COUNT_BITS-1:0]                 depth_limit;
  logic                                  prefetch_on;
  logic                                  issue_allowed;
  logic [WAVES-1:0]                      can_issue;
  logic [WAVES-1:0]                      issue_request;
  logic [WAVES-1:0]                      issue_pick;
  logic                                  issue_valid;
  logic [WAVES-1:0]                      issue_onehot;
  logic [WAVE_BITS-1:0]                  issue_wave;
  logic                                  issue_fire;
  logic [WAVES-1:0]                      fire_wave;
  logic [LINE_ADDR_BITS-1:0]             issue_base;
  logic [COUNT_BITS-1:0]                 issue_offset;
  logic                                  send_valid;
  logic [LINE_ADDR_BITS-1:0]             send_base;
  logic [COUNT_BITS-1:0]                 send_offset;
  logic [LINE_ADDR_BITS-1:0]             issue_line;

  logic [WAVES-1:0]                      read_request;
  logic [WAVES-1:0]                      read_pick;
  logic                                  read_selected;
  logic [WAVES-1:0]                      read_onehot;
  logic [WAVE_BITS-1:0]                  read_wave;
  logic                                  hint_valid;
  logic [WAVE_BITS-1:0]                  hint_wave;
  logic [LINE_ADDR_BITS-1:0]             hint_line;
  logic [RUN_BITS-1:0]                   hint_run;
  logic [HINT_INDEX_BITS-1:0]            hint_chain_index;
  logic                                  hint_chain_valid;

  logic [WAVES-1:0]                      held_request;
  logic [WAVES-1:0]                      held_pick;
  logic                                  held_load;
  logic [WAVES-1:0]                      held_onehot;
  logic [LINE_ADDR_BITS-1:0]             held_addr;
  logic [LINE_ADDR_BITS-1:0]             pick_addr;
  logic [1:0]                            pick_port;

  logic [WAVES-1:0]                      snooped;
  logic [WAVES-1:0]                      launched;

  function automatic logic [WAVE_BITS-1:0] wave_index(input logic [WAVES-1:0] onehot);
    logic [WAVE_BITS-1:0] index;
    index = '0;
    for (int wave = 0; wave < WAVES; wave++) begin
      index = index | ({WAVE_BITS{onehot[wave]}} & WAVE_BITS'(wave));
    end
    return index;
  endfunction

  assign hint_line = hint_data[33:0];
  assign hint_run = hint_data[39:34];
  assign hint_chain_index = hint_data[48:40];
  assign hint_chain_valid = hint_data[49];

  // snoop, registered on arrival at the west end and once more with the wave
  // decoded and the line before the fetched one, which each stream compares
  // with its last fetch. the lowest lane wins if two ports fetch for one wave
  always_comb begin
    for (int lane = 0; lane < PORTS; lane++) begin
      arrival_hit[lane] = {WAVES{arrival_valid[lane]}} & (WAVES'(1) << arrival_wave[lane]);
      arrival_lower[lane] = '0;
      for (int lower = 0; lower < lane; lower++) begin
        arrival_lower[lane] = arrival_lower[lane] | arrival_hit[lower];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= '0;
      lane_hit <= '0;
    end else begin
      arrival_valid <= snoop_valid;
      for (int lane = 0; lane < PORTS; lane++) begin
        lane_hit[lane] <= arrival_hit[lane] & ~arrival_lower[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    arrival_addr <= snoop_addr;
    arrival_wave <= snoop_wave;
    for (int lane = 0; lane < PORTS; lane++) begin
      lane_addr[lane] <= arrival_addr[lane];
      lane_before[lane] <= arrival_addr[lane] - 1'b1;
    end
  end

  // retries and freed entries, registered together on arrival so that a
  // freed entry never shows ahead of a retry of the same bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry <= '0;
      freed <= '0;
    end else begin
      retry <= rsp_valid & rsp_retry;
      freed <= entry_freed;
    end
  end

  always_ff @(posedge clk) begin
    retry_wave <= rsp_wave;
  end

  // control, taken a cycle after a write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depth_limit <= '0;
      prefetch_on <= 1'b0;
    end else begin
      depth_limit <= (prefetch_depth > 3'd4) ? 3'd4 : prefetch_depth;
      prefetch_on <= prefetch_enable & (prefetch_depth != '0);
    end
  end

  // issue, stage 1: pick a stream round-robin. the stream in stage 2 sits
  // out one pick, since its state changes at the end of stage 2
  assign issue_allowed = prefetch_on & ~hold;

  always_comb begin
    for (int wave = 0; wave < WAVES; wave++) begin
      can_issue[wave] = next_valid[wave] & (count[wave] < depth_limit);
    end
  end

  assign issue_request = can_issue & ~({WAVES{issue_valid}} & issue_onehot);

  ipf_rotating_arbiter #(.WIDTH(WAVES)) u_issue_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (issue_request),
    .advance (issue_allowed),
    .grant   (issue_pick)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue_allowed & (issue_request != '0);
    end
  end

  always_ff @(posedge clk) begin
    issue_onehot <= issue_pick;
    issue_wave <= wave_index(issue_pick);
  end

  // issue, stage 2: the picked stream issues line count of its sequence,
  // unless a fetch or a launch of its wave changes the stream in this cycle
  assign issue_fire = fire_wave != '0;
  assign issue_base = issue_from[issue_wave];
  assign issue_offset = issue_step[issue_wave];

  // issue, stage 3: the line is formed and sent. a prefetch already counted
  // in its window is dropped when an invalidate starts, so that no bank
  // receives one after its invalidate request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
    end else begin
      send_valid <= issue_fire;
    end
  end

  always_ff @(posedge clk) begin
    send_base <= issue_base;
    send_offset <= issue_offset;
  end

  assign issue_line = send_base + LINE_ADDR_BITS'(send_offset);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_valid <= '0;
    end else begin
      prefetch_valid <= {BANKS{send_valid & ~hold}} & (BANKS'(1) << issue_line[1:0]);
    end
  end

  always_ff @(posedge clk) begin
    prefetch_line <= issue_line[LINE_ADDR_BITS-1:2];
  end

  // hint reads: a stream with four taken targets waits for a free place
  always_comb begin
    for (int wave = 0; wave < WAVES; wave++) begin
      read_request[wave] = read_pending[wave] & (targets[wave] != 3'd4) & ~(read_selected & read_onehot[wave]);
    end
  end

  ipf_rotating_arbiter #(.WIDTH(WAVES)) u_read_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (read_request),
    .advance (1'b1),
    .grant   (read_pick)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_selected <= 1'b0;
      hint_valid <= 1'b0;
    end else begin
      read_selected <= read_request != '0;
      hint_valid <= read_taken;
    end
  end

  always_ff @(posedge clk) begin
    read_onehot <= read_pick;
    read_wave <= wave_index(read_pick);
    hint_wave <= read_wave;
  end

  assign read_valid = read_selected & read_pending[read_wave];
  assign read_index = chain_index[read_wave];

  // held demands: one at a time is offered to the arbiter. it is replaced
  // when taken or when a new fetch of its wave arrives
  assign held_request = held & woken & ~snooped & ~({WAVES{held_valid}} & held_onehot);
  assign held_load = ~held_valid | held_taken | ((snooped & held_onehot) != '0);

  ipf_rotating_arbiter #(.WIDTH(WAVES)) u_held_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (held_request),
    .advance (held_load),
    .grant   (held_pick)
  );

  always_comb begin
    pick_addr = '0;
    pick_port = '0;
    for (int wave = 0; wave < WAVES; wave++) begin
      pick_addr = pick_addr | ({LINE_ADDR_BITS{held_pick[wave]}} & last[wave]);
      pick_port = pick_port | ({2{held_pick[wave]}} & last_port[wave]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_onehot <= '0;
    end else if (held_load) begin
      held_valid <= held_request != '0;
      held_onehot <= held_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (held_load) begin
      held_addr <= pick_addr;
      held_port <= pick_port;
      held_wave <= wave_index(held_pick);
    end
  end

  assign held_line = held_addr[LINE_ADDR_BITS-1:2];
  assign held_bank = BANKS'(1) << held_addr[1:0];

  // per-wave state
  for (genvar wave = 0; wave < WAVES; wave++) begin : g_wave
    logic [PORTS-1:0]                      hit;
    logic                                  match;
    logic                                  match_target;
    logic                                  match_last;
    logic [1:0]                            launch_age;
    logic                                  overtaken;
    logic                                  follow;
    logic                                  remove;
    logic                                  move;
    logic                                  restart;
    logic                                  fire;
    logic                                  hint;
    logic                                  hint_here;
    logic                                  continues;
    logic                                  run_chain;
    logic                                  retry_hit;
    logic                                  bank_freed;
    logic                                  held_next;
    logic [COUNT_BITS-1:0]                 count_after;
    logic [LINE_ADDR_BITS-1:0]             record_addr;
    logic [LINE_ADDR_BITS-1:0]             record_before;
    logic [1:0]                            record_port;
    logic                                  record_clk;
    logic [LINE_ADDR_BITS-1:0]             last_q;
    logic [1:0]                            port_q;
    logic [3:0][LINE_ADDR_BITS-1:0]        target;
    logic [3:0][COUNT_BITS-1:0]            place;
    logic [3:0]                            target_clk;
    logic [1:0]                            head;
    logic [1:0]                            tail;
    logic [1:0]                            newest;
    logic                                  pop;

    // events of this wave; a launch overrides a fetch that acts with it
    always_comb begin
      for (int lane = 0; lane < PORTS; lane++) begin
        hit[lane] = lane_hit[lane][wave];
      end
      record_addr = '0;
      record_before = '0;
      record_port = '0;
      for (int lane = 0; lane < PORTS; lane++) begin
        record_addr = record_addr | ({LINE_ADDR_BITS{hit[lane]}} & lane_addr[lane]);
        record_before = record_before | ({LINE_ADDR_BITS{hit[lane]}} & lane_before[lane]);
        record_port = record_port | ({2{hit[lane]}} & 2'(lane));
      end
      retry_hit = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        retry_hit = retry_hit | (retry[bank] & (retry_wave[bank] == WAVE_BITS'(wave)));
      end
    end

    // line 0 of the stream is the oldest taken target when that stands at
    // place 0, else the line after the last fetch; both compares run at once
    assign head = target_head[wave];
    assign tail = head + targets[wave][1:0];
    assign newest = tail - 1'b1;
    assign compare_jump[wave] = (targets[wave] != '0) & (place[head] == '0);
    assign match_target = record_addr == target[head];
    assign match_last = record_before == last_q;
    assign match = compare_jump[wave] ? match_target : match_last;

    // line count of the stream, for the issue
    assign issue_from[wave] = (targets[wave] != '0) ? target[newest] : last_q;
    assign issue_step[wave] = (targets[wave] != '0) ? (count[wave] - place[newest]) : (count[wave] + 1'b1);

    assign snooped[wave] = hit != '0;
    assign launched[wave] = launch_valid & (launch_wave == WAVE_BITS'(wave));
    assign overtaken = launch_age != '0;
    assign follow = ~launched[wave] & ~overtaken & snooped[wave];
    assign remove = follow & match & (count[wave] != '0);
    assign move = follow & match & (count[wave] == '0) & next_valid[wave];
    assign restart = follow & ~remove & ~move;
    assign fire = issue_valid & issue_allowed & issue_onehot[wave] & can_issue[wave] & ~snooped[wave] & ~launched[wave];
    assign fire_wave[wave] = fire;
    assign hint_here = hint_valid & (hint_wave == WAVE_BITS'(wave));
    assign hint = hint_here & hint_wait[wave] & ~read_pending[wave] & ~launched[wave] & ~restart;
    assign continues = endless[wave] | (remaining[wave] != '0);
    assign run_chain = (move | fire) & ~continues & chain_valid[wave];
    assign pop = (remove | move) & compare_jump[wave];

    always_comb begin
      if (launched[wave] | restart | move) begin
        count_after = '0;
      end else if (remove) begin
        count_after = count[wave] - 1'b1;
      end else if (fire) begin
        count_after = count[wave] + 1'b1;
      end else begin
        count_after = count[wave];
      end
    end

    // launches of the last two edges. a fetch reaches the streams two edges
    // later than a launch taken with it, so a fetch that acts within two
    // edges after a launch of the wave was taken before that launch or with
    // it, and only records the wave's last fetch
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        launch_age <= '0;
      end else begin
        launch_age <= {launch_age[0], launched[wave]};
      end
    end

    // last fetch of the wave, which is also the record that a retry issues again
    ipf_clock_gate u_record_gate (
      .clk       (clk),
      .enable    (snooped[wave]),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (record_clk)
    );

    always_ff @(posedge record_clk) begin
      last_q <= record_addr;
      port_q <= record_port;
    end

    assign last[wave] = last_q;
    assign last_port[wave] = port_q;

    // taken targets; the free place at the tail is loaded by every hint read
    // for the wave, and is in use only once the hint is taken
    for (genvar index = 0; index < 4; index++) begin : g_target
      logic [LINE_ADDR_BITS-1:0] target_q;

      ipf_clock_gate u_gate (
        .clk       (clk),
        .enable    (hint_here & (tail == 2'(index))),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (target_clk[index])
      );

      always_ff @(posedge target_clk[index]) begin
        target_q <= hint_line;
      end

      assign target[index] = target_q;

      // places count from line 0, so they step down with each fetch in the stream
      always_ff @(posedge clk) begin
        if (hint & (tail == 2'(index))) begin
          place[index] <= count_after;
        end else if (remove | move) begin
          place[index] <= place[index] - 1'b1;
        end
      end
    end

    // stream control
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[wave] <= '0;
        targets[wave] <= '0;
        next_valid[wave] <= 1'b0;
        read_pending[wave] <= 1'b0;
        hint_wait[wave] <= 1'b0;
      end else begin
        count[wave] <= count_after;
        if (launched[wave] | restart) begin
          targets[wave] <= '0;
        end else begin
          targets[wave] <= targets[wave] - 3'(pop) + 3'(hint);
        end
        if (launched[wave]) begin
          next_valid[wave] <= 1'b0;
          read_pending[wave] <= 1'b1;
          hint_wait[wave] <= 1'b1;
        end else if (restart) begin
          next_valid[wave] <= 1'b1;
          read_pending[wave] <= 1'b0;
          hint_wait[wave] <= 1'b0;
        end else if (move | fire) begin
          next_valid[wave] <= continues;
          if (run_chain) begin
            read_pending[wave] <= 1'b1;
            hint_wait[wave] <= 1'b1;
          end
        end else begin
          if (hint) begin
            next_valid[wave] <= 1'b1;
            hint_wait[wave] <= 1'b0;
          end
          if (read_taken & (read_wave == WAVE_BITS'(wave))) begin
            read_pending[wave] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (launched[wave] | restart) begin
        target_head[wave] <= '0;
      end else if (pop) begin
        target_head[wave] <= head + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (launched[wave]) begin
        endless[wave] <= 1'b0;
        chain_index[wave] <= launch_hint;
      end else if (restart) begin
        endless[wave] <= 1'b1;
        chain_valid[wave] <= 1'b0;
      end else if (hint) begin
        endless[wave] <= 1'b0;
        remaining[wave] <= hint_run;
        chain_valid[wave] <= hint_chain_valid;
        chain_index[wave] <= hint_chain_index;
      end else if ((move | fire) & ~endless[wave] & (remaining[wave] != '0)) begin
        remaining[wave] <= remaining[wave] - 1'b1;
      end
    end

    // a retry holds the wave; an entry freed by its bank in the retry's cycle
    // or later wakes it. a new fetch of the wave drops the held one
    assign bank_freed = freed[last_q[1:0]];
    assign held_next = ~snooped[wave] & (retry_hit | (held[wave] & ~(held_taken & held_onehot[wave])));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held[wave] <= 1'b0;
        woken[wave] <= 1'b0;
      end else begin
        held[wave] <= held_next;
        woken[wave] <= held_next & (bank_freed | (woken[wave] & ~retry_hit));
      end
    end

    // checks
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) count[wave] <= 3'd4)
      else $error("stream window over four lines");
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) targets[wave] <= 3'd4)
      else $error("more than four taken targets in a stream");
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) (targets[wave] != '0) |-> place[newest] <= count[wave])
      else $error("taken target beyond the next line");
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) hint_here |-> targets[wave] != 3'd4)
      else $error("hint read for a stream with no free place");
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) hint_wait[wave] |-> !next_valid[wave])
      else $error("stream waits for a hint and has a next line");
  end

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) held_valid |-> (held_onehot & held) == held_onehot)
    else $error("offered held demand is not held");

endmodule
