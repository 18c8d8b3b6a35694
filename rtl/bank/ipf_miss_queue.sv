module ipf_miss_queue
  import ipf_pkg::*;
#(
  parameter int ENTRIES = 64
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  // new entries, in allocation order
  input  logic                                   push,
  input  logic [5:0]                             push_entry,
  input  logic [ENTRIES-1:0][BANK_LINE_BITS-1:0] entry_line,
  input  logic [ENTRIES-1:0]                     entry_prefetch,
  output logic [ENTRIES-1:0]                     sent,

  // to the top's queue, on credits
  output logic                                   miss_valid,
  output logic [BANK_LINE_BITS-1:0]              miss_line,
  output logic [5:0]                             miss_entry,
  output logic                                   miss_prefetch,
  input  logic                                   miss_credit
);

  localparam int CREDITS = 2;
  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  // allocations are registered on arrival, which keeps the count and pointers off the match path
  logic       pushed;
  logic [5:0] pushed_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pushed <= 1'b0;
    end else begin
      pushed <= push;
    end
  end

  always_ff @(posedge clk) begin
    pushed_entry <= push_entry;
  end

  // the read pointer is one-hot, so the head is read without a decoder
  logic [5:0]              queue [ENTRIES];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [ENTRIES-1:0]      read_hot;
  logic [COUNT_BITS-1:0]   count;
  logic [1:0]              credits;
  logic                    send;
  logic                    miss_valid_n;

  always_ff @(posedge clk) begin
    if (pushed) begin
      queue[write_pointer] <= pushed_entry;
    end
  end

  assign send = (count != '0) & (credits != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_hot <= ENTRIES'(1);
      count <= '0;
      credits <= 2'(CREDITS);
      miss_valid_n <= 1'b1;
    end else begin
      if (pushed) begin
        write_pointer <= (write_pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (send) begin
        read_hot <= {read_hot[ENTRIES-2:0], read_hot[ENTRIES-1]};
      end
      count <= count + COUNT_BITS'(pushed) - COUNT_BITS'(send);
      credits <= credits - 2'(send) + 2'(miss_credit);
      miss_valid_n <= ~send;
    end
  end

  // request word of the head entry
  logic [5:0]         head;
  logic [ENTRIES-1:0] head_hot;

  always_comb begin
    head = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (read_hot[index]) begin
        head |= queue[index];
      end
    end
  end

  assign head_hot = ENTRIES'(1) << head;
  assign sent = send ? head_hot : '0;

  logic [BANK_LINE_BITS-1:0] head_line;
  logic                      head_prefetch;

  always_comb begin
    head_line = '0;
    head_prefetch = 1'b0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (head_hot[index]) begin
        head_line |= entry_line[index];
        head_prefetch |= entry_prefetch[index];
      end
    end
  end

  // the output registers hold the complement, so that the inverted output of the scan flop drives the pin
  logic [BANK_LINE_BITS-1:0] miss_line_n;
  logic [5:0]                miss_entry_n;
  logic                      miss_prefetch_n;

  always_ff @(posedge clk) begin
    if (send) begin
      miss_line_n <= ~head_line;
      miss_entry_n <= ~head;
      miss_prefetch_n <= ~head_prefetch;
    end
  end

  assign miss_valid = ~miss_valid_n;
  assign miss_line = ~miss_line_n;
  assign miss_entry = ~miss_entry_n;
  assign miss_prefetch = ~miss_prefetch_n;

  // checks
  // the checks wait until the reset has been sampled once, because a netlist
  // simulation starts every register, the reset register too, at random
  logic checks_armed = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      checks_armed <= 1'b1;

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(pushed && count == COUNT_BITS'(ENTRIES)))
        else $error("miss queue overflow");
      assert (!(miss_credit && credits == 2'(CREDITS) && !send))
        else $error("miss credit returned beyond the two the bank holds");
    end
  end

endmodule
