module ipf_bank
  import ipf_pkg::*;
#(
  parameter int MISS_ENTRIES = 64
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // slot from the arbiter, loaded into the bank input register
  input  logic                      slot_valid,
  input  logic [1:0]                slot_kind,
  input  logic [1:0]                slot_port,
  input  logic [WAVE_BITS-1:0]      slot_wave,
  input  logic [BANK_LINE_BITS-1:0] slot_line,

  // offers, from registers
  output logic                      offer_fill,
  output logic [PORTS-1:0]          offer_replay,

  // lookup result at edge 5
  output logic                      rsp_valid,
  output logic                      rsp_retry,
  output logic [1:0]                rsp_port,
  output logic [WAVE_BITS-1:0]      rsp_wave,
  output logic [LINE_BITS-1:0]      rsp_line,
  output logic                      entry_freed,
  output logic                      walking,

  // prefetches from the stream file
  input  logic                      prefetch_valid,
  input  logic [BANK_LINE_BITS-1:0] prefetch_line,

  // invalidate all
  input  logic                      inval_req,
  output logic                      inval_done,

  // misses to the top's l2 queue
  output logic                      miss_valid,
  output logic [BANK_LINE_BITS-1:0] miss_line,
  output logic [5:0]                miss_entry,
  output logic                      miss_prefetch,
  input  logic                      miss_credit,

  // fill beats from the top's fill register
  input  logic                      fill_valid,
  input  logic                      fill_beat,
  input  logic [5:0]                fill_entry,
  input  logic [BEAT_BITS-1:0]      fill_data,

  // counter events
  output logic                      event_hit,
  output logic                      event_miss,
  output logic                      event_merge,
  output logic                      event_prefetch_taken,
  output logic                      event_prefetch_dropped,
  output logic                      event_fill_dropped,

  // scan, stitched after synthesis
  input  logic                      scan_en,
  input  logic [3:0]                scan_in,
  output logic [3:0]                scan_out
);

  assign scan_out = '0;

endmodule
