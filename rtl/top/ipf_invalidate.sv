module ipf_invalidate
  import ipf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [BANKS-1:0] inval_done,
  input  logic [BANKS-1:0] walking,
  output logic             active,
  output logic             inval_req
);

  logic [BANKS-1:0] done_seen;
  logic             release_wait;

  // fetches, launches, prefetches and held demands stop from the cycle after
  // the command, and the banks are asked at once: each bank drains its fill
  // buffer and pipeline before it walks. a command during a run is merged
  // into it, since no line is filled once a walk starts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      inval_req <= 1'b0;
      release_wait <= 1'b0;
      done_seen <= '0;
    end else if (!active) begin
      if (start) begin
        active <= 1'b1;
        inval_req <= 1'b1;
        done_seen <= '0;
      end
    end else if (inval_req) begin
      done_seen <= done_seen | inval_done;
      if ((done_seen | inval_done) == '1) begin
        inval_req <= 1'b0;
        release_wait <= 1'b1;
      end
    end else if (release_wait) begin
      if ((inval_done == '0) && (walking == '0)) begin
        active <= 1'b0;
        release_wait <= 1'b0;
      end
    end
  end

endmodule
