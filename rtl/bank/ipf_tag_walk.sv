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
  output logic       walk_write,
  output logic [5:0] walk_set,
  output logic       filter_clear
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] DRAIN = 2'd1;
  localparam logic [1:0] WALK = 2'd2;
  localparam logic [1:0] DONE = 2'd3;

  logic [1:0] state;
  logic       start;
  logic       walk_end;
  logic       requested;

  // the request is registered on arrival, since it comes from across the strip
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requested <= 1'b0;
    end else begin
      requested <= inval_req;
    end
  end

  // the walk starts only after a cycle with no slot, so no lookup reads the tags under it
  assign start = (state == DRAIN) & idle & ~slot_valid & ~walking;
  assign walk_end = walking & (walk_set == 6'd63);
  assign walk_write = walking & rst_n;
  assign filter_clear = walk_end & (state == WALK);
  assign blocked = requested | (state != IDLE);

  // the reset walk starts as the reset rises
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b1;
      walk_set <= '0;
    end else if (walking) begin
      walk_set <= walk_set + 1'b1;
      if (walk_end) begin
        walking <= 1'b0;
      end
    end else if (start) begin
      walking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      inval_done <= 1'b0;
    end else begin
      unique case (state)
        IDLE: begin
          if (requested) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (start) begin
            state <= WALK;
          end
        end
        WALK: begin
          if (walk_end) begin
            state <= DONE;
            inval_done <= 1'b1;
          end
        end
        default: begin
          if (!requested) begin
            state <= IDLE;
            inval_done <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
