module ipf_register_core
  import ipf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       open,

  // request from the cfg side, with the word that it holds steady
  input  logic                       request,
  input  logic                       request_write,
  input  logic [11:0]                request_addr,
  input  logic [31:0]                request_wdata,
  output logic                       core_ack,
  output logic [31:0]                core_rdata,

  // control and status
  output logic                       prefetch_enable,
  output logic [2:0]                 prefetch_depth,
  output logic                       inval_start,
  input  logic                       inval_active,
  input  logic [3:0]                 credits,

  // hint table, through the hint walker
  output logic                       hint_valid,
  output logic                       hint_write,
  output logic [HINT_INDEX_BITS-1:0] hint_index,
  output logic [63:0]                hint_wdata,
  input  logic [63:0]                hint_rdata,

  // counters
  output logic [1:0]                 counter_bank,
  output logic [2:0]                 counter_index,
  input  logic [31:0]                counter_rdata
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ACCESS = 2'd1;
  localparam logic [1:0] FINISH = 2'd2;
  localparam logic [1:0] ACKNOWLEDGE = 2'd3;

  logic        request_seen;
  logic [1:0]  state;
  logic        fell;
  logic        write;
  logic [11:0] address;
  logic [31:0] wdata;
  logic [31:0] held_low;
  logic [4:0]  counter_offset;
  logic        is_hint;
  logic        is_control;
  logic        is_command;
  logic        is_status;
  logic        is_counter;
  logic [31:0] read_value;

  ipf_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // address decode
  assign counter_offset = address[4:0] - 5'h10;
  assign is_hint = address <= REG_HINT_LAST;
  assign is_control = address == REG_CONTROL;
  assign is_command = address == REG_COMMAND;
  assign is_status = address == REG_STATUS;
  assign is_counter = (address >= REG_COUNTER_BASE) && (address < REG_COUNTER_BASE + 12'd32);
  assign counter_bank = counter_offset[4:3];
  assign counter_index = counter_offset[2:0];

  // hint h is words 2h and 2h+1; the low word waits for the high one
  assign hint_valid = (state == ACCESS) & is_hint & ~(write & ~address[0]);
  assign hint_write = write;
  assign hint_index = address[9:1];
  assign hint_wdata = {wdata, held_low};
  assign inval_start = (state == ACCESS) & write & is_command & wdata[0];

  // the request is copied when it is seen to rise; the access is made and
  // acknowledged only if the request stayed high throughout. after a core
  // reset the request counts as seen low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      fell <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      unique case (state)
        IDLE: begin
          fell <= 1'b0;
          if (request_seen && open) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          fell <= ~request_seen;
          state <= FINISH;
        end
        FINISH: begin
          if (fell || !request_seen) begin
            state <= IDLE;
          end else begin
            state <= ACKNOWLEDGE;
            core_ack <= 1'b1;
          end
        end
        default: begin
          if (!request_seen) begin
            state <= IDLE;
            core_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((state == IDLE) && request_seen) begin
      write <= request_write;
      address <= request_addr;
      wdata <= request_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == ACCESS) && write && is_hint && !address[0]) begin
      held_low <= wdata;
    end
  end

  // control register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_enable <= RESET_PREFETCH_ENABLE;
      prefetch_depth <= RESET_PREFETCH_DEPTH;
    end else if ((state == ACCESS) && write && is_control) begin
      prefetch_enable <= wdata[0];
      prefetch_depth <= wdata[6:4];
    end
  end

  // read data, made in the cycle after the access, when the SRAM word and the
  // counter are ready
  always_comb begin
    read_value = '0;
    if (is_hint) begin
      read_value = address[0] ? hint_rdata[63:32] : hint_rdata[31:0];
    end else if (is_control) begin
      read_value = {25'b0, prefetch_depth, 3'b0, prefetch_enable};
    end else if (is_status) begin
      read_value = {20'b0, credits, 7'b0, inval_active};
    end else if (is_counter) begin
      read_value = counter_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == FINISH) && !write) begin
      core_rdata <= read_value;
    end
  end

endmodule
