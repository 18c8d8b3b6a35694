module ipf_tag_walk
  import ipf_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // invalidate all
  input  logic       inval_req,
  output logic       inval_done,
  output logic       blocked,

  // the bank has no entry, staged fill, queued prefetch or operation in flight
  input  logic       idle,
  input  logic       slot_valid,

  output logic       walking,
  output logic       walking_pin,
  output logic       walk_write,
  output logic [5:0] walk_set,
  output logic       filter_clear
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] DRAIN = 2'd1;
  localparam logic [1:0] WALK = 2'd2;
  localparam logic [1:0] DONE = 2'd3;

  logic [1:0] state;
  logic       walk_end;
  logic       requested;
  logic       inval_done_n;

  // the request is registered on arrival, since it comes from across the strip
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requested <= 1'b0;
    end else begin
      requested <= inval_req;
    end
  end

  // the walk starts only after a cycle with no slot, so no lookup reads the tags under it
  // slot_valid arrives late, so the next state is ready for both of its values, kept as nets so that
  // synthesis leaves slot_valid as the last select
  logic                  drained;
  logic                  walking_pin_n;
  (* keep *) logic       walking_kept;
  (* keep *) logic       walking_started;
  (* keep *) logic [1:0] state_kept;
  (* keep *) logic [1:0] state_started;

  assign drained = (state == DRAIN) & idle & ~walking;
  assign walk_end = walking & (walk_set == 6'd63);
  assign walk_write = walking & rst_n;
  assign filter_clear = walk_end & (state == WALK);
  assign blocked = requested | (state != IDLE);

  // the reset walk starts as the reset rises
  assign walking_kept = ~rst_n | (walking & ~walk_end);
  assign walking_started = walking_kept | drained;

  always_ff @(posedge clk) begin
    walking <= slot_valid ? walking_kept : walking_started;
    walking_pin_n <= slot_valid ? ~walking_kept : ~walking_started;
  end

  // the pin has a register of its own, which holds the complement because the scan flop has only an
  // inverted output
  assign walking_pin = ~walking_pin_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_set <= '0;
    end else if (walking) begin
      walk_set <= walk_set + 1'b1;
    end
  end

  always_comb begin
    state_kept = state;
    if (!rst_n) begin
      state_kept = IDLE;
    end else if (state == IDLE && requested) begin
      state_kept = DRAIN;
    end else if (state == WALK && walk_end) begin
      state_kept = DONE;
    end else if (state == DONE && !requested) begin
      state_kept = IDLE;
    end
  end

  assign state_started = (rst_n & drained) ? WALK : state_kept;

  always_ff @(posedge clk) begin
    state <= slot_valid ? state_kept : state_started;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inval_done_n <= 1'b1;
    end else if (state == WALK && walk_end) begin
      inval_done_n <= 1'b0;
    end else if (state == DONE && !requested) begin
      inval_done_n <= 1'b1;
    end
  end

  assign inval_done = ~inval_done_n;

endmodule
