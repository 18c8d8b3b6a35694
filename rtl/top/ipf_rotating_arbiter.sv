module ipf_rotating_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] above;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_lower;
  logic [WIDTH-1:0] request_lower;

  // bit i of the result is set when any bit below i is set (Brent-Kung prefix)
  function automatic logic [WIDTH-1:0] lower_any(input logic [WIDTH-1:0] value);
    logic [WIDTH-1:0] prefix;
    prefix = value;
    for (int span = 1; span < WIDTH; span = span * 2) begin
      for (int bit_index = 2 * span - 1; bit_index < WIDTH; bit_index += 2 * span) begin
        prefix[bit_index] = prefix[bit_index] | prefix[bit_index - span];
      end
    end
    for (int span = WIDTH / 4; span >= 1; span = span / 2) begin
      for (int bit_index = 3 * span - 1; bit_index < WIDTH; bit_index += 2 * span) begin
        prefix[bit_index] = prefix[bit_index] | prefix[bit_index - span];
      end
    end
    return prefix << 1;
  endfunction

  // requests above the last grant go first
  assign masked = request & above;
  assign masked_lower = lower_any(masked);
  assign request_lower = lower_any(request);
  assign grant = (|masked) ? (masked & ~masked_lower) : (request & ~request_lower);

  // the bits above a grant are the bits above the first request it came from
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above <= '0;
    end else if (advance && (request != '0)) begin
      above <= (|masked) ? masked_lower : request_lower;
    end
  end

endmodule
