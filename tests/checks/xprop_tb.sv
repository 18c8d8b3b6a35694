`timescale 1ps / 100fs

module xprop_tb;
  import ipf_pkg::*;

  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_EDGES = 3;
  localparam int WAIT_LIMIT = 600;
  localparam int FILL_DELAY = 12;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic [3:0]                      req_valid = '0;
  logic [LINE_ADDR_BITS-1:0]       req_addr [4];
  logic [WAVE_BITS-1:0]            req_wave [4];
  wire  [3:0]                      req_ready;
  wire  [3:0]                      rsp_valid;
  wire  [WAVE_BITS-1:0]            rsp_wave [4];
  wire  [LINE_BITS-1:0]            rsp_line [4];

  wire                             l2_req_valid;
  wire  [L2_REQ_BITS-1:0]          l2_req_data;
  logic                            l2_req_credit = 1'b0;
  logic                            l2_fill_valid = 1'b0;
  logic [FILL_ID_BITS-1:0]         l2_fill_id;
  logic                            l2_fill_beat;
  logic [BEAT_BITS-1:0]            l2_fill_data;

  logic                            launch_valid = 1'b0;
  wire                             launch_ready;
  logic [WAVE_BITS-1:0]            launch_wave;
  logic [HINT_INDEX_BITS-1:0]      launch_hint;

  logic                            cfg_req = 1'b0;
  logic                            cfg_write;
  logic [11:0]                     cfg_addr;
  logic [31:0]                     cfg_wdata;
  wire                             cfg_ack;
  wire  [31:0]                     cfg_rdata;

  logic                            scan_en = 1'b0;
  logic [20:0]                     scan_in = '0;
  wire  [20:0]                     scan_out;

  // payload inputs go unknown while their valid is low with +xidle
  bit xidle;
  bit cfg_reading;

  always #425.5 clk = ~clk;

  initial begin
    #1234;
    forever #2500 cfg_clk = ~cfg_clk;
  end

  basalt_ipf dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .fetch0_rsp_valid (rsp_valid[0]),
    .fetch0_rsp_wave  (rsp_wave[0]),
    .fetch0_rsp_line  (rsp_line[0]),
    .fetch0_req_valid (req_valid[0]),
    .fetch0_req_ready (req_ready[0]),
    .fetch0_req_addr  (req_addr[0]),
    .fetch0_req_wave  (req_wave[0]),
    .fetch1_rsp_valid (rsp_valid[1]),
    .fetch1_rsp_wave  (rsp_wave[1]),
    .fetch1_rsp_line  (rsp_line[1]),
    .fetch1_req_valid (req_valid[1]),
    .fetch1_req_ready (req_ready[1]),
    .fetch1_req_addr  (req_addr[1]),
    .fetch1_req_wave  (req_wave[1]),
    .fetch2_rsp_valid (rsp_valid[2]),
    .fetch2_rsp_wave  (rsp_wave[2]),
    .fetch2_rsp_line  (rsp_line[2]),
    .fetch2_req_valid (req_valid[2]),
    .fetch2_req_ready (req_ready[2]),
    .fetch2_req_addr  (req_addr[2]),
    .fetch2_req_wave  (req_wave[2]),
    .fetch3_rsp_valid (rsp_valid[3]),
    .fetch3_rsp_wave  (rsp_wave[3]),
    .fetch3_rsp_line  (rsp_line[3]),
    .fetch3_req_valid (req_valid[3]),
    .fetch3_req_ready (req_ready[3]),
    .fetch3_req_addr  (req_addr[3]),
    .fetch3_req_wave  (req_wave[3]),
    .l2_req_valid     (l2_req_valid),
    .l2_req_data      (l2_req_data),
    .l2_req_credit    (l2_req_credit),
    .l2_fill_valid    (l2_fill_valid),
    .l2_fill_id       (l2_fill_id),
    .l2_fill_beat     (l2_fill_beat),
    .l2_fill_data     (l2_fill_data),
    .launch_valid     (launch_valid),
    .launch_ready     (launch_ready),
    .launch_wave      (launch_wave),
    .launch_hint      (launch_hint),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // idle payloads
  function automatic void idle_fetch(int port);
    req_addr[port] = xidle ? 'x : '0;
    req_wave[port] = xidle ? 'x : '0;
  endfunction

  initial begin
    xidle = $test$plusargs("xidle");
    for (int port = 0; port < 4; port++) begin
      idle_fetch(port);
    end
    l2_fill_id = xidle ? 'x : '0;
    l2_fill_beat = xidle ? 'x : '0;
    l2_fill_data = xidle ? 'x : '0;
    launch_wave = xidle ? 'x : '0;
    launch_hint = xidle ? 'x : '0;
    cfg_write = xidle ? 'x : '0;
    cfg_addr = xidle ? 'x : '0;
    cfg_wdata = xidle ? 'x : '0;
  end

  // unknown values, counted per output after each reset register has acted
  int core_edges = 0;
  int cfg_edges = 0;
  int core_checked = 0;
  int cfg_checked = 0;
  int unknown [string];
  int floating_scan = 0;
  int unknown_scan = 0;

  function automatic void count(string name, logic value);
    if (!unknown.exists(name)) begin
      unknown[name] = 0;
    end
    if ($isunknown(value)) begin
      if (unknown[name] < 3) begin
        $display("unknown: %s is %b at %0t ps", name, value, $time);
      end
      unknown[name]++;
    end
  endfunction

  function automatic void count_bus(string name, logic [LINE_BITS-1:0] value);
    if (!unknown.exists(name)) begin
      unknown[name] = 0;
    end
    if ($isunknown(value)) begin
      if (unknown[name] < 3) begin
        $display("unknown: %s has unknown bits at %0t ps", name, $time);
      end
      unknown[name]++;
    end
  endfunction

  always @(posedge clk) begin
    core_edges <= core_edges + 1;
  end

  always @(posedge cfg_clk) begin
    cfg_edges <= cfg_edges + 1;
  end

  // outputs change after the rising edge, so they are sampled at the falling one
  always @(negedge clk) begin
    if (core_edges >= SETTLE_EDGES) begin
      core_checked++;
      for (int port = 0; port < 4; port++) begin
        count($sformatf("fetch%0d_req_ready", port), req_ready[port]);
        count($sformatf("fetch%0d_rsp_valid", port), rsp_valid[port]);
        if (rsp_valid[port] === 1'b1) begin
          count_bus($sformatf("fetch%0d_rsp_wave while valid", port), LINE_BITS'(rsp_wave[port]));
          count_bus($sformatf("fetch%0d_rsp_line while valid", port), rsp_line[port]);
        end
      end
      count("l2_req_valid", l2_req_valid);
      if (l2_req_valid === 1'b1) begin
        count_bus("l2_req_data while valid", LINE_BITS'(l2_req_data));
      end
      count("launch_ready", launch_ready);
      for (int chain = 0; chain < 21; chain++) begin
        if (scan_out[chain] === 1'bz) begin
          floating_scan++;
        end else if (scan_out[chain] === 1'bx) begin
          unknown_scan++;
        end
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_edges >= SETTLE_EDGES) begin
      cfg_checked++;
      count("cfg_ack", cfg_ack);
      if (cfg_ack === 1'b1 && cfg_reading) begin
        count_bus("cfg_rdata while acknowledged", LINE_BITS'(cfg_rdata));
      end
    end
  end

`ifdef XPROP_INJECT
  // bad input for the check's own test: one control output goes unknown for a cycle
  initial begin
    wait (core_edges == 200);
    @(posedge clk);
    #1;
    force dut.launch_ready = 1'bx;
    @(posedge clk);
    #1;
    release dut.launch_ready;
  end
