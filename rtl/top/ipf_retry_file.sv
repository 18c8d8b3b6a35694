module ipf_retry_file
  import ipf_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // requests taken at the port input registers
  input  logic [PORTS-1:0]                      snoop_valid,
  input  logic [PORTS-1:0][LINE_ADDR_BITS-1:0]  snoop_addr,
  input  logic [PORTS-1:0][WAVE_BITS-1:0]       snoop_wave,

  // bank results
  input  logic [BANKS-1:0]                      rsp_valid,
  input  logic [BANKS-1:0]                      rsp_retry,
  input  logic [BANKS-1:0][WAVE_BITS-1:0]       rsp_wave,
  input  logic [BANKS-1:0]                      entry_freed,

  // held demand ready to be issued again
  output logic                                  held_valid,
  output logic [1:0]                            held_port,
  output logic [BANKS-1:0]                      held_bank,
  output logic [WAVE_BITS-1:0]                  held_wave,
  output logic [BANK_LINE_BITS-1:0]             held_line,
  input  logic                                  held_taken
);

  logic [BANKS-1:0]                      retry;
  logic [BANKS-1:0][WAVE_BITS-1:0]       retry_wave;
  logic [BANKS-1:0]                      freed;
  logic [WAVES-1:0][PORTS-1:0]           write_port;
  logic [WAVES-1:0]                      write;
  logic [WAVES-1:0]                      record_clk;
  logic [WAVES-1:0][LINE_ADDR_BITS-1:0]  record_addr;
  logic [WAVES-1:0][1:0]                 record_port;
  logic [WAVES-1:0]                      retry_hit;
  logic [WAVES-1:0]                      bank_freed;
  logic [WAVES-1:0]                      held;
  logic [WAVES-1:0]                      woken;
  logic [WAVES-1:0]                      held_next;
  logic [WAVES-1:0]                      woken_next;
  logic [WAVES-1:0]                      held_onehot;
  logic [WAVES-1:0]                      candidate;
  logic [WAVES-1:0]                      pick;
  logic                                  pick_any;
  logic                                  load;
  logic [LINE_ADDR_BITS-1:0]             pick_addr;
  logic [1:0]                            pick_port;
  logic [WAVE_BITS-1:0]                  pick_wave;
  logic [LINE_ADDR_BITS-1:0]             held_addr;

  // retries and freed entries, registered together on arrival so that
  // a freed entry never shows ahead of a retry of the same bank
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

  // last fetch of each wave; the highest port wins if two fetch one wave
  always_comb begin
    for (int wave = 0; wave < WAVES; wave++) begin
      write[wave] = 1'b0;
      for (int port = PORTS - 1; port >= 0; port--) begin
        write_port[wave][port] = snoop_valid[port] & (snoop_wave[port] == WAVE_BITS'(wave)) & ~write[wave];
        write[wave] = write[wave] | write_port[wave][port];
      end
    end
  end

  for (genvar wave = 0; wave < WAVES; wave++) begin : g_record
    ipf_clock_gate u_gate (
      .clk       (clk),
      .enable    (write[wave]),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (record_clk[wave])
    );

    logic [LINE_ADDR_BITS-1:0] addr;
    logic [1:0]                port;

    always_ff @(posedge record_clk[wave]) begin
      addr <= ({LINE_ADDR_BITS{write_port[wave][0]}} & snoop_addr[0])
            | ({LINE_ADDR_BITS{write_port[wave][1]}} & snoop_addr[1])
            | ({LINE_ADDR_BITS{write_port[wave][2]}} & snoop_addr[2])
            | ({LINE_ADDR_BITS{write_port[wave][3]}} & snoop_addr[3]);
      port <= {write_port[wave][3] | write_port[wave][2], write_port[wave][3] | write_port[wave][1]};
    end

    assign record_addr[wave] = addr;
    assign record_port[wave] = port;
  end

  // a retry holds the wave; an entry freed by its bank in the retry's cycle
  // or later wakes it. a new fetch of the wave drops the held one
  always_comb begin
    for (int wave = 0; wave < WAVES; wave++) begin
      retry_hit[wave] = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        retry_hit[wave] = retry_hit[wave] | (retry[bank] & (retry_wave[bank] == WAVE_BITS'(wave)));
      end
      bank_freed[wave] = freed[record_addr[wave][1:0]];
      held_next[wave] = ~write[wave] & (retry_hit[wave] | (held[wave] & ~(held_taken & held_onehot[wave])));
      woken_next[wave] = held_next[wave] & (bank_freed[wave] | (woken[wave] & ~retry_hit[wave]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      woken <= '0;
    end else begin
      held <= held_next;
      woken <= woken_next;
    end
  end

  // one held demand at a time is offered to the arbiter. it is replaced when
  // taken or when a new fetch of its wave arrives
  assign candidate = held & woken & ~write & ~({WAVES{held_valid}} & held_onehot);
  assign load = ~held_valid | held_taken | ((write & held_onehot) != '0);

  ipf_rotating_arbiter #(.WIDTH(WAVES)) u_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (candidate),
    .advance (load),
    .grant   (pick)
  );

  assign pick_any = candidate != '0;

  always_comb begin
    pick_addr = '0;
    pick_port = '0;
    pick_wave = '0;
    for (int wave = 0; wave < WAVES; wave++) begin
      pick_addr = pick_addr | ({LINE_ADDR_BITS{pick[wave]}} & record_addr[wave]);
      pick_port = pick_port | ({2{pick[wave]}} & record_port[wave]);
      pick_wave = pick_wave | ({WAVE_BITS{pick[wave]}} & WAVE_BITS'(wave));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_onehot <= '0;
    end else if (load) begin
      held_valid <= pick_any;
      held_onehot <= pick;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      held_addr <= pick_addr;
      held_port <= pick_port;
      held_wave <= pick_wave;
    end
  end

  assign held_line = held_addr[LINE_ADDR_BITS-1:2];
  assign held_bank = BANKS'(1) << held_addr[1:0];

  // checks
  assert property (@(posedge clk) disable iff (!rst_n) held_valid |-> (held_onehot & held) == held_onehot)
    else $error("offered held demand is not held");
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(held_onehot))
    else $error("held demand select is not one-hot");

endmodule
