// Store MSHR reference model

`timescale 1ns/1ps

package store_mshr_ref;

  localparam int LINE_BYTES = 64;
  localparam int SETS = 512;

  // Opcodes on l2_req_opcode
  localparam bit MAKE_UNIQUE = 1'b1;
  localparam bit READ_UNIQUE = 1'b0;

  // Snoop answers
  localparam bit [1:0] NOT_HELD = 2'd0;
  localparam bit [1:0] RELEASED = 2'd1;
  localparam bit [1:0] WRITTEN = 2'd2;

  // Register addresses
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CTRL = 12'h004;
  localparam bit [11:0] ADDR_THRESHOLD = 12'h008;
  localparam bit [11:0] ADDR_EVICT_AGE = 12'h00C;
  localparam bit [11:0] ADDR_EVICT_RESERVE = 12'h010;
  localparam bit [11:0] ADDR_COUNTER_CLEAR = 12'h014;
  localparam bit [11:0] ADDR_COUNTER_BASE = 12'h100;
  localparam int COUNTERS = 9;

  // Event counters in register order
  localparam int CNT_STORES = 0;
  localparam int CNT_ALLOCS = 1;
  localparam int CNT_MAKE_UNIQUE = 2;
  localparam int CNT_READ_UNIQUE = 3;
  localparam int CNT_FULL_LINES = 4;
  localparam int CNT_LINE_WRITES = 5;
  localparam int CNT_SNOOPS = 6;
  localparam int CNT_FALLBACK_SNOOP = 7;
  localparam int CNT_FALLBACK_EVICT = 8;

  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  function automatic string counter_name(int index);
    case (index)
      CNT_STORES: return "CNT_STORES";
      CNT_ALLOCS: return "CNT_ALLOCS";
      CNT_MAKE_UNIQUE: return "CNT_MAKE_UNIQUE";
      CNT_READ_UNIQUE: return "CNT_READ_UNIQUE";
      CNT_FULL_LINES: return "CNT_FULL_LINES";
      CNT_LINE_WRITES: return "CNT_LINE_WRITES";
      CNT_SNOOPS: return "CNT_SNOOPS";
      CNT_FALLBACK_SNOOP: return "CNT_FALLBACK_SNOOP";
      default: return "CNT_FALLBACK_EVICT";
    endcase
  endfunction

  // Byte mask to bit mask
  function automatic bit [511:0] expand_mask(bit [63:0] mask);
    bit [511:0] bits;
    bits = '0;
    for (int b = 0; b < LINE_BYTES; b++)
      if (mask[b])
        bits[8*b +: 8] = 8'hFF;
    return bits;
  endfunction

  // Place a half-line beat in a line
  function automatic bit [511:0] half_to_line(bit half, bit [255:0] data);
    return half ? {data, 256'b0} : {256'b0, data};
  endfunction

  function automatic bit [63:0] half_mask(bit half, bit [31:0] byte_en);
    return half ? {byte_en, 32'b0} : {32'b0, byte_en};
  endfunction

  function automatic int count_ones64(bit [63:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 64; i++)
      count += value[i];
    return count;
  endfunction

  // Deterministic random numbers
  class random_source;
    int unsigned state = 0;

    function new(int unsigned seed);
      state = seed * 32'h9E3779B9 + 32'h7F4A7C15;
      if (state == 0)
        state = 1;
      void'(next());
      void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return next() % limit;
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [255:0] wide256();
      bit [255:0] value;
      for (int i = 0; i < 8; i++)
        value[32*i +: 32] = next();
      return value;
    endfunction
  endclass

  // One accepted store and its beat
  class store_record;
    int seq = 0;
    bit [39:0] line = '0;
    bit half = 1'b0;
    bit [19:0] pc = '0;
    bit [255:0] data = '0;
    bit [31:0] byte_en = '0;
    int lag = 0;
    longint not_before = 0;
    longint accept_edge = 0;
    longint beat_edge = 0;
    bit beat_sent = 1'b0;
    bit request_flagged = 1'b0;
    int trigger_kind = 0;
    bit [39:0] trigger_line = '0;
    int trigger_offset = 0;

    function bit [63:0] line_mask();
      return half_mask(half, byte_en);
    endfunction

    function bit [511:0] line_data();
      return half_to_line(half, data);
    endfunction
  endclass

  // Expected line image
  class line_image;
    bit [511:0] data = '0;
    bit [63:0] known = '0;

    function new(bit [511:0] initial_data = '0, bit [63:0] initial_known = '0);
      data = initial_data;
      known = initial_known;
    endfunction

    function void overlay(bit [511:0] new_data, bit [63:0] mask);
      bit [511:0] bits;
      bits = expand_mask(mask);
      data = (data & ~bits) | (new_data & bits);
      known |= mask;
    endfunction

    function void apply_store(store_record store);
      overlay(store.line_data(), store.line_mask());
    endfunction

    function line_image copy();
      line_image other;
      other = new(data, known);
      return other;
    endfunction

    // First differing byte, or -1
    function int first_difference(bit [511:0] other);
      for (int b = 0; b < LINE_BYTES; b++)
        if (known[b] && data[8*b +: 8] != other[8*b +: 8])
          return b;
      return -1;
    endfunction
  endclass

  // Predictor set: two ways and the replacement bit. Events that launch within 40 cycles of each other
  // may land in either order, so each way keeps the lowest and highest confidence that an order gives.
  typedef struct packed {
    bit [1:0] valid;
    bit [1:0][10:0] tag;
    bit [1:0][2:0] low;
    bit [1:0][2:0] high;
    bit replace;
    bit [1:0][31:0] last_up;
    bit [1:0][31:0] last_down;
    bit [31:0] miss_down;
    bit [10:0] miss_down_tag;
    bit ambiguous;
  } predictor_set;

  localparam int REORDER_CYCLES = 40;

  // One training event as seen at the ports
  class training_event;
    longint edge_number = 0;
    bit [19:0] pc = '0;
    bit up = 1'b0;
    bit applied = 1'b0;
  endclass

  // Predictor with the order-free window of training against lookups
  class predictor_model;
    predictor_set sets[SETS];
    bit uncertain[SETS];
    training_event pending[$];

    function new();
      clear();
    endfunction

    function void clear();
      for (int s = 0; s < SETS; s++) begin
        sets[s] = '0;
        uncertain[s] = 1'b0;
      end
      pending.delete();
    endfunction

    static function bit near(bit [31:0] earlier, longint edge_number);
      return earlier != 0 && edge_number - longint'(earlier) <= REORDER_CYCLES;
    endfunction

    static function predictor_set apply(predictor_set state, bit [19:0] pc, bit up, longint edge_number);
      bit [10:0] tag;
      int hit;
      int way;
      tag = pc[19:9];
      hit = -1;
      for (int w = 0; w < 2; w++)
        if (state.valid[w] && state.tag[w] == tag)
          hit = w;
      if (hit >= 0) begin
        if (up) begin
          if (state.high[hit] != 3'd7)
            state.high[hit] = state.high[hit] + 3'd1;
          if (state.low[hit] != 3'd7 && !near(state.last_down[hit], edge_number))
            state.low[hit] = state.low[hit] + 3'd1;
          state.last_up[hit] = 32'(edge_number);
        end else begin
          if (state.low[hit] != 3'd0)
            state.low[hit] = state.low[hit] - 3'd1;
          if (state.high[hit] != 3'd0 && !near(state.last_up[hit], edge_number))
            state.high[hit] = state.high[hit] - 3'd1;
          state.last_down[hit] = 32'(edge_number);
        end
        state.replace = (hit == 0);
      end else if (up) begin
        way = state.replace;
        if (!state.valid[1 - way] && state.valid[way])
          way = 1 - way;
        if (state.valid[way])
          state.ambiguous = 1'b1;
        state.valid[way] = 1'b1;
        state.tag[way] = tag;
        state.high[way] = 3'd1;
        state.low[way] = (near(state.miss_down, edge_number) && state.miss_down_tag == tag) ? 3'd0 : 3'd1;
        state.last_up[way] = 32'(edge_number);
        state.last_down[way] = '0;
        state.replace = (way == 0);
      end else begin
        state.miss_down = 32'(edge_number);
        state.miss_down_tag = tag;
      end
      return state;
    endfunction

    // Opcodes a state allows; bit 1 MakeUnique, bit 0 ReadUnique
    static function bit [1:0] predicts(predictor_set state, bit [19:0] pc, bit enable, bit [2:0] threshold);
      if (!enable)
        return 2'b01;
      for (int w = 0; w < 2; w++)
        if (state.valid[w] && state.tag[w] == pc[19:9])
          return {state.high[w] >= threshold, state.low[w] < threshold};
      return 2'b01;
    endfunction

    // Log an event in launch order
    function void add_event(longint edge_number, bit [19:0] pc, bit up, bit applied);
      training_event event_record;
      event_record = new();
      event_record.edge_number = edge_number;
      event_record.pc = pc;
      event_record.up = up;
      event_record.applied = applied;
      pending.push_back(event_record);
    endfunction

    function void mark_uncertain(bit [19:0] pc);
      uncertain[pc[8:0]] = 1'b1;
    endfunction

    // Fold events that every later lookup must see
    function void settle(longint accept_edge);
      while (pending.size() > 0 && pending[0].edge_number <= accept_edge - 33) begin
        if (pending[0].applied)
          sets[pending[0].pc[8:0]] = apply(sets[pending[0].pc[8:0]], pending[0].pc, pending[0].up,
                                           pending[0].edge_number);
        void'(pending.pop_front());
      end
    endfunction

    // Opcodes allowed for a lookup, with any subset of the events in its order-free window applied
    function bit [1:0] allowed(longint accept_edge, bit [19:0] pc, bit enable, bit [2:0] threshold);
      predictor_set state;
      bit [1:0] result;
      int set_index;
      training_event window[$];
      set_index = pc[8:0];
      if (uncertain[set_index])
        return 2'b11;
      settle(accept_edge);
      foreach (pending[i]) begin
        if (pending[i].edge_number > accept_edge + 8)
          break;
        if (pending[i].applied && pending[i].pc[8:0] == set_index)
          window.push_back(pending[i]);
      end
      if (window.size() > 8)
        return 2'b11;
      result = '0;
      for (int subset = 0; subset < (1 << window.size()); subset++) begin
        state = sets[set_index];
        foreach (window[i])
          if (subset[i])
            state = apply(state, window[i].pc, window[i].up, window[i].edge_number);
        if (state.ambiguous)
          return 2'b11;
        result |= predicts(state, pc, enable, threshold);
      end
      return result;
    endfunction

    // Highest confidence of a PC once every event is applied
    function int settled_confidence(bit [19:0] pc);
      predictor_set state;
      state = sets[pc[8:0]];
      foreach (pending[i])
        if (pending[i].applied && pending[i].pc[8:0] == pc[8:0])
          state = apply(state, pending[i].pc, pending[i].up, pending[i].edge_number);
      for (int w = 0; w < 2; w++)
        if (state.valid[w] && state.tag[w] == pc[19:9])
          return state.high[w];
      return -1;
    endfunction
  endclass

  // Configuration values that a request may see
  typedef struct packed {
    bit predict;
    bit train;
    bit [2:0] threshold;
    bit [5:0] evict_age;
    bit [5:0] evict_reserve;
  } config_values;

  class config_change;
    longint from_edge = 0;
    longint until_edge = 0;
    config_values value = '0;
  endclass

  // Register file, event counters and the history of configuration changes
  class register_model;
    int entries = 0;
    config_values current = '0;
    config_values initial_value = '0;
    longint last_change_edge = 0;
    config_change history[$];
    longint counter_low[COUNTERS];
    longint counter_high[COUNTERS];
    longint now_edge = 0;
    longint uncertain_until = -1;

    function new(int entry_count);
      entries = entry_count;
      current = reset_values();
      initial_value = current;
      clear_counters();
    endfunction

    static function config_values reset_values();
      config_values value;
      value.predict = 1'b1;
      value.train = 1'b1;
      value.threshold = 3'd2;
      value.evict_age = 6'd8;
      value.evict_reserve = 6'd4;
      return value;
    endfunction

    function void clear_counters();
      for (int i = 0; i < COUNTERS; i++) begin
        counter_low[i] = 0;
        counter_high[i] = 0;
      end
      uncertain_until = now_edge + 4;
    endfunction

    // Events in the clk cycles of a clear may or may not be counted
    function void count(int index, int amount = 1);
      if (now_edge > uncertain_until || amount < 0)
        counter_low[index] += amount;
      if (counter_low[index] < 0)
        counter_low[index] = 0;
      counter_high[index] += amount;
    endfunction

    function void count_maybe(int index);
      counter_high[index] += 1;
    endfunction

    // Record a change whose effect is order free between two clk edges
    function void change(config_values value, longint from_edge, longint until_edge);
      config_change record;
      record = new();
      record.from_edge = from_edge;
      record.until_edge = until_edge;
      record.value = value;
      history.push_back(record);
      current = value;
      last_change_edge = until_edge;
      while (history.size() > 8)
        initial_value = history.pop_front().value;
    endfunction

    // Values a request accepted at an edge may use
    function void possible(longint accept_edge, output config_values values[$]);
      config_values value;
      values.delete();
      value = initial_value;
      values.push_back(value);
      foreach (history[i]) begin
        if (accept_edge > history[i].until_edge) begin
          values.delete();
          values.push_back(history[i].value);
        end else if (accept_edge >= history[i].from_edge) begin
          values.push_back(history[i].value);
        end
      end
    endfunction

    function bit is_counter(bit [11:0] address);
      return address >= ADDR_COUNTER_BASE && address < ADDR_COUNTER_BASE + 4 * COUNTERS && address[1:0] == 2'b00;
    endfunction

    function bit is_register(bit [11:0] address);
      return address <= ADDR_COUNTER_CLEAR || is_counter(address);
    endfunction

    static function bit [31:0] strobe_mask(bit [3:0] strobe);
      return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    endfunction

    // Expected result of a write; returns 1 when counters are cleared
    function bit write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, output bit [1:0] response,
                       output config_values next);
      bit [31:0] mask;
      bit [31:0] old_word;
      bit [31:0] new_word;
      mask = strobe_mask(strobe);
      next = current;
      response = RESP_OKAY;
      case (address)
        ADDR_CTRL: begin
          old_word = {30'b0, current.train, current.predict};
          new_word = (old_word & ~mask) | (data & mask);
          next.predict = new_word[0];
          next.train = new_word[1];
        end
        ADDR_THRESHOLD: begin
          old_word = {29'b0, current.threshold};
          new_word = (old_word & ~mask) | (data & mask);
          next.threshold = new_word[2:0];
        end
        ADDR_EVICT_AGE: begin
          old_word = {26'b0, current.evict_age};
          new_word = (old_word & ~mask) | (data & mask);
          next.evict_age = new_word[5:0];
        end
        ADDR_EVICT_RESERVE: begin
          old_word = {26'b0, current.evict_reserve};
          new_word = (old_word & ~mask) | (data & mask);
          next.evict_reserve = new_word[5:0];
        end
        ADDR_COUNTER_CLEAR: begin
          if (strobe[0] && data[0])
            return 1'b1;
        end
        default: response = RESP_SLVERR;
      endcase
      return 1'b0;
    endfunction

    // Expected read data, the bits that are defined, and the response
    function void read(bit [11:0] address, output bit [31:0] data, output bit [31:0] defined,
                       output bit [1:0] response);
      data = '0;
      defined = 32'hFFFF_FFFF;
      response = RESP_OKAY;
      case (address)
        ADDR_ID: data = {24'h534D00, 8'(entries)};
        ADDR_CTRL: begin
          data = {30'b0, current.train, current.predict};
          defined = 32'h3;
        end
        ADDR_THRESHOLD: begin
          data = {29'b0, current.threshold};
          defined = 32'h7;
        end
        ADDR_EVICT_AGE: begin
          data = {26'b0, current.evict_age};
          defined = 32'h3F;
        end
        ADDR_EVICT_RESERVE: begin
          data = {26'b0, current.evict_reserve};
          defined = 32'h3F;
        end
        ADDR_COUNTER_CLEAR: data = '0;
        default: begin
          if (!is_counter(address))
            response = RESP_SLVERR;
        end
      endcase
    endfunction
  endclass

  // One MSHR entry as the ports show it
  class entry_record;
    int index = 0;
    bit [39:0] line = '0;
    bit requested = 1'b0;
    longint request_edge = 0;
    int txn = 0;
    bit first_opcode = 1'b0;
    bit [19:0] pc = '0;
    int alloc_seq = 0;
    longint alloc_accept_edge = 0;
    bit granted = 1'b0;
    longint grant_edge = 0;
    bit fell_back = 1'b0;
    longint fallback_edge = 0;
    bit [1:0] fill_have = '0;
    longint fill_edge[2] = '{0, 0};
    bit [511:0] fill_data = '0;
    bit ru_complete = 1'b0;
    longint ru_complete_edge = 0;
    bit complete = 1'b0;
    longint complete_edge = 0;
    bit written = 1'b0;
    longint write_edge = 0;
    bit [511:0] write_data = '0;
    store_record stores[$];
    bit cover_all = 1'b0;
    bit visible = 1'b0;
    bit freed = 1'b0;
    longint freed_edge = 0;
    bit released = 1'b0;
    longint release_snoop_edge = 0;
    bit latency_pending = 1'b0;
    bit age_flagged = 1'b0;
    int fills_sent = 0;

    function new(int entry_index, bit [39:0] line_address);
      index = entry_index;
      line = line_address;
    endfunction

    // Line held at a snoop sampled at edge s: from the completion until the edge that launches the write
    function bit holds_at(longint s);
      if (!requested)
        return 1'b0;
      if (written && write_edge < s)
        return 1'b0;
      if (first_opcode == MAKE_UNIQUE) begin
        if (!granted || grant_edge >= s)
          return 1'b0;
        if (fell_back && fallback_edge < s)
          return ru_complete && ru_complete_edge < s;
        return 1'b1;
      end
      return ru_complete && ru_complete_edge < s;
    endfunction

    function bit make_unique_at(longint s);
      return first_opcode == MAKE_UNIQUE && !(fell_back && fallback_edge < s);
    endfunction
  endclass

  // A request waiting in the L2 model
  class l2_request;
    entry_record entry = null;
    bit opcode = 1'b0;
    longint arrival_edge = 0;
  endclass

  // A fill beat or grant that the L2 model will send
  class fill_event;
    entry_record entry = null;
    bit dataless = 1'b0;
    bit half = 1'b0;
    longint due_edge = 0;
    bit [255:0] data = '0;
  endclass

  // A snoop from another core
  class snoop_record;
    bit [39:0] line = '0;
    bit [7:0] tag = '0;
    longint not_before = 0;
    longint sample_edge = 0;
    bit timeout_checked = 1'b0;
    bit late_checked = 1'b0;
    bit between_beats = 1'b0;
    bit read_only = 1'b0;
  endclass

  // Per-line state of the scoreboard and the L2 model
  class line_record;
    bit [39:0] line = '0;
    store_record unwritten[$];
    entry_record entries[$];
    int requests_seen = 0;
    int writes_seen = 0;
    bit [511:0] memory = '0;
    line_image expected = null;
    bit [7:0] last_value[LINE_BYTES];
    entry_record active = null;
    l2_request waiting[$];
    bit snoop_outstanding = 1'b0;
    longint last_snoop_edge = 0;
    longint first_data_edge = 0;
    longint last_data_edge = 0;
    bit snoop_on_request = 1'b0;
    int snoop_after_complete = 0;
    store_record store_after_snoop = null;
    int store_after_snoop_gap = 0;
    longint fill_at = 0;
    bit fill_first_half = 1'b0;
    bit hold_fills = 1'b0;
    bit excluded = 1'b0;

    function new(bit [39:0] line_address, bit [511:0] initial_data);
      line = line_address;
      memory = initial_data;
      expected = new(initial_data, '1);
      for (int b = 0; b < LINE_BYTES; b++)
        last_value[b] = initial_data[8*b +: 8];
    endfunction

    function entry_record entry_at(int index);
      entry_record entry;
      foreach (entries[i])
        if (entries[i].index == index)
          return entries[i];
      entry = new(index, line);
      entries.push_back(entry);
      return entry;
    endfunction
  endclass

  // One AXI4-Lite access
  class axi_operation;
    bit write = 1'b0;
    bit [11:0] address = '0;
    bit [31:0] data = '0;
    bit [3:0] strobe = '0;
    int address_delay = 0;
    int data_delay = 0;
    int response_delay = 0;
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit applied = 1'b0;
    bit done = 1'b0;
    longint address_edge = 0;
    longint data_cfg_edge = 0;
    bit [31:0] expected_data = '0;
    bit [31:0] defined = '0;
    bit [1:0] expected_response = '0;
    bit counter_read = 1'b0;
    longint counter_low = 0;
    longint counter_high = 0;
    int counter_index = 0;
    bit [31:0] read_data = '0;
    bit [1:0] response = '0;
    longint first_valid_cfg_edge = 0;
    longint first_valid_clk_edge = 0;
  endclass

endpackage