`endif

  // l2 side: a credit back and a two-beat fill for every request
  int requests = 0;
  int fills = 0;
  logic [FILL_ID_BITS-1:0] pending_id [$];
  int pending_at [$];

  always @(posedge clk) begin
    if (l2_req_valid === 1'b1) begin
      pending_id.push_back(l2_req_data[41:34]);
      pending_at.push_back(core_edges + FILL_DELAY);
      requests++;
    end
  end

  initial begin
    wait (rst_n === 1'b1);
    forever begin
      @(posedge clk);
      #1;
      l2_req_credit = 1'b0;
      if (pending_id.size() != 0 && core_edges >= pending_at[0]) begin
        logic [FILL_ID_BITS-1:0] id;
        id = pending_id.pop_front();
        void'(pending_at.pop_front());
        for (int beat = 0; beat < 2; beat++) begin
          l2_fill_valid = 1'b1;
          l2_fill_id = id;
          l2_fill_beat = beat[0];
          l2_fill_data = {8{id, beat[7:0], 16'hc0de}};
          l2_req_credit = (beat == 0);
          @(posedge clk);
          #1;
        end
        l2_fill_valid = 1'b0;
        l2_fill_id = xidle ? 'x : '0;
        l2_fill_beat = xidle ? 'x : '0;
        l2_fill_data = xidle ? 'x : '0;
        l2_req_credit = 1'b0;
        fills++;
      end
    end
  end

  // transfers
  int taken = 0;
  int responses = 0;
  int stalls = 0;

  always @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (rsp_valid[port] === 1'b1) begin
        responses++;
      end
    end
  end

  task automatic fetch(int port, logic [LINE_ADDR_BITS-1:0] address, logic [WAVE_BITS-1:0] wave);
    int waited;
    @(posedge clk);
    #1;
    req_valid[port] = 1'b1;
    req_addr[port] = address;
    req_wave[port] = wave;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (req_ready[port] !== 1'b1 && waited < WAIT_LIMIT);
    if (waited >= WAIT_LIMIT) begin
      $display("stall: fetch port %0d took no request in %0d cycles", port, WAIT_LIMIT);
      stalls++;
    end else begin
      taken++;
    end
    #1;
    req_valid[port] = 1'b0;
    idle_fetch(port);
  endtask

  task automatic launch(logic [WAVE_BITS-1:0] wave, logic [HINT_INDEX_BITS-1:0] hint);
    int waited;
    @(posedge clk);
    #1;
    launch_valid = 1'b1;
    launch_wave = wave;
    launch_hint = hint;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (launch_ready !== 1'b1 && waited < WAIT_LIMIT);
    if (waited >= WAIT_LIMIT) begin
      $display("stall: no launch taken in %0d cycles", WAIT_LIMIT);
      stalls++;
    end else begin
      taken++;
    end
    #1;
    launch_valid = 1'b0;
    launch_wave = xidle ? 'x : '0;
    launch_hint = xidle ? 'x : '0;
  endtask

  task automatic register_access(logic write, logic [11:0] address, logic [31:0] data);
    int waited;
    @(posedge cfg_clk);
    #1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_reading = !write;
    cfg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < WAIT_LIMIT / 4);
    if (waited >= WAIT_LIMIT / 4) begin
      $display("stall: no acknowledge for register 0x%03h", address);
      stalls++;
    end else begin
      taken++;
    end
    #1;
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < WAIT_LIMIT / 4);
    #1;
    cfg_reading = 1'b0;
    cfg_write = xidle ? 'x : '0;
    cfg_addr = xidle ? 'x : '0;
    cfg_wdata = xidle ? 'x : '0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  function automatic logic [LINE_ADDR_BITS-1:0] line_of(int bank, int set, int tag);
    return {TAG_BITS'(tag), 6'(set), 2'(bank)};
  endfunction

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #1;
    cfg_rst_n = 1'b1;
    rst_n = 1'b1;

    // tag walk, then idle
    idle(150);

    // register port: a hint, the control register, status
    register_access(1'b1, 12'h000, 32'h0000_1000);
    register_access(1'b1, 12'h001, 32'h0000_0010);
    register_access(1'b1, REG_CONTROL, 32'h0000_0041);
    register_access(1'b0, REG_STATUS, '0);
    register_access(1'b0, 12'h001, '0);

    // a launch and a miss on every port
    launch(6'd1, 9'd0);
    fork
      fetch(0, line_of(0, 3, 'h100), 6'd8);
      fetch(1, line_of(1, 3, 'h100), 6'd9);
      fetch(2, line_of(2, 4, 'h200), 6'd10);
      fetch(3, line_of(3, 5, 'h300), 6'd11);
    join
    idle(120);

    // the same lines again, now hits
    fork
      fetch(0, line_of(0, 3, 'h100), 6'd12);
      fetch(1, line_of(1, 3, 'h100), 6'd13);
      fetch(2, line_of(2, 4, 'h200), 6'd14);
      fetch(3, line_of(3, 5, 'h300), 6'd15);
    join
    idle(60);
    register_access(1'b0, REG_COUNTER_BASE, '0);
    idle(200);
    report();
    $finish;
  end

  function automatic void report();
    int failures;
    failures = 0;
    foreach (unknown[name]) begin
      $display("%-4s  %-40s  %8d unknown cycles  limit 0", unknown[name] == 0 ? "ok" : "MISS", name, unknown[name]);
      if (unknown[name] != 0) begin
        failures++;
      end
    end
    $display("%-4s  %-40s  %8d floating bits  limit 0", floating_scan == 0 ? "ok" : "MISS", "scan_out driven", floating_scan);
    $display("info  %-40s  %8d unknown bit-cycles", "scan_out", unknown_scan);
    $display("%-4s  %-40s  %8d stalled  limit 0", stalls == 0 ? "ok" : "MISS", "transfers taken", stalls);
    $display("%-4s  %-40s  %8d responses  limit > 0", responses > 0 ? "ok" : "MISS", "fetch responses", responses);
    $display("info  %-40s  %8d requests, %0d fills", "l2 traffic", requests, fills);
    if (floating_scan != 0 || stalls != 0 || responses == 0) begin
      failures++;
    end
    if (core_checked < 500 || cfg_checked < 50) begin
      $display("MISS  cycles checked: %0d core, %0d cfg, too few", core_checked, cfg_checked);
      failures++;
    end
    if (failures != 0) begin
      $fatal(1, "xprop: %0d items missed over %0d core and %0d cfg cycles", failures, core_checked, cfg_checked);
    end
    $display("xprop: pass, %0d core and %0d cfg cycles, %0d transfers, %0d responses, xidle %0d",
             core_checked, cfg_checked, taken, responses, xidle);
  endfunction

endmodule
