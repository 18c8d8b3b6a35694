module ipf_port_input
  import ipf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      rst_pin_n,
  input  logic                      scan_en,
  input  logic                      open,
  input  logic                      hold,

  // fetch request pins
  input  logic                      req_valid,
  output logic                      req_ready,
  input  logic [LINE_ADDR_BITS-1:0] req_addr,
  input  logic [WAVE_BITS-1:0]      req_wave,

  // head of the skid buffer, to the slot arbiter
  output logic                      head_valid,
  output logic [LINE_ADDR_BITS-1:0] head_addr,
  output logic [BANKS-1:0]          head_bank,
  output logic [WAVE_BITS-1:0]      head_wave,
  input  logic                      pop,

  // request taken at the last edge, to the stream file
  output logic                      snoop_valid,
  output logic [LINE_ADDR_BITS-1:0] snoop_addr,
  output logic [WAVE_BITS-1:0]      snoop_wave
);

  logic                      push;
  logic [BANKS-1:0]          req_bank;
  logic                      tail_valid;
  logic [LINE_ADDR_BITS-1:0] tail_addr;
  logic [BANKS-1:0]          tail_bank;
  logic [WAVE_BITS-1:0]      tail_wave;
  logic                      head_load;
  logic                      tail_load;
  logic                      head_next;
  logic                      tail_next;
  logic                      snoop_tail;
  logic                      head_clk;
  logic                      tail_clk;

  assign push = req_valid & req_ready;
  assign req_bank = BANKS'(1) << req_addr[1:0];

  // the head loads when it moves on or is empty, from the tail if that holds a request
  assign head_load = pop | ~head_valid;
  assign tail_load = push & head_valid & ~pop;
  assign head_next = tail_valid | push | (head_valid & ~pop);
  assign tail_next = tail_valid ? ~pop : tail_load;

  // both entries load behind clock gates, so the late pop drives two gate
  // enables and not the select of every entry bit
  ipf_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  ipf_clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (tail_load),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_addr <= tail_valid ? tail_addr : req_addr;
    head_bank <= tail_valid ? tail_bank : req_bank;
    head_wave <= tail_valid ? tail_wave : req_wave;
  end

  always_ff @(posedge tail_clk) begin
    tail_addr <= req_addr;
    tail_bank <= req_bank;
    tail_wave <= req_wave;
  end

  // ready is a register, so it counts the pop of this cycle; the raw reset pin
  // drops it at the edge that first samples the reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      req_ready <= 1'b0;
      snoop_valid <= 1'b0;
      snoop_tail <= 1'b0;
    end else begin
      head_valid <= head_next;
      tail_valid <= tail_next;
      req_ready <= rst_pin_n & open & ~hold & ~tail_next;
      snoop_valid <= push;
      snoop_tail <= tail_load;
    end
  end

  assign snoop_addr = snoop_tail ? tail_addr : head_addr;
  assign snoop_wave = snoop_tail ? tail_wave : head_wave;

  // checks
  // the checks wait until the reset has been sampled once, because a netlist
  // simulation starts every register, the reset register too, at random
  logic checks_armed = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      checks_armed <= 1'b1;

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) push |-> !tail_valid)
    else $error("skid buffer overflow");
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) pop |-> head_valid)
    else $error("pop of an empty skid buffer");

endmodule
