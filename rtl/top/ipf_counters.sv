module ipf_counters
  import ipf_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  // one-cycle bank events
  input  logic [BANKS-1:0][COUNTERS_PER_BANK-1:0] events,

  // read select, held through the access
  input  logic [1:0]                              read_bank,
  input  logic [2:0]                              read_counter,
  output logic [31:0]                             read_data
);

  logic [BANKS-1:0][COUNTERS_PER_BANK-1:0]         event_seen;
  logic [BANKS-1:0][COUNTERS_PER_BANK-1:0]         count_clk;
  logic [BANKS-1:0][COUNTERS_PER_BANK-1:0][31:0]   count;

  // events are registered on arrival from the bank pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_seen <= '0;
    end else begin
      event_seen <= events;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar index = 0; index < COUNTERS_PER_BANK; index++) begin : g_counter
      ipf_clock_gate u_gate (
        .clk       (clk),
        .enable    (event_seen[bank][index]),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (count_clk[bank][index])
      );

      logic [31:0] value;

      always_ff @(posedge count_clk[bank][index]) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= value + 1'b1;
        end
      end

      assign count[bank][index] = value;
    end
  end

  // counters 6 and 7 of each bank read 0
  always_ff @(posedge clk) begin
    if (read_counter < 3'(COUNTERS_PER_BANK)) begin
      read_data <= count[read_bank][read_counter];
    end else begin
      read_data <= '0;
    end
  end

endmodule
