`timescale 1ps / 100fs

// Event counters across their wrap: the counter unit alone, each 32-bit count preset by the bench to
// two below the wrap (no port can preset a count, and 2^32 events at one a cycle would take 3.7 s of
// operation), then counted through it with events from the bank pins and read back on the read port.
module counter_wrap_tb;
  import ipf_pkg::*;

  localparam int COUNTERS = BANKS * COUNTERS_PER_BANK;
  localparam logic [31:0] PRESET = 32'hffff_fffe;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [BANKS-1:0][COUNTERS_PER_BANK-1:0] events = '0;
  logic [1:0] read_bank = '0;
  logic [2:0] read_counter = '0;
  wire  [31:0] read_data;

  // the count that each counter should hold, from the events that the bench sent
  logic [31:0] expected [COUNTERS];
  int failures;
  int checked;
  bit preset_now;

  always #425.5 clk = ~clk;

  ipf_counters dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .events       (events),
    .read_bank    (read_bank),
    .read_counter (read_counter),
    .read_data    (read_data)
  );

  // the preset reaches each count register by name, between clock edges while its gate is closed
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_preset_bank
    for (genvar index = 0; index < COUNTERS_PER_BANK; index++) begin : g_preset
      always @(posedge preset_now) begin
        dut.g_bank[bank].g_counter[index].value = PRESET;
      end
    end
  end

  // reads one counter through the registered read port, at the falling edge after it is captured
  task automatic read_one(input int bank, input int index, output logic [31:0] value);
    @(negedge clk);
    read_bank = 2'(bank);
    read_counter = 3'(index);
    @(posedge clk);
    @(negedge clk);
    value = read_data;
  endtask

  task automatic check_all(input string step);
    logic [31:0] value;
    int step_failures;
    step_failures = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int index = 0; index < COUNTERS_PER_BANK; index++) begin
        read_one(bank, index, value);
        checked++;
        if (value !== expected[bank * COUNTERS_PER_BANK + index]) begin
          $display("MISS  %-28s  bank %0d counter %0d read %08h, expected %08h", step, bank, index, value,
                   expected[bank * COUNTERS_PER_BANK + index]);
          step_failures++;
        end
      end
      // counters 6 and 7 of each bank read 0
      for (int index = COUNTERS_PER_BANK; index < 8; index++) begin
        read_one(bank, index, value);
        checked++;
        if (value !== 32'd0) begin
          $display("MISS  %-28s  bank %0d counter %0d read %08h, expected 0", step, bank, index, value);
          step_failures++;
        end
      end
    end
    if (step_failures == 0) begin
      $display("ok    %-28s  %0d counters read as expected", step, BANKS * 8);
    end
    failures += step_failures;
  endtask

  // one cycle of events on the counters that pick selects, counted into the expected values
  task automatic pulse(input bit even, input bit odd, input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int counter = 0; counter < COUNTERS; counter++) begin
        if ((counter % 2 == 0) ? even : odd) begin
          events[counter / COUNTERS_PER_BANK][counter % COUNTERS_PER_BANK] = 1'b1;
          expected[counter] = expected[counter] + 32'd1;
        end
      end
    end
    @(negedge clk);
    events = '0;
    // the event register and the gated count take two edges
    repeat (3) @(negedge clk);
  endtask

  initial begin
    failures = 0;
    checked = 0;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      expected[counter] = 32'd0;
    end
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    check_all("after reset");

    @(negedge clk);
    preset_now = 1'b1;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      expected[counter] = PRESET;
    end
    @(negedge clk);
    check_all("preset to fffffffe");

    pulse(1'b1, 1'b0, 1);
    check_all("even counters to ffffffff");
    pulse(1'b1, 1'b1, 1);
    check_all("even wrap, odd to ffffffff");
    pulse(1'b1, 1'b1, 2);
    check_all("two events a counter");

    // events held on for many cycles keep counting past the wrap, one a cycle
    pulse(1'b1, 1'b1, 37);
    check_all("37 events a counter");

    if (checked != 6 * BANKS * 8) begin
      $display("MISS  reads checked: %0d, expected %0d", checked, 6 * BANKS * 8);
      failures++;
    end
    if (failures != 0) begin
      $fatal(1, "counters: %0d reads missed of %0d", failures, checked);
    end
    $display("counters: pass, %0d reads, every count through its wrap", checked);
    $finish;
  end

  initial begin
    #5000000;
    $fatal(1, "counters: watchdog, the run did not end");
  end

endmodule
