module ipf_round_robin #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant,
  output logic             any
);

  // requests above the last grant go first
  logic [WIDTH-1:0] above;
  logic [WIDTH-1:0] high_first;
  logic             high_any;
  logic [WIDTH-1:0] low_first;

  ipf_first_one #(.WIDTH(WIDTH)) u_high (
    .request (request & above),
    .first   (high_first),
    .any     (high_any)
  );

  ipf_first_one #(.WIDTH(WIDTH)) u_low (
    .request (request),
    .first   (low_first),
    .any     (any)
  );

  assign grant = high_any ? high_first : low_first;

  // bits above the grant, as a log-depth prefix or
  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] prefix [LEVELS+1];

  assign prefix[0] = grant << 1;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    assign prefix[level+1] = prefix[level] | (prefix[level] << (1 << level));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above <= '0;
    end else if (advance && any) begin
      above <= prefix[LEVELS];
    end
  end

endmodule
