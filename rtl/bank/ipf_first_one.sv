module ipf_first_one #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] first,
  output logic             any
);

  localparam int LEVELS = $clog2(WIDTH);

  // prefix or of the request, log depth
  logic [WIDTH-1:0] prefix [LEVELS+1];

  assign prefix[0] = request;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    assign prefix[level+1] = prefix[level] | (prefix[level] << (1 << level));
  end

  assign first = request & ~(prefix[LEVELS] << 1);
  assign any = prefix[LEVELS][WIDTH-1];

endmodule
