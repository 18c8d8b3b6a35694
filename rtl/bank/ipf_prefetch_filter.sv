module ipf_prefetch_filter
  import ipf_pkg::*;
#(
  parameter int ENTRIES = 64
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // the prefetch one stage ahead of its check is compared here
  input  logic [BANK_LINE_BITS-1:0] lookup_line,

  // the prefetch being checked, and whether it is queued
  input  logic [BANK_LINE_BITS-1:0] check_line,
  input  logic                      push,
  input  logic                      clear,
  output logic                      hit
);

  localparam int INDEX_BITS = $clog2(ENTRIES);

  logic [ENTRIES-1:0]    valid;
  logic [ENTRIES-1:0]    same;
  logic [INDEX_BITS-1:0] pointer;
  logic [ENTRIES-1:0]    pointer_hot;

  assign pointer_hot = ENTRIES'(1) << pointer;

  // lines of the last ENTRIES prefetches queued, oldest overwritten first
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic                      line_clk;
    logic [BANK_LINE_BITS-1:0] line;

    ipf_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & pointer_hot[index]),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line <= check_line;
    end

    assign same[index] = valid[index] & (line == lookup_line);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid <= '0;
      pointer <= '0;
    end else if (push) begin
      valid <= valid | pointer_hot;
      pointer <= (pointer == INDEX_BITS'(ENTRIES - 1)) ? '0 : pointer + 1'b1;
    end
  end

  // the compare is registered, so the slot under the pointer is kept apart: the prefetch
  // being checked may overwrite it at the same edge, and its own line is compared directly
  logic                      hit_other;
  logic                      hit_pointer;
  logic                      pushed;
  logic [BANK_LINE_BITS-1:0] pushed_line;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      hit_other <= 1'b0;
      hit_pointer <= 1'b0;
      pushed <= 1'b0;
    end else begin
      hit_other <= |(same & ~pointer_hot);
      hit_pointer <= |(same & pointer_hot);
      pushed <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      pushed_line <= check_line;
    end
  end

  assign hit = hit_other | (hit_pointer & ~pushed) | (pushed & (pushed_line == check_line));

endmodule
