`timescale 1ps / 1ps

module scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 21;
`else
  localparam int CHAINS = 4;
`endif
  localparam int PATTERN_BITS = 128;
  localparam int HALF_PERIOD = 5000;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;
  logic rst_n = 1'b1;

  always #HALF_PERIOD clk = ~clk;

`ifdef SCAN_TOP
  logic cfg_clk;
  logic cfg_rst_n = 1'b1;
  assign cfg_clk = clk;
  logic fetch0_req_valid = '0, fetch1_req_valid = '0, fetch2_req_valid = '0, fetch3_req_valid = '0;
  logic [33:0] fetch0_req_addr = '0, fetch1_req_addr = '0, fetch2_req_addr = '0, fetch3_req_addr = '0;
  logic [5:0] fetch0_req_wave = '0, fetch1_req_wave = '0, fetch2_req_wave = '0, fetch3_req_wave = '0;
  wire fetch0_req_ready, fetch1_req_ready, fetch2_req_ready, fetch3_req_ready;
  wire fetch0_rsp_valid, fetch1_rsp_valid, fetch2_rsp_valid, fetch3_rsp_valid;
  wire [5:0] fetch0_rsp_wave, fetch1_rsp_wave, fetch2_rsp_wave, fetch3_rsp_wave;
  wire [511:0] fetch0_rsp_line, fetch1_rsp_line, fetch2_rsp_line, fetch3_rsp_line;
  wire l2_req_valid;
  wire [63:0] l2_req_data;
  logic l2_req_credit = '0, l2_fill_valid = '0, l2_fill_beat = '0;
  logic [7:0] l2_fill_id = '0;
  logic [255:0] l2_fill_data = '0;
  logic launch_valid = '0;
  wire launch_ready;
  logic [5:0] launch_wave = '0;
  logic [8:0] launch_hint = '0;
  logic cfg_req = '0, cfg_write = '0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;

  basalt_ipf dut (.*);
`else
  logic slot_valid = '0;
  logic [1:0] slot_kind = '0, slot_port = '0;
  logic [5:0] slot_wave = '0;
  logic [31:0] slot_line = '0;
  wire offer_fill;
  wire [3:0] offer_replay;
  wire rsp_valid, rsp_retry;
  wire [1:0] rsp_port;
  wire [5:0] rsp_wave;
  wire [511:0] rsp_line;
  wire entry_freed, walking;
  logic prefetch_valid = '0;
  logic [31:0] prefetch_line = '0;
  logic inval_req = '0;
  wire inval_done;
  wire miss_valid;
  wire [31:0] miss_line;
  wire [5:0] miss_entry;
  wire miss_prefetch;
  logic miss_credit = '0, fill_valid = '0, fill_beat = '0;
  logic [5:0] fill_entry = '0;
  logic [255:0] fill_data = '0;
  wire event_hit, event_miss, event_merge, event_prefetch_taken, event_prefetch_dropped, event_fill_dropped;

  ipf_bank dut (.*);
`endif

  // every flop starts unknown, so a chain's output turns known when the flush has passed its length
  int flops_expected;
  int max_cycles;
  string polarity;
  int length [CHAINS];
  logic inverts [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];
  bit history [CHAINS][$];
  int cycle = 0;
  bit pattern_on [CHAINS];

  function automatic bit next_bit(int chain, int step);
    int unsigned mixed;
    mixed = (step * 32'h9e3779b1) ^ (chain * 32'h85ebca6b) ^ 32'h5bd1e995;
    mixed = mixed ^ (mixed >> 15);
    return mixed[7] ^ mixed[19];
  endfunction

  initial begin
    if (!$value$plusargs("flops=%d", flops_expected)) begin
      $fatal(1, "scan: +flops=N is required");
    end
    if (!$value$plusargs("polarity=%s", polarity)) begin
      $fatal(1, "scan: +polarity=parity, inverting or true is required");
    end
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      max_cycles = 2 * flops_expected + PATTERN_BITS + 100;
    end
    foreach (length[chain]) begin
      length[chain] = -1;
      errors[chain] = 0;
      checked[chain] = 0;
      pattern_on[chain] = 0;
    end
  end

  // inputs change at the falling edge, outputs are read just before it
  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0 && !$isunknown(scan_out[chain])) begin
        length[chain] = cycle;
        inverts[chain] = scan_out[chain];
        pattern_on[chain] = cycle > 0;
        history[chain].delete();
      end else if (pattern_on[chain] && history[chain].size() >= length[chain] && checked[chain] < PATTERN_BITS) begin
        bit sent;
        checked[chain]++;
        sent = history[chain][history[chain].size() - length[chain]];
        if (scan_out[chain] !== (sent ^ inverts[chain])) begin
          if (errors[chain] < 3) begin
            $display("chain %0d: bit %0d came out as %b, expected %b", chain,
                     history[chain].size() - length[chain], scan_out[chain], sent ^ inverts[chain]);
          end
          errors[chain]++;
        end
      end
    end
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit value;
      value = pattern_on[chain] ? next_bit(chain, history[chain].size()) : 1'b0;
      scan_in[chain] = value;
      if (pattern_on[chain]) begin
        history[chain].push_back(value);
      end
    end
    cycle++;
  end

  initial begin
    int done;
    do begin
      @(posedge clk);
      done = 1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 0 || (pattern_on[chain] && checked[chain] < PATTERN_BITS)) begin
          done = 0;
        end
      end
    end while (!done && cycle < max_cycles);
    report();
    $finish;
  end

  function automatic void report();
    int failures;
    int total;
    failures = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string expected;
      bit ok;
      if (length[chain] < 0) begin
        $display("MISS  chain %-3d  %28s  limit turns known within %0d cycles", chain, "output stays unknown",
                 max_cycles);
        failures++;
        continue;
      end
      total += length[chain];
      if (polarity == "parity") begin
        expected = length[chain] % 2 ? "inverting" : "true";
      end else begin
        expected = polarity;
      end
      ok = errors[chain] == 0 && checked[chain] == PATTERN_BITS && length[chain] > 0
           && (inverts[chain] ? "inverting" : "true") == expected;
      $display("%-4s  chain %-3d  %5d stages, %-9s, %3d of %0d bits wrong  limit 0 of %0d wrong, %s", ok ? "ok" : "MISS",
               chain, length[chain], inverts[chain] ? "inverting" : "true",
               errors[chain], checked[chain], PATTERN_BITS, expected);
      if (!ok) begin
        failures++;
      end
    end
    $display("%-4s  %-20s  %12d stages  limit %0d scan flops", total == flops_expected ? "ok" : "MISS",
             "all chains", total, flops_expected);
    if (total != flops_expected) begin
      failures++;
    end
    if (failures != 0) begin
      $fatal(1, "scan: %0d items missed", failures);
    end
    $display("scan: pass, %0d chains, %0d stages, %0d cycles", CHAINS, total, cycle);
  endfunction

endmodule
