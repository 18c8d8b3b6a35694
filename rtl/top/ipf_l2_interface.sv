module ipf_l2_interface
  import ipf_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  open,

  // bank miss queues
  input  logic [BANKS-1:0]                      miss_valid,
  input  logic [BANKS-1:0][BANK_LINE_BITS-1:0]  miss_line,
  input  logic [BANKS-1:0][5:0]                 miss_entry,
  input  logic [BANKS-1:0]                      miss_prefetch,
  output logic [BANKS-1:0]                      miss_credit,

  // l2 request channel
  output logic                                  l2_req_valid,
  output logic [L2_REQ_BITS-1:0]                l2_req_data,
  input  logic                                  l2_req_credit,
  output logic [3:0]                            credits,

  // l2 fill channel
  input  logic                                  l2_fill_valid,
  input  logic [FILL_ID_BITS-1:0]               l2_fill_id,
  input  logic                                  l2_fill_beat,
  input  logic [BEAT_BITS-1:0]                  l2_fill_data,

  // fill beats to the banks
  output logic [BANKS-1:0]                      fill_valid,
  output logic                                  fill_beat,
  output logic [5:0]                            fill_entry,
  output logic [BEAT_BITS-1:0]                  fill_data
);

  localparam int MISS_BITS = BANK_LINE_BITS + 7;

  logic [BANKS-1:0][1:0][MISS_BITS-1:0] queue;
  logic [BANKS-1:0][1:0]                queue_valid;
  logic [BANKS-1:0]                     write_slot;
  logic [BANKS-1:0]                     read_slot;
  logic [BANKS-1:0][MISS_BITS-1:0]      queue_head;
  logic [BANKS-1:0]                     queue_ready;
  logic [BANKS-1:0]                     send_pick;
  logic                                 send_any;
  logic                                 send;
  logic [MISS_BITS-1:0]                 send_miss;
  logic [1:0]                           send_bank;
  logic                                 credit_in;

  // two-entry queue of each bank, filled on the bank's miss credits
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (miss_valid[bank] && (write_slot[bank] == 1'(slot))) begin
          queue[bank][slot] <= {miss_prefetch[bank], miss_entry[bank], miss_line[bank]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      write_slot <= '0;
      read_slot <= '0;
      miss_credit <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int slot = 0; slot < 2; slot++) begin
          if (miss_valid[bank] && (write_slot[bank] == 1'(slot))) begin
            queue_valid[bank][slot] <= 1'b1;
          end else if (send_pick[bank] && send && (read_slot[bank] == 1'(slot))) begin
            queue_valid[bank][slot] <= 1'b0;
          end
        end
        if (miss_valid[bank]) begin
          write_slot[bank] <= ~write_slot[bank];
        end
        if (send_pick[bank] && send) begin
          read_slot[bank] <= ~read_slot[bank];
        end
      end
      miss_credit <= send_pick & {BANKS{send}};
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      queue_head[bank] = queue[bank][read_slot[bank]];
      queue_ready[bank] = queue_valid[bank][read_slot[bank]];
    end
  end

  // one request a cycle, round-robin over the banks, while a credit is left
  ipf_rotating_arbiter #(.WIDTH(BANKS)) u_send_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (queue_ready),
    .advance (send),
    .grant   (send_pick)
  );

  assign send_any = queue_ready != '0;

  assign send = send_any & (credits != '0);
  assign send_bank = {send_pick[3] | send_pick[2], send_pick[3] | send_pick[1]};

  always_comb begin
    send_miss = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      send_miss = send_miss | ({MISS_BITS{send_pick[bank]}} & queue_head[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_req_valid <= 1'b0;
    end else begin
      l2_req_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      l2_req_data <= {21'b0, send_miss[MISS_BITS-1], send_bank, send_miss[MISS_BITS-2:BANK_LINE_BITS], send_miss[BANK_LINE_BITS-1:0], send_bank};
    end
  end

  // l2 credits; credits and fills are ignored until the tag walk after a
  // reset has ended
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits <= 4'(L2_CREDITS);
    end else begin
      credit_in <= l2_req_credit & open;
      credits <= credits - 4'(send) + 4'(credit_in);
    end
  end

  // fill input register, under the fill pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
    end else begin
      fill_valid <= {BANKS{l2_fill_valid & open}} & (BANKS'(1) << l2_fill_id[7:6]);
    end
  end

  always_ff @(posedge clk) begin
    fill_beat <= l2_fill_beat;
    fill_entry <= l2_fill_id[5:0];
    fill_data <= l2_fill_data;
  end

  // checks
  // the checks wait until the reset has been sampled once, because a netlist
  // simulation starts every register, the reset register too, at random
  logic checks_armed = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      checks_armed <= 1'b1;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) miss_valid[bank] |-> !queue_valid[bank][write_slot[bank]])
      else $error("miss queue overflow");
  end

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) credits <= 4'(L2_CREDITS))
    else $error("more l2 credits than the channel holds");

endmodule
