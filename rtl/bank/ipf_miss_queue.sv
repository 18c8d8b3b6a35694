module ipf_miss_queue
  import ipf_pkg::*;
#(
  parameter int ENTRIES = 64
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  // new entries in allocation order
  // the tail slot is written in every cycle and kept only on push, so that push stays off the slot enables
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

  logic [5:0]              queue [ENTRIES];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [1:0]              credits;
  logic                    send;

  always_ff @(posedge clk) begin
    if (count != COUNT_BITS'(ENTRIES)) begin
      queue[write_pointer] <= push_entry;
    end
  end

  assign send = (count != '0) & (credits != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credits <= 2'(CREDITS);
      miss_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (send) begin
        read_pointer <= (read_pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(send);
      credits <= credits - 2'(send) + 2'(miss_credit);
      miss_valid <= send;
    end
  end

  // request word of the head entry
  logic [5:0]         head;
  logic [ENTRIES-1:0] head_hot;

  always_comb begin
    head = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (read_pointer == POINTER_BITS'(index)) begin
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

  always_ff @(posedge clk) begin
    if (send) begin
      miss_line <= head_line;
      miss_entry <= head;
      miss_prefetch <= head_prefetch;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && count == COUNT_BITS'(ENTRIES)))
        else $error("miss queue overflow");
      assert (!(miss_credit && credits == 2'(CREDITS) && !send))
        else $error("miss credit returned beyond the two the bank holds");
    end
  end

endmodule
