module ipf_register_cfg (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_rst_pin_n,

  // register port pins
  input  logic        cfg_req,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // handshake with the core side
  output logic        request,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic ack_sync;

  ipf_sync u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (core_ack),
    .q     (ack_sync)
  );

  // a new request goes to the core only once its acknowledge has been seen
  // low, so that an acknowledge still on its way after a reset is never
  // taken for the new request
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      request <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      request <= request ? cfg_req : (cfg_req & ~ack_sync);
      cfg_ack <= cfg_rst_pin_n & request & ack_sync;
    end
  end

  // the core holds its read data while its acknowledge is high
  always_ff @(posedge cfg_clk) begin
    if (request && ack_sync && !cfg_ack) begin
      cfg_rdata <= core_rdata;
    end
  end

endmodule
