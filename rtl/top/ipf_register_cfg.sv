module ipf_register_cfg (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_rst_pin_n,

  // register port pins
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // handshake with the core side; the request word is held while request is high
  output logic        request,
  output logic        request_write,
  output logic [11:0] request_addr,
  output logic [31:0] request_wdata,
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

  always_ff @(posedge cfg_clk) begin
    if (!request && cfg_req && !ack_sync) begin
      request_write <= cfg_write;
      request_addr <= cfg_addr;
      request_wdata <= cfg_wdata;
    end
  end

  // the core holds its read data while its acknowledge is high
  always_ff @(posedge cfg_clk) begin
    if (request && ack_sync && !cfg_ack) begin
      cfg_rdata <= core_rdata;
    end
  end

endmodule
