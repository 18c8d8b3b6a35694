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

  // requests taken at the port input registers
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
  output logic [BANK_LINE_BITS-1:0]             prefetch_line
);

  localparam int COUNT_BITS = 3;
  localparam int RUN_BITS = 6;

  // stream state: expect is the line that the wave's next in-stream fetch
  // names (the oldest line of the window, or the next line while the window
  // is empty), next is the line after the window, and the tail of each wave
  // holds window lines 1 to 3
  logic [WAVES-1:0][LINE_ADDR_BITS-1:0]  expect_line;
  logic [WAVES-1:0][LINE_ADDR_BITS-1:0]  next_line;
  logic [WAVES-1:0][COUNT_BITS-1:0]      count;
  logic [WAVES-1:0]                      next_valid;
  logic [WAVES-1:0]                      endless;
  logic [WAVES-1:0][RUN_BITS-1:0]        remaining;
  logic [WAVES-1:0]                      chain_valid;
  logic [WAVES-1:0][HINT_INDEX_BITS-1:0] chain_index;
  logic [WAVES-1:0]                      read_pending;
  logic [WAVES-1:0]                      hint_wait;

  logic [PORTS-1:0]                      lane_valid;
  logic [PORTS-1:0][LINE_ADDR_BITS-1:0]  lane_addr;
  logic [PORTS-1:0][WAVE_BITS-1:0]       lane_wave;
  logic [PORTS-1:0][LINE_ADDR_BITS-1:0]  lane_plus;
  logic [PORTS-1:0]                      lane_match;
  logic [PORTS-1:0]                      lane_remove;
  logic [PORTS-1:0]                      lane_move;

  logic [COUNT_BITS-1:0]                 depth_limit;
  logic                                  issue_allowed;
  logic [WAVES-1:0]                      can_issue;
  logic [WAVES-1:0]                      issue_request;
  logic [WAVES-1:0]                      issue_pick;
  logic                                  issue_any;
  logic                                  issue_valid;
  logic [WAVES-1:0]                      issue_onehot;
  logic [WAVE_BITS-1:0]                  issue_wave;
  logic                                  issue_fire;
  logic [LINE_ADDR_BITS-1:0]             issue_line;
  logic [LINE_ADDR_BITS-1:0]             issue_plus;

  logic [WAVES-1:0]                      read_request;
  logic [WAVES-1:0]                      read_pick;
  logic                                  read_any;
  logic                                  read_selected;
  logic [WAVES-1:0]                      read_onehot;
  logic [WAVE_BITS-1:0]                  read_wave;
  logic                                  hint_valid;
  logic [WAVE_BITS-1:0]                  hint_wave;
  logic [LINE_ADDR_BITS-1:0]             hint_line;
  logic [RUN_BITS-1:0]                   hint_run;
  logic [HINT_INDEX_BITS-1:0]            hint_chain_index;
  logic                                  hint_chain_valid;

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

  // snoop lanes, registered on arrival at the west end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= snoop_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_addr <= snoop_addr;
    lane_wave <= snoop_wave;
  end

  // each lane reads its wave's stream and classifies the fetch
  always_comb begin
    for (int lane = 0; lane < PORTS; lane++) begin
      lane_plus[lane] = lane_addr[lane] + 1'b1;
      lane_match[lane] = lane_addr[lane] == expect_line[lane_wave[lane]];
      lane_remove[lane] = lane_match[lane] & (count[lane_wave[lane]] != '0);
      lane_move[lane] = lane_match[lane] & (count[lane_wave[lane]] == '0) & next_valid[lane_wave[lane]];
    end
  end

  // issue, stage 1: pick a stream round-robin. the stream in stage 2 sits
  // out one pick, since its state changes at the end of stage 2
  assign depth_limit = (prefetch_depth > 3'd4) ? 3'd4 : prefetch_depth;
  assign issue_allowed = prefetch_enable & ~hold & (depth_limit != '0);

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

  assign issue_any = issue_request != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue_allowed & issue_any;
    end
  end

  always_ff @(posedge clk) begin
    issue_onehot <= issue_pick;
    issue_wave <= wave_index(issue_pick);
  end

  // issue, stage 2: the picked stream issues its next line unless a fetch or
  // a launch of its wave changes it in this cycle
  assign issue_fire = issue_valid & issue_allowed & next_valid[issue_wave] & (count[issue_wave] < depth_limit)
                    & ~snooped[issue_wave] & ~launched[issue_wave];
  assign issue_line = (count[issue_wave] == '0) ? expect_line[issue_wave] : next_line[issue_wave];
  assign issue_plus = issue_line + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_valid <= '0;
    end else begin
      prefetch_valid <= {BANKS{issue_fire}} & (BANKS'(1) << issue_line[1:0]);
    end
  end

  always_ff @(posedge clk) begin
    prefetch_line <= issue_line[LINE_ADDR_BITS-1:2];
  end

  // hint reads: pick a stream that needs one, then ask the walker
  assign read_request = read_pending & ~({WAVES{read_selected}} & read_onehot);

  ipf_rotating_arbiter #(.WIDTH(WAVES)) u_read_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (read_request),
    .advance (1'b1),
    .grant   (read_pick)
  );

  assign read_any = read_request != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_selected <= 1'b0;
      hint_valid <= 1'b0;
    end else begin
      read_selected <= read_any;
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

  // per-wave state
  for (genvar wave = 0; wave < WAVES; wave++) begin : g_wave
    logic [PORTS-1:0]           hit;
    logic                       remove;
    logic                       move;
    logic                       restart;
    logic                       fire;
    logic                       hint;
    logic                       continues;
    logic                       run_chain;
    logic [LINE_ADDR_BITS-1:0]  plus;
    logic [COUNT_BITS-1:0]      count_after;
    logic                       expect_write;
    logic                       next_write;
    logic                       tail1_write;
    logic                       tail2_write;
    logic                       tail3_write;
    logic [LINE_ADDR_BITS-1:0]  expect_value;
    logic                       expect_clk;
    logic                       next_clk;
    logic                       tail1_clk;
    logic                       tail2_clk;
    logic                       tail3_clk;
    logic [LINE_ADDR_BITS-1:0]  expect_q;
    logic [LINE_ADDR_BITS-1:0]  next_q;
    logic [LINE_ADDR_BITS-1:0]  tail1_q;
    logic [LINE_ADDR_BITS-1:0]  tail2_q;
    logic [LINE_ADDR_BITS-1:0]  tail3_q;

    // events of this wave; a launch overrides a fetch in the same cycle, and
    // the lowest lane wins if two ports fetch for one wave
    always_comb begin
      for (int lane = 0; lane < PORTS; lane++) begin
        hit[lane] = lane_valid[lane] & (lane_wave[lane] == wave);
        for (int lower = 0; lower < lane; lower++) begin
          hit[lane] = hit[lane] & ~(lane_valid[lower] & (lane_wave[lower] == wave));
        end
      end
      plus = '0;
      for (int lane = 0; lane < PORTS; lane++) begin
        plus = plus | ({LINE_ADDR_BITS{hit[lane]}} & lane_plus[lane]);
      end
    end

    assign snooped[wave] = |hit;
    assign launched[wave] = launch_valid & (launch_wave == wave);
    assign remove = ~launched[wave] & |(hit & lane_remove);
    assign move = ~launched[wave] & |(hit & lane_move);
    assign restart = ~launched[wave] & snooped[wave] & ~(|(hit & (lane_remove | lane_move)));
    assign fire = issue_fire & issue_onehot[wave];
    assign hint = hint_valid & (hint_wave == wave) & hint_wait[wave] & ~read_pending[wave] & ~launched[wave] & ~restart;
    assign continues = endless[wave] | (remaining[wave] != '0);
    assign run_chain = (move | fire) & ~continues & chain_valid[wave];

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

    // line registers, each behind its own clock gate
    assign expect_write = restart | move | remove | (hint & (count_after == '0));
    assign next_write = (fire & continues) | (hint & (count_after != '0));
    assign tail1_write = remove | (fire & (count[wave] == 3'd1));
    assign tail2_write = remove | (fire & (count[wave] == 3'd2));
    assign tail3_write = fire & (count[wave] == 3'd3);

    always_comb begin
      if (restart | move) begin
        expect_value = plus;
      end else if (hint & (count_after == '0)) begin
        expect_value = hint_line;
      end else if (count[wave] == 3'd1) begin
        expect_value = next_q;
      end else begin
        expect_value = tail1_q;
      end
    end

    ipf_clock_gate u_expect_gate (
      .clk       (clk),
      .enable    (expect_write),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (expect_clk)
    );

    ipf_clock_gate u_next_gate (
      .clk       (clk),
      .enable    (next_write),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (next_clk)
    );

    ipf_clock_gate u_tail1_gate (
      .clk       (clk),
      .enable    (tail1_write),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (tail1_clk)
    );

    ipf_clock_gate u_tail2_gate (
      .clk       (clk),
      .enable    (tail2_write),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (tail2_clk)
    );

    ipf_clock_gate u_tail3_gate (
      .clk       (clk),
      .enable    (tail3_write),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (tail3_clk)
    );

    always_ff @(posedge expect_clk) begin
      expect_q <= expect_value;
    end

    // a stream in stage 2 never takes a hint, so the stage select is safe here
    always_ff @(posedge next_clk) begin
      next_q <= issue_onehot[wave] ? issue_plus : hint_line;
    end

    // a fetch of the wave and its issue never meet, so a fetch means a shift
    always_ff @(posedge tail1_clk) begin
      tail1_q <= snooped[wave] ? tail2_q : issue_line;
    end

    always_ff @(posedge tail2_clk) begin
      tail2_q <= snooped[wave] ? tail3_q : issue_line;
    end

    always_ff @(posedge tail3_clk) begin
      tail3_q <= issue_line;
    end

    assign expect_line[wave] = expect_q;
    assign next_line[wave] = next_q;

    // stream control
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[wave] <= '0;
        next_valid[wave] <= 1'b0;
        read_pending[wave] <= 1'b0;
        hint_wait[wave] <= 1'b0;
      end else begin
        count[wave] <= count_after;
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
          if (read_taken & (read_wave == wave)) begin
            read_pending[wave] <= 1'b0;
          end
        end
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

    // checks
    assert property (@(posedge clk) disable iff (!rst_n) count[wave] <= 3'd4)
      else $error("stream window over four lines");
    assert property (@(posedge clk) disable iff (!rst_n) !(hint && issue_onehot[wave]))
      else $error("hint and issue meet on one stream");
    assert property (@(posedge clk) disable iff (!rst_n) hint_wait[wave] |-> !next_valid[wave])
      else $error("stream waits for a hint and has a next line");
  end

endmodule
