module ipf_prefetch_queue
  import ipf_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // prefetches from the stream file
  input  logic                      prefetch_valid,
  input  logic [BANK_LINE_BITS-1:0] prefetch_line,

  // filter, compared one stage ahead of the check
  output logic [BANK_LINE_BITS-1:0] incoming_line,
  output logic [BANK_LINE_BITS-1:0] check_line,
  output logic                      push,
  input  logic                      filter_hit,

  // invalidate flushes the queue and drops every prefetch
  input  logic                      blocked,
  input  logic                      walking,

  // head into empty slots; taken is the request stage, so the pop lands one edge later
  output logic                      ready,
  output logic [BANK_LINE_BITS-1:0] head,
  input  logic                      taken,
  output logic                      empty,

  // prefetches dropped at edge 4 by the fill buffer
  input  logic                      late_drop,
  output logic                      event_prefetch_dropped
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                      incoming_valid;
  logic                      check_valid;
  logic [BANK_LINE_BITS-1:0] line [DEPTH];
  logic [POINTER_BITS-1:0]   write_pointer;
  logic [POINTER_BITS-1:0]   read_pointer;
  logic [COUNT_BITS-1:0]     count;
  logic                      full;
  logic                      incoming_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      incoming_valid <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      incoming_valid <= prefetch_valid;
      check_valid <= incoming_valid;
    end
  end

  always_ff @(posedge clk) begin
    incoming_line <= prefetch_line;
    check_line <= incoming_line;
  end

  assign full = (count == COUNT_BITS'(DEPTH));
  assign push = check_valid & ~filter_hit & ~full & ~blocked;
  assign incoming_drop = check_valid & ~push;

  always_ff @(posedge clk) begin
    if (push) begin
      line[write_pointer] <= check_line;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || blocked) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (taken) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(taken);
    end
  end

  assign ready = (count > COUNT_BITS'(taken)) & ~blocked & ~walking;
  assign head = line[read_pointer];
  assign empty = (count == '0);

  // drops can come from three places in one cycle, so they are counted out one a cycle
  localparam int PENDING_BITS = 4;

  logic                    late_drop_seen;
  logic [PENDING_BITS-1:0] pending;
  logic [PENDING_BITS-1:0] flushed;
  logic [PENDING_BITS-1:0] total;

  assign flushed = blocked ? PENDING_BITS'(count - COUNT_BITS'(taken)) : '0;
  assign total = pending + flushed + PENDING_BITS'(incoming_drop) + PENDING_BITS'(late_drop_seen);

  // the event register holds the complement, so that the inverted output of the scan flop drives the pin
  logic prefetch_dropped_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_drop_seen <= 1'b0;
      pending <= '0;
      prefetch_dropped_n <= 1'b1;
    end else begin
      late_drop_seen <= late_drop;
      pending <= total - PENDING_BITS'(total != '0);
      prefetch_dropped_n <= (total == '0);
    end
  end

  assign event_prefetch_dropped = ~prefetch_dropped_n;

  // checks
  // the checks wait until the reset has been sampled once, because a netlist
  // simulation starts every register, the reset register too, at random
  logic checks_armed = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      checks_armed <= 1'b1;

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(taken && count == '0))
        else $error("prefetch taken from an empty queue");
      assert (32'(pending) + DEPTH + 2 < (1 << PENDING_BITS))
        else $error("dropped prefetch count near overflow");
    end
  end

endmodule
