module ipf_return_path
  import ipf_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // slots as granted, to predict where each bank's result goes
  input  logic [BANKS-1:0]                      slot_valid,
  input  logic [BANKS-1:0][1:0]                 slot_kind,
  input  logic [BANKS-1:0][1:0]                 slot_port,

  // bank results after edge 5
  input  logic [BANKS-1:0]                      rsp_valid,
  input  logic [BANKS-1:0]                      rsp_retry,
  input  logic [BANKS-1:0][1:0]                 rsp_port,
  input  logic [BANKS-1:0][WAVE_BITS-1:0]       rsp_wave,
  input  logic [BANKS-1:0][LINE_BITS-1:0]       rsp_line,

  // fetch port outputs
  output logic [PORTS-1:0]                      out_valid,
  output logic [PORTS-1:0][WAVE_BITS-1:0]       out_wave,
  output logic [PORTS-1:0][LINE_BITS-1:0]       out_line
);

  localparam int STAGES = 4;

  logic [STAGES-1:0][BANKS-1:0]          lookup_valid;
  logic [STAGES-1:0][BANKS-1:0][1:0]     lookup_port;
  logic [BANKS-1:0][PORTS-1:0]           route;
  logic [PORTS-1:0][BANKS-1:0]           select;
  logic [PORTS-1:0]                      return_load;
  logic [PORTS-1:0]                      return_clk;
  logic [PORTS-1:0]                      return_valid;
  logic [PORTS-1:0][WAVE_BITS-1:0]       return_wave;
  logic [PORTS-1:0][LINE_BITS-1:0]       return_line;
  logic [PORTS-1:0]                      output_clk;
  logic [BANKS-1:0][PORTS-1:0]           answer;

  // every bank answers at edge 5 for the slot granted at edge 1, so the
  // crossbar select is made from the grant four edges ahead and arrives from
  // a register, one-hot, in front of the 519-bit fan-out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= '0;
      route <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        lookup_valid[0][bank] <= slot_valid[bank] & (slot_kind[bank] != SLOT_FILL);
        route[bank] <= {PORTS{lookup_valid[STAGES-1][bank]}} & (PORTS'(1) << lookup_port[STAGES-1][bank]);
      end
      for (int stage = 1; stage < STAGES; stage++) begin
        lookup_valid[stage] <= lookup_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    lookup_port[0] <= slot_port;
    for (int stage = 1; stage < STAGES; stage++) begin
      lookup_port[stage] <= lookup_port[stage-1];
    end
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        select[port][bank] = route[bank][port];
      end
      return_load[port] = |select[port];
    end
  end

  // return register, between the banks and the port pins
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic [WAVE_BITS-1:0] crossbar_wave;
    logic [LINE_BITS-1:0] crossbar_line;
    logic [WAVE_BITS-1:0] wave;
    logic [LINE_BITS-1:0] line;

    ipf_clock_gate u_return_gate (
      .clk       (clk),
      .enable    (return_load[port]),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (return_clk[port])
    );

    always_ff @(posedge return_clk[port]) begin
      crossbar_wave <= ({WAVE_BITS{select[port][0]}} & rsp_wave[0])
                     | ({WAVE_BITS{select[port][1]}} & rsp_wave[1])
                     | ({WAVE_BITS{select[port][2]}} & rsp_wave[2])
                     | ({WAVE_BITS{select[port][3]}} & rsp_wave[3]);
      crossbar_line <= ({LINE_BITS{select[port][0]}} & rsp_line[0])
                     | ({LINE_BITS{select[port][1]}} & rsp_line[1])
                     | ({LINE_BITS{select[port][2]}} & rsp_line[2])
                     | ({LINE_BITS{select[port][3]}} & rsp_line[3]);
    end

    assign return_wave[port] = crossbar_wave;
    assign return_line[port] = crossbar_line;

    // output register, under the port pins
    ipf_clock_gate u_output_gate (
      .clk       (clk),
      .enable    (return_valid[port]),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (output_clk[port])
    );

    always_ff @(posedge output_clk[port]) begin
      wave <= return_wave[port];
      line <= return_line[port];
    end

    assign out_wave[port] = wave;
    assign out_line[port] = line;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
      out_valid <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        return_valid[port] <= |(select[port] & rsp_valid & ~rsp_retry);
      end
      out_valid <= return_valid;
    end
  end

  // checks: the bank answers exactly where the grant said, and no port
  // receives two lines in one cycle
  // the checks wait until the reset has been sampled once, because a netlist
  // simulation starts every register, the reset register too, at random
  logic checks_armed = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      checks_armed <= 1'b1;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      answer[bank] = {PORTS{rsp_valid[bank] & ~rsp_retry[bank]}} & (PORTS'(1) << rsp_port[bank]);
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_check_bank
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) rsp_valid[bank] |-> route[bank] == (PORTS'(1) << rsp_port[bank]))
      else $error("bank result off its predicted cycle or port");
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_check_port
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) $onehot0({answer[3][port], answer[2][port], answer[1][port], answer[0][port]}))
      else $error("two banks return to one port in one cycle");
  end

endmodule
