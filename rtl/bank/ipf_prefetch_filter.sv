module ipf_prefetch_filter
  import ipf_pkg::*;
#(
  parameter int ENTRIES = 64
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [BANK_LINE_BITS-1:0] lookup_line,
  input  logic                      push,
  input  logic                      clear,
  output logic                      hit
);

  localparam int INDEX_BITS = $clog2(ENTRIES);

  logic [ENTRIES-1:0]        valid;
  logic [ENTRIES-1:0]        same;
  logic [INDEX_BITS-1:0]     pointer;

  // lines of the last ENTRIES prefetches queued, oldest overwritten first
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic line_clk;

    ipf_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (pointer == INDEX_BITS'(index))),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (line_clk)
    );

    logic [BANK_LINE_BITS-1:0] line;

    always_ff @(posedge line_clk) begin
      line <= lookup_line;
    end

    assign same[index] = valid[index] & (line == lookup_line);
  end

  assign hit = |same;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid <= '0;
      pointer <= '0;
    end else if (push) begin
      valid[pointer] <= 1'b1;
      pointer <= (pointer == INDEX_BITS'(ENTRIES - 1)) ? '0 : pointer + 1'b1;
    end
  end

endmodule
