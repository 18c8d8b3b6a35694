module ipf_hint_walker
  import ipf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       rst_pin_n,
  input  logic                       open,

  // wave launch pins
  input  logic                       launch_valid,
  output logic                       launch_ready,
  input  logic [WAVE_BITS-1:0]       launch_wave,
  input  logic [HINT_INDEX_BITS-1:0] launch_hint,

  // launch register, to the stream file
  output logic                       launch_taken,
  output logic [WAVE_BITS-1:0]       launch_taken_wave,
  output logic [HINT_INDEX_BITS-1:0] launch_taken_hint,

  // hint reads of the stream file
  input  logic                       read_valid,
  input  logic [HINT_INDEX_BITS-1:0] read_index,
  output logic                       read_taken,
  output logic [49:0]                hint_data,

  // register port access, which goes first
  input  logic                       access_valid,
  input  logic                       access_write,
  input  logic [HINT_INDEX_BITS-1:0] access_index,
  input  logic [63:0]                access_wdata,
  output logic [63:0]                access_rdata
);

  logic [1:0]       sram_enable;
  logic             sram_write;
  logic [7:0]       sram_address;
  logic             sram_upper;
  logic [1:0][63:0] sram_rdata;
  logic             rdata_upper;
  logic [63:0]      rdata;

  // every launch is taken while the core is open: it only marks the wave's
  // stream as needing a hint read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_ready <= 1'b0;
      launch_taken <= 1'b0;
    end else begin
      launch_ready <= rst_pin_n & open;
      launch_taken <= launch_valid & launch_ready;
    end
  end

  always_ff @(posedge clk) begin
    launch_taken_wave <= launch_wave;
    launch_taken_hint <= launch_hint;
  end

  // one port for both; index bit 8 selects the SRAM
  assign read_taken = read_valid & ~access_valid & rst_n;
  assign sram_upper = access_valid ? access_index[8] : read_index[8];
  assign sram_address = access_valid ? access_index[7:0] : read_index[7:0];
  assign sram_write = access_valid & access_write;
  assign sram_enable[0] = (access_valid | read_taken) & ~sram_upper & rst_n;
  assign sram_enable[1] = (access_valid | read_taken) & sram_upper & rst_n;

  for (genvar half = 0; half < 2; half++) begin : g_sram
    ipf_sram_hint u_sram (
      .clk        (clk),
      .enable     (sram_enable[half]),
      .write      (sram_write),
      .address    (sram_address),
      .write_data (access_wdata),
      .read_data  (sram_rdata[half])
    );
  end

  always_ff @(posedge clk) begin
    if (sram_enable != '0) begin
      rdata_upper <= sram_upper;
    end
  end

  assign rdata = rdata_upper ? sram_rdata[1] : sram_rdata[0];
  assign hint_data = rdata[49:0];
  assign access_rdata = rdata;

endmodule
