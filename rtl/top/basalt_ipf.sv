module basalt_ipf
  import ipf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      cfg_clk,
  input  logic                      cfg_rst_n,

  // fetch port 0
  output logic                      fetch0_rsp_valid,
  output logic [WAVE_BITS-1:0]      fetch0_rsp_wave,
  output logic [LINE_BITS-1:0]      fetch0_rsp_line,
  input  logic                      fetch0_req_valid,
  output logic                      fetch0_req_ready,
  input  logic [LINE_ADDR_BITS-1:0] fetch0_req_addr,
  input  logic [WAVE_BITS-1:0]      fetch0_req_wave,

  // fetch port 1
  output logic                      fetch1_rsp_valid,
  output logic [WAVE_BITS-1:0]      fetch1_rsp_wave,
  output logic [LINE_BITS-1:0]      fetch1_rsp_line,
  input  logic                      fetch1_req_valid,
  output logic                      fetch1_req_ready,
  input  logic [LINE_ADDR_BITS-1:0] fetch1_req_addr,
  input  logic [WAVE_BITS-1:0]      fetch1_req_wave,

  // fetch port 2
  output logic                      fetch2_rsp_valid,
  output logic [WAVE_BITS-1:0]      fetch2_rsp_wave,
  output logic [LINE_BITS-1:0]      fetch2_rsp_line,
  input  logic                      fetch2_req_valid,
  output logic                      fetch2_req_ready,
  input  logic [LINE_ADDR_BITS-1:0] fetch2_req_addr,
  input  logic [WAVE_BITS-1:0]      fetch2_req_wave,

  // fetch port 3
  output logic                      fetch3_rsp_valid,
  output logic [WAVE_BITS-1:0]      fetch3_rsp_wave,
  output logic [LINE_BITS-1:0]      fetch3_rsp_line,
  input  logic                      fetch3_req_valid,
  output logic                      fetch3_req_ready,
  input  logic [LINE_ADDR_BITS-1:0] fetch3_req_addr,
  input  logic [WAVE_BITS-1:0]      fetch3_req_wave,

  // l2 request
  output logic                      l2_req_valid,
  output logic [L2_REQ_BITS-1:0]    l2_req_data,
  input  logic                      l2_req_credit,

  // l2 fill
  input  logic                      l2_fill_valid,
  input  logic [FILL_ID_BITS-1:0]   l2_fill_id,
  input  logic                      l2_fill_beat,
  input  logic [BEAT_BITS-1:0]      l2_fill_data,

  // wave launch
  input  logic                      launch_valid,
  output logic                      launch_ready,
  input  logic [WAVE_BITS-1:0]      launch_wave,
  input  logic [HINT_INDEX_BITS-1:0] launch_hint,

  // register port, cfg_clk domain
  input  logic                      cfg_req,
  input  logic                      cfg_write,
  input  logic [11:0]               cfg_addr,
  input  logic [31:0]               cfg_wdata,
  output logic                      cfg_ack,
  output logic [31:0]               cfg_rdata,

  // scan: chains 0 to 3 core, 4 config, 5 + 4 * bank + chain for the banks
  input  logic                      scan_en,
  input  logic [20:0]               scan_in,
  output logic [20:0]               scan_out
);

endmodule
