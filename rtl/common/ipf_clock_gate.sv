module ipf_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  input  logic scan_en,
  output logic gated_clk
);

  // the domain reset opens the gate, so that gated registers see it
  logic open;

  assign open = enable | ~rst_n;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
