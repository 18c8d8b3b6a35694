package ipf_model_pkg;

  // sizes
  localparam int PORTS = 4;
  localparam int BANKS = 4;
  localparam int WAVES = 64;
  localparam int SETS = 64;
  localparam int WAYS = 4;
  localparam int MISS_ENTRIES = 64;
  localparam int HINTS = 512;
  localparam int WINDOW = 4;
  localparam int L2_CREDITS = 8;
  localparam int WALK_CYCLES = 64;
  localparam int HIT_LATENCY_LIMIT = 8;
  localparam int PREFETCH_FREE_MIN = 8;

  // register map
  localparam logic [11:0] REG_HINT_LAST = 12'h3ff;
  localparam logic [11:0] REG_CONTROL = 12'h400;
  localparam logic [11:0] REG_COMMAND = 12'h401;
  localparam logic [11:0] REG_STATUS = 12'h402;
  localparam logic [11:0] REG_COUNTER = 12'h410;
  localparam logic [11:0] REG_COUNTER_LAST = 12'h42f;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0041;
  localparam logic [31:0] CONTROL_MASK = 32'h0000_0071;
  localparam logic [31:0] STATUS_RESET = 32'h0000_0800;

  // counter index inside a bank's group
  localparam int COUNT_HIT = 0;
  localparam int COUNT_MISS = 1;
  localparam int COUNT_MERGE = 2;
  localparam int COUNT_PREFETCH_TAKEN = 3;
  localparam int COUNT_PREFETCH_DROPPED = 4;
  localparam int COUNT_FILL_DROPPED = 5;
  localparam int COUNTERS = 6;

  typedef logic [33:0] line_addr_t;
  typedef logic [511:0] line_t;

  // l2 request word
  typedef struct packed {
    logic [20:0] zero;
    logic        prefetch;
    logic [1:0]  bank;
    logic [5:0]  entry;
    line_addr_t  line;
  } l2_req_word_t;

  // address fields
  function automatic int bank_of(line_addr_t line);
    return int'(line[1:0]);
  endfunction

  function automatic line_addr_t line_at(int bank, int set, int tag);
    logic [25:0] tag_bits;
    logic [5:0] set_bits;
    logic [1:0] bank_bits;
    tag_bits = 26'(tag);
    set_bits = 6'(set);
    bank_bits = 2'(bank);
    return {tag_bits, set_bits, bank_bits};
  endfunction

  function automatic logic [11:0] counter_addr(int bank, int index);
    return REG_COUNTER + 12'(8 * bank + index);
  endfunction

  // line contents
  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h85eb_ca6b;
    x = x ^ (x >> 13);
    x = x * 32'hc2b2_ae35;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // the epoch selects the data function of the l2 model, so that lines
  // filled before an invalidate or a reset can be told from newer ones
  function automatic line_t line_data(line_addr_t line, int unsigned epoch);
    line_t data;
    logic [31:0] seed;
    seed = mix32(line[31:0] ^ mix32({30'd0, line[33:32]} + 32'h9e37_79b9 * (epoch + 1)));
    for (int word = 0; word < 16; word++) begin
      data[32 * word +: 32] = mix32(seed + 32'h7f4a_7c15 * (word + 1));
    end
    return data;
  endfunction

  // hint word
  function automatic logic [63:0] hint_word(line_addr_t start, int length, int next, bit has_next);
    logic [5:0] length_bits;
    logic [8:0] next_bits;
    length_bits = 6'(length - 1);
    next_bits = 9'(next);
    return {14'd0, has_next, next_bits, length_bits, start};
  endfunction

  // register map model
  class ipf_register_model;
    logic [31:0] control;
    logic [63:0] hint [HINTS];
    bit hint_known [HINTS];
    logic [31:0] held_low;
    bit held_known;

    function new();
      control = CONTROL_RESET;
      held_low = '0;
      held_known = 0;
      for (int i = 0; i < HINTS; i++) begin
        hint[i] = '0;
        hint_known[i] = 0;
      end
    endfunction

    function void core_reset();
      control = CONTROL_RESET;
    endfunction

    function void write(logic [11:0] addr, logic [31:0] data);
      int index;
      if (addr <= REG_HINT_LAST) begin
        index = int'(addr[9:1]);
        if (!addr[0]) begin
          held_low = data;
          held_known = 1;
        end else begin
          hint[index] = {data, held_low};
          hint_known[index] = held_known;
        end
      end else if (addr == REG_CONTROL) begin
        control = data & CONTROL_MASK;
      end
    endfunction

    // 1 when the specification fixes the value that a read returns
    function bit read_fixed(logic [11:0] addr, output logic [31:0] value);
      int index;
      value = '0;
      if (addr <= REG_HINT_LAST) begin
        index = int'(addr[9:1]);
        value = addr[0] ? hint[index][63:32] : hint[index][31:0];
        return hint_known[index];
      end
      if (addr == REG_CONTROL) begin
        value = control;
        return 1;
      end
      if (addr == REG_STATUS) begin
        return 0;
      end
      if (addr >= REG_COUNTER && addr <= REG_COUNTER_LAST && addr[2:0] < 3'(COUNTERS)) begin
        return 0;
      end
      return 1;
    endfunction

    function int prefetch_depth();
      int depth;
      depth = int'(control[6:4]);
      if (!control[0]) begin
        return 0;
      end
      return depth > WINDOW ? WINDOW : depth;
    endfunction
  endclass

  // one wave's stream, as the interface describes it
  class ipf_stream;
    bit active;
    bit ended;
    bit endless;
    line_addr_t next;
    int remaining;
    bit chain_valid;
    int chain;
    line_addr_t window [$];

    function new();
      clear();
    endfunction

    function void clear();
      active = 0;
      ended = 0;
      endless = 0;
      next = '0;
      remaining = 0;
      chain_valid = 0;
      chain = 0;
      window.delete();
    endfunction

    function void load_hint(ipf_register_model regs, int index);
      logic [63:0] word;
      word = regs.hint[index];
      next = word[33:0];
      remaining = int'(word[39:34]) + 1;
      chain_valid = word[49];
      chain = int'(word[48:40]);
      endless = 0;
      ended = 0;
      active = 1;
    endfunction

    function void launch(ipf_register_model regs, int index);
      window.delete();
      load_hint(regs, index);
    endfunction

    function void restart(line_addr_t line);
      window.delete();
      active = 1;
      ended = 0;
      endless = 1;
      chain_valid = 0;
      next = line + 34'd1;
      remaining = 0;
    endfunction

    function void advance(ipf_register_model regs);
      next = next + 34'd1;
      if (endless) begin
        return;
      end
      remaining--;
      if (remaining == 0) begin
        if (chain_valid) begin
          load_hint(regs, chain);
        end else begin
          ended = 1;
        end
      end
    endfunction

    function bit can_issue(int depth);
      return active && !ended && window.size() < depth;
    endfunction

    function line_addr_t issue(ipf_register_model regs);
      line_addr_t line;
      line = next;
      window.push_back(line);
      advance(regs);
      return line;
    endfunction

    function void demand(ipf_register_model regs, line_addr_t line);
      if (window.size() > 0 && window[0] == line) begin
        void'(window.pop_front());
      end else if (active && !ended && window.size() == 0 && line == next) begin
        advance(regs);
      end else begin
        restart(line);
      end
    endfunction
  endclass

  // streams of all waves; issue is eager, so at any time the issued list is
  // a superset of what the block may have issued
  class ipf_prefetch_model;
    ipf_register_model regs;
    ipf_stream streams [WAVES];
    line_addr_t issued [$];
    int issued_per_bank [BANKS];

    function new(ipf_register_model regs);
      this.regs = regs;
      for (int w = 0; w < WAVES; w++) begin
        streams[w] = new();
      end
      clear_issued();
    endfunction

    function void clear_issued();
      issued.delete();
      for (int b = 0; b < BANKS; b++) begin
        issued_per_bank[b] = 0;
      end
    endfunction

    function void reset();
      for (int w = 0; w < WAVES; w++) begin
        streams[w].clear();
      end
    endfunction

    function void run();
      int depth;
      line_addr_t line;
      depth = regs.prefetch_depth();
      for (int w = 0; w < WAVES; w++) begin
        while (streams[w].can_issue(depth)) begin
          line = streams[w].issue(regs);
          issued.push_back(line);
          issued_per_bank[bank_of(line)]++;
        end
      end
    endfunction

    function void launch(int wave, int hint_index);
      streams[wave].launch(regs, hint_index);
      run();
    endfunction

    function void demand(int wave, line_addr_t line);
      streams[wave].demand(regs, line);
      run();
    endfunction

    function bit was_issued(line_addr_t line);
      foreach (issued[i]) begin
        if (issued[i] == line) begin
          return 1;
        end
      end
      return 0;
    endfunction
  endclass

  // expected counter changes in a directed case; a bound of -1 is not checked
  class ipf_counter_expect;
    int low [BANKS][COUNTERS];
    int high [BANKS][COUNTERS];

    function new();
      any();
    endfunction

    function void any();
      for (int b = 0; b < BANKS; b++) begin
        for (int k = 0; k < COUNTERS; k++) begin
          low[b][k] = -1;
          high[b][k] = -1;
        end
      end
    endfunction

    function void exact(int bank, int index, int value);
      low[bank][index] = value;
      high[bank][index] = value;
    endfunction

    function void range(int bank, int index, int least, int most);
      low[bank][index] = least;
      high[bank][index] = most;
    endfunction

    function bit holds(int bank, int index, int delta);
      if (low[bank][index] >= 0 && delta < low[bank][index]) begin
        return 0;
      end
      if (high[bank][index] >= 0 && delta > high[bank][index]) begin
        return 0;
      end
      return 1;
    endfunction
  endclass

endpackage
