package ipf_pkg;

  // line and address sizes
  localparam int LINE_ADDR_BITS = 34;
  localparam int BANK_LINE_BITS = 32;
  localparam int LINE_BITS = 512;
  localparam int BEAT_BITS = 256;
  localparam int WAVES = 64;
  localparam int WAVE_BITS = 6;
  localparam int PORTS = 4;
  localparam int BANKS = 4;
  localparam int SETS = 64;
  localparam int WAYS = 4;
  localparam int TAG_BITS = 26;

  // hint table
  localparam int HINTS = 512;
  localparam int HINT_INDEX_BITS = 9;
  localparam int PREFETCH_WINDOW = 4;

  // l2 request channel
  localparam int L2_CREDITS = 8;
  localparam int L2_REQ_BITS = 64;
  localparam int FILL_ID_BITS = 8;

  // slot kinds from the arbiter to a bank
  localparam logic [1:0] SLOT_DEMAND = 2'd0;
  localparam logic [1:0] SLOT_REPLAY = 2'd1;
  localparam logic [1:0] SLOT_FILL = 2'd2;

  // register map, word addresses on cfg_addr
  localparam logic [11:0] REG_HINT_LAST = 12'h3ff;
  localparam logic [11:0] REG_CONTROL = 12'h400;
  localparam logic [11:0] REG_COMMAND = 12'h401;
  localparam logic [11:0] REG_STATUS = 12'h402;
  localparam logic [11:0] REG_COUNTER_BASE = 12'h410;
  localparam int COUNTERS_PER_BANK = 6;

  // counter index within a bank's group of eight words
  localparam int COUNT_HIT = 0;
  localparam int COUNT_MISS = 1;
  localparam int COUNT_MERGE = 2;
  localparam int COUNT_PREFETCH_TAKEN = 3;
  localparam int COUNT_PREFETCH_DROPPED = 4;
  localparam int COUNT_FILL_DROPPED = 5;

  // control register reset values
  localparam logic RESET_PREFETCH_ENABLE = 1'b1;
  localparam logic [2:0] RESET_PREFETCH_DEPTH = 3'd4;

endpackage
