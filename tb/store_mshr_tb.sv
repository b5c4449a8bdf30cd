// Store MSHR unit testbench

`timescale 1ns/1ps

module store_mshr_tb;

  import store_mshr_ref::*;

  localparam longint FAR = 64'd1 << 40;

  // Edges allowed from the instant an entry is old enough to its fallback request, besides the slots that
  // other fallbacks take
  localparam longint EVICT_SLACK = 32;
  localparam longint EVICT_STEP = 8;

  // Edges from a line write to the "written" answer of a snoop that waited for it, beyond ENTRIES
  localparam longint WRITTEN_ANSWER_MARGIN = 19;

  // Store rate while fill beats stream, in GB/s
  localparam real STORE_GBPS_UNDER_FILL = 27.0;

  // Unit ports
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;
  logic st_req_valid = 1'b0;
  logic st_req_ready;
  logic [39:0] st_req_line_addr = '0;
  logic [19:0] st_req_pc_hash = '0;
  logic st_beat_valid = 1'b0;
  logic st_beat_half = 1'b0;
  logic [255:0] st_beat_data = '0;
  logic [31:0] st_beat_byte_en = '0;
  logic st_credit;
  logic st_resp_valid;
  logic [39:0] st_resp_line_addr;
  logic l2_req_valid;
  logic l2_req_opcode;
  logic [39:0] l2_req_line_addr;
  logic [5:0] l2_req_txn_id;
  logic snp_valid = 1'b0;
  logic snp_ready;
  logic [39:0] snp_line_addr = '0;
  logic [7:0] snp_tag = '0;
  logic snp_resp_valid;
  logic [7:0] snp_resp_tag;
  logic [1:0] snp_resp_state;
  logic fill_valid = 1'b0;
  logic [5:0] fill_txn_id = '0;
  logic fill_dataless = 1'b0;
  logic fill_beat = 1'b0;
  logic [255:0] fill_data = '0;
  logic wr_valid;
  logic [39:0] wr_line_addr;
  logic [511:0] wr_data;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [11:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  // Unit under test
`ifdef BENCH_ENTRIES
  store_mshr #(.ENTRIES(`BENCH_ENTRIES)) dut (
`else
  store_mshr dut (
`endif
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .st_req_valid(st_req_valid),
    .st_req_ready(st_req_ready),
    .st_req_line_addr(st_req_line_addr),
    .st_req_pc_hash(st_req_pc_hash),
    .st_beat_valid(st_beat_valid),
    .st_beat_half(st_beat_half),
    .st_beat_data(st_beat_data),
    .st_beat_byte_en(st_beat_byte_en),
    .st_credit(st_credit),
    .st_resp_valid(st_resp_valid),
    .st_resp_line_addr(st_resp_line_addr),
    .l2_req_valid(l2_req_valid),
    .l2_req_opcode(l2_req_opcode),
    .l2_req_line_addr(l2_req_line_addr),
    .l2_req_txn_id(l2_req_txn_id),
    .snp_valid(snp_valid),
    .snp_ready(snp_ready),
    .snp_line_addr(snp_line_addr),
    .snp_tag(snp_tag),
    .snp_resp_valid(snp_resp_valid),
    .snp_resp_tag(snp_resp_tag),
    .snp_resp_state(snp_resp_state),
    .fill_valid(fill_valid),
    .fill_txn_id(fill_txn_id),
    .fill_dataless(fill_dataless),
    .fill_beat(fill_beat),
    .fill_data(fill_data),
    .wr_valid(wr_valid),
    .wr_line_addr(wr_line_addr),
    .wr_data(wr_data),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp)
  );

  // Run settings
  string test_name = "";
  int seed = 0;
  real period_ns = 0.0;
  real high_ns = 0.0;
  real low_ns = 0.0;
  real quarter_ns = 0.0;
  bit clock_enable = 1'b0;
  bit tracing = 1'b0;
  bit bench_running = 1'b0;
  event cycle_done;
  longint edge_limit = 40000;
  int entries = 48;
  bit entries_known = 1'b0;

  // Edge counts and reset state
  longint edge_now = 0;
  longint cfg_edge_now = 0;
  bit core_started = 1'b0;
  bit core_in_reset = 1'b0;
  longint core_release_edge = 0;
  longint core_assert_edge = 0;
  bit cfg_started = 1'b0;
  bit cfg_in_reset = 1'b0;
  longint cfg_release_cfg_edge = 0;
  longint first_ready_edge = 0;
  bit sweep_checked = 1'b0;

  // Reference models
  random_source rng = null;
  predictor_model predictor = null;
  register_model registers = null;
  config_change cfg_reset_change = null;

  // Scoreboard state
  line_record lines[bit [39:0]];
  bit active_lines[bit [39:0]];
  entry_record by_txn[int];
  longint txn_free_edge[int];
  bit txn_used[int];
  int live_entries = 0;
  int unwritten_total = 0;
  int next_seq = 1;
  longint next_line_number = 0;
  int error_count = 0;
  string first_error = "";

  // Figures
  int max_miss_to_request = 0;
  int max_full_line_write = 0;
  int max_written_answer = -1;
  int predicted_full_lines = 0;
  int allocating_requests = 0;
  int make_unique_requests = 0;
  int answers[4] = '{0, 0, 0, 0};
  int fallbacks = 0;
  longint fallback_edges[$];
  longint fill_sample_edges[$];
  longint last_progress_edge = 0;

  // L1D model
  store_record req_queue[$];
  store_record beat_queue[$];
  store_record req_current = null;
  store_record beat_current = null;
  store_record last_accepted = null;
  bit req_drv = 1'b0;
  bit req_will_accept = 1'b0;
  bit beat_drv = 1'b0;
  int credits = 0;
  bit credit_seen = 1'b0;
  int late_beats = 0;
  int credits_returned = 0;

  // L2 model
  fill_event fill_events[$];
  fill_event fill_sent = null;
  snoop_record snoop_queue[$];
  snoop_record snoop_sent = null;
  bit snoop_will_accept = 1'b0;
  bit snp_ready_seen = 1'b1;
  bit written_ready_seen = 1'b0;
  int written_ready_run = 0;
  int snoop_stalls = 0;
  snoop_record outstanding_snoops[int];
  int next_tag = 0;
  int grant_delay_low = 2;
  int grant_delay_high = 12;
  int data_delay_low = 4;
  int data_delay_high = 16;
  int beat_gap_high = 3;
  bit hold_grants = 1'b0;
  bit hold_data = 1'b0;
  int snoop_on_request_percent = 0;
  bit [39:0] pressure_lines[$];
  bit pressure_half_first = 1'b0;
  bit pressure_half = 1'b0;

  // Neighbours that go on offering transfers while the unit's domain is in reset
  bit offer_in_reset = 1'b0;

  // Deferred checks of "not held" answers to entries that must be falling back
  entry_record evict_watch[$];
  longint evict_watch_deadline[$];

  // Pending opcode checks, sorted by acceptance edge
  longint check_accept[$];
  bit [19:0] check_pc[$];
  bit check_opcode[$];
  bit [39:0] check_line[$];

  // AXI4-Lite master
  axi_operation write_ops[$];
  axi_operation read_ops[$];
  axi_operation write_now = null;
  axi_operation write_in_reset = null;
  axi_operation read_now = null;
  bit aw_drv = 1'b0;
  bit w_drv = 1'b0;
  bit b_drv = 1'b0;
  bit ar_drv = 1'b0;
  bit r_drv = 1'b0;
  bit aw_ready_seen = 1'b0;
  bit w_ready_seen = 1'b0;
  bit b_valid_seen = 1'b0;
  bit [1:0] b_resp_seen = '0;
  bit ar_ready_seen = 1'b0;
  bit r_valid_seen = 1'b0;
  bit [1:0] r_resp_seen = '0;
  bit [31:0] r_data_seen = '0;
  int b_wait = 0;
  int r_wait = 0;

  // ------------------------------------------------------------------
  // Reporting

  function automatic void error(string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    $display("ERROR edge %0d (%0.3f ns) run %s: %s", edge_now, $realtime, test_name, message);
    if (error_count >= 10) begin
      $display("BENCH FAIL too many errors, first: %s", first_error);
      $finish;
    end
  endfunction

  function automatic void trace(string message);
    if (tracing)
      $display("trace edge %0d: %s", edge_now, message);
  endfunction

  function automatic void note(string message);
    $display("edge %0d: %s", edge_now, message);
  endfunction

  // ------------------------------------------------------------------
  // Clocks

  initial begin
    clk = 1'b0;
    cfg_clk = 1'b0;
    wait (clock_enable);
    forever begin
      #(low_ns);
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Small helpers

  function automatic longint max2(longint a, longint b);
    return a > b ? a : b;
  endfunction

  function automatic bit [511:0] initial_line_data(bit [39:0] line);
    bit [511:0] data;
    bit [31:0] word;
    word = line[31:0] ^ {24'b0, line[39:32]} ^ 32'h6A09E667;
    for (int i = 0; i < 16; i++) begin
      word = word ^ (word << 13);
      word = word ^ (word >> 17);
      word = word ^ (word << 5);
      data[32*i +: 32] = word + i;
    end
    return data;
  endfunction

  function automatic line_record get_line(bit [39:0] line);
    line_record record;
    if (lines.exists(line))
      return lines[line];
    record = new(line, initial_line_data(line));
    lines[line] = record;
    return record;
  endfunction

  function automatic entry_record get_entry(line_record record, int index);
    int previous_count;
    entry_record entry;
    previous_count = record.entries.size();
    entry = record.entry_at(index);
    if (record.entries.size() != previous_count)
      live_entries++;
    active_lines[record.line] = 1'b1;
    return entry;
  endfunction

  function automatic bit [7:0] byte_other_than(bit [7:0] avoid);
    bit [7:0] value;
    value = 8'(rng.below(256));
    if (value == avoid)
      value = value ^ 8'h5A;
    return value;
  endfunction

  // New line address, with its scoreboard record
  function automatic bit [39:0] fresh_line();
    bit [39:0] line;
    next_line_number++;
    line = 40'h20_0000_0000 + 40'(seed) * 40'h1_0000 + 40'(next_line_number) * 40'd5;
    void'(get_line(line));
    return line;
  endfunction

  // Trained PCs sit in distinct sets and banks
  function automatic bit [19:0] hot_pc(int index);
    bit [8:0] set_index;
    bit [10:0] tag;
    set_index = 9'(index * 37 + 5);
    tag = 11'(index * 101 + 17);
    return {tag, set_index};
  endfunction

  // A PC that nothing has trained
  function automatic bit [19:0] cold_pc();
    bit [19:0] pc;
    pc = 20'(rng.next());
    pc[19] = 1'b1;
    return pc;
  endfunction

  // ------------------------------------------------------------------
  // Stimulus queues

  function automatic store_record make_store(bit [39:0] line, bit half, bit [19:0] pc, bit [31:0] byte_en,
                                             int lag, longint not_before);
    store_record store;
    line_record record;
    int b;
    store = new();
    store.seq = next_seq++;
    store.line = line;
    store.half = half;
    store.pc = pc;
    store.byte_en = byte_en;
    store.lag = lag;
    store.not_before = not_before;
    store.data = rng.wide256();
    record = get_line(line);
    for (int i = 0; i < 32; i++) begin
      if (byte_en[i]) begin
        b = 32 * half + i;
        store.data[8*i +: 8] = byte_other_than(record.last_value[b]);
        record.last_value[b] = store.data[8*i +: 8];
      end
    end
    return store;
  endfunction

  function automatic store_record push_store(bit [39:0] line, bit half, bit [19:0] pc, bit [31:0] byte_en,
                                             int lag = 0, longint not_before = 0);
    store_record store;
    store = make_store(line, half, pc, byte_en, lag, not_before);
    req_queue.push_back(store);
    return store;
  endfunction

  function automatic void push_full_line(bit [39:0] line, bit [19:0] pc, int lag_first = 0, int lag_last = 0,
                                         bit first_half = 1'b0);
    void'(push_store(line, first_half, pc, 32'hFFFF_FFFF, lag_first));
    void'(push_store(line, !first_half, pc, 32'hFFFF_FFFF, lag_last));
  endfunction

  function automatic bit [31:0] byte_range(int first, int count);
    bit [31:0] mask;
    mask = '0;
    for (int i = first; i < first + count && i < 32; i++)
      mask[i] = 1'b1;
    return mask;
  endfunction

  function automatic bit [31:0] random_byte_en();
    bit [31:0] mask;
    case (rng.below(4))
      0: mask = byte_range(8 * int'(rng.below(4)), 8);
      1: mask = byte_range(int'(rng.below(32)), int'(rng.range(1, 32)));
      2: mask = rng.next();
      default: mask = 32'hFFFF_FFFF;
    endcase
    if (mask == 0)
      mask = 32'h1;
    return mask;
  endfunction

  function automatic void push_snoop(bit [39:0] line, longint not_before);
    snoop_record snoop;
    snoop = new();
    snoop.line = line;
    snoop.not_before = not_before;
    void'(get_line(line));
    snoop_queue.push_back(snoop);
  endfunction

  // A snoop from a core that only reads the line, which the L2 may send between the two data beats of a
  // ReadUnique, since the entry does not hold the line until the second
  function automatic void push_read_snoop(bit [39:0] line, longint not_before);
    push_snoop(line, not_before);
    snoop_queue[snoop_queue.size() - 1].between_beats = 1'b1;
    snoop_queue[snoop_queue.size() - 1].read_only = 1'b1;
  endfunction

  // Send the held data beat of one half of a line at an edge
  function automatic void release_half(bit [39:0] line, bit half, longint due);
    foreach (fill_events[i])
      if (fill_events[i].entry.line == line && !fill_events[i].dataless && fill_events[i].half == half)
        fill_events[i].due_edge = due;
    lines[line].hold_fills = 1'b0;
  endfunction

  // Move the held fills of one line to consecutive edges from an edge on
  function automatic void release_fills(bit [39:0] line, longint first_edge, int first_half = -1);
    longint due;
    due = first_edge;
    if (first_half >= 0)
      foreach (fill_events[i])
        if (fill_events[i].entry.line == line && !fill_events[i].dataless && fill_events[i].half == first_half) begin
          fill_events[i].due_edge = due;
          due++;
        end
    foreach (fill_events[i])
      if (fill_events[i].entry.line == line && fill_events[i].due_edge >= FAR) begin
        fill_events[i].due_edge = due;
        due++;
      end
    if (lines.exists(line))
      lines[line].hold_fills = 1'b0;
  endfunction

  // Release the held fills of the pressure lines, one a cycle, alternating halves or one half first
  function automatic void release_pressure(longint first_edge);
    int count;
    count = pressure_lines.size();
    for (int half = 0; half < 2; half++)
      foreach (pressure_lines[k])
        foreach (fill_events[i])
          if (fill_events[i].entry.line == pressure_lines[k] && fill_events[i].half == half
              && fill_events[i].due_edge >= FAR) begin
            if (pressure_half_first)
              fill_events[i].due_edge = first_edge + (half == pressure_half ? k : count + k);
            else
              fill_events[i].due_edge = first_edge + 2 * k + half;
          end
    foreach (pressure_lines[k])
      if (lines.exists(pressure_lines[k]))
        lines[pressure_lines[k]].hold_fills = 1'b0;
  endfunction

  // ------------------------------------------------------------------
  // L2 model

  function automatic void l2_start(line_record record, l2_request request);
    fill_event fill;
    int delay;
    bit first_half;
    bit held;
    record.active = request.entry;
    request.entry.fills_sent = 0;
    held = record.hold_fills;
    if (request.opcode == MAKE_UNIQUE) begin
      fill = new();
      fill.entry = request.entry;
      fill.dataless = 1'b1;
      fill.half = rng.below(2);
      delay = rng.range(grant_delay_low, grant_delay_high);
      fill.due_edge = (held || hold_grants) ? FAR : edge_now + 1 + delay;
      fill_events.push_back(fill);
    end else begin
      first_half = rng.below(2);
      delay = rng.range(data_delay_low, data_delay_high);
      if (record.fill_at != 0) begin
        first_half = record.fill_first_half;
        delay = int'(record.fill_at - edge_now - 1);
        record.fill_at = 0;
        held = 1'b0;
      end
      for (int i = 0; i < 2; i++) begin
        fill = new();
        fill.entry = request.entry;
        fill.dataless = 1'b0;
        fill.half = first_half ^ i[0];
        fill.due_edge = (held || hold_data) ? FAR : edge_now + 1 + delay + i * (1 + rng.range(0, beat_gap_high));
        fill_events.push_back(fill);
      end
    end
  endfunction

  function automatic void l2_enqueue(entry_record entry, bit opcode);
    l2_request request;
    line_record record;
    record = lines[entry.line];
    request = new();
    request.entry = entry;
    request.opcode = opcode;
    request.arrival_edge = edge_now;
    if (record.active == null)
      l2_start(record, request);
    else
      record.waiting.push_back(request);
    if (record.snoop_on_request || (snoop_on_request_percent > 0 && rng.chance(snoop_on_request_percent))) begin
      record.snoop_on_request = 1'b0;
      push_snoop(entry.line, edge_now + 1);
    end
  endfunction

  function automatic void other_core_write(line_record record);
    bit [63:0] mask;
    bit [511:0] data;
    int start;
    int length;
    int b;
    mask = '0;
    data = '0;
    start = rng.below(64);
    length = rng.range(1, 24);
    for (int i = 0; i < length; i++) begin
      b = (start + i) % 64;
      mask[b] = 1'b1;
      data[8*b +: 8] = byte_other_than(record.last_value[b]);
      record.last_value[b] = data[8*b +: 8];
    end
    record.memory = (record.memory & ~expand_mask(mask)) | (data & expand_mask(mask));
    record.expected.overlay(data, mask);
  endfunction

  // ------------------------------------------------------------------
  // Scoreboard

  function automatic void make_visible(line_record record, entry_record entry);
    int difference;
    record.memory = entry.write_data;
    foreach (entry.stores[i])
      record.expected.apply_store(entry.stores[i]);
    entry.visible = 1'b1;
    difference = record.expected.first_difference(record.memory);
    if (difference >= 0 && !record.excluded)
      error($sformatf("line %h: written line differs from the visibility-ordered image at byte %0d (written %h, expected %h); fill data older than a later write",
                      record.line, difference, record.memory[8*difference +: 8], record.expected.data[8*difference +: 8]));
  endfunction

  function automatic void try_free(entry_record entry);
    if (entry.freed || !entry.written || !entry.complete)
      return;
    entry.freed = 1'b1;
    entry.freed_edge = edge_now;
    live_entries--;
    if (by_txn.exists(entry.txn) && by_txn[entry.txn] == entry)
      by_txn.delete(entry.txn);
    txn_free_edge[entry.txn] = max2(entry.write_edge, entry.complete_edge);
  endfunction

  function automatic void finish_latency(entry_record entry);
    int latency;
    entry.latency_pending = 1'b0;
    if (entry.first_opcode != MAKE_UNIQUE || !entry.cover_all || entry.fell_back)
      return;
    latency = int'(entry.write_edge - entry.stores[entry.stores.size() - 1].beat_edge);
    predicted_full_lines++;
    if (latency > max_full_line_write)
      max_full_line_write = latency;
    if (latency > 6)
      error($sformatf("line %h (txn %0d): %0d edges from its last beat to wr_valid, bound 6", entry.line, entry.txn, latency));
  endfunction

  function automatic void log_training(longint edge_number, bit [19:0] pc, bit up);
    config_values values[$];
    bit any_on;
    bit any_off;
    registers.possible(edge_number, values);
    any_on = 1'b0;
    any_off = 1'b0;
    foreach (values[i])
      if (values[i].train)
        any_on = 1'b1;
      else
        any_off = 1'b1;
    if (any_on && any_off)
      predictor.mark_uncertain(pc);
    predictor.add_event(edge_number, pc, up, any_on);
    trace($sformatf("training %s pc %h set %0d", up ? "up" : "down", pc, pc[8:0]));
  endfunction

  // Line write launched at this edge
  function automatic void handle_write(bit [39:0] line, bit [511:0] data);
    line_record record;
    entry_record entry;
    line_image image;
    bit [511:0] base;
    bit [63:0] base_mask;
    bit [63:0] store_cover;
    int best;
    int eligible;
    int difference;
    store_record store;
    trace($sformatf("line write %h", line));
    record = lines.exists(line) ? lines[line] : null;
    if (record == null) begin
      error($sformatf("line write to %h, which has no store", line));
      return;
    end
    if (record.unwritten.size() == 0) begin
      error($sformatf("line write to %h with no store waiting for it", line));
      return;
    end
    entry = get_entry(record, record.writes_seen);
    record.writes_seen++;

    // Match the write to a prefix of the unwritten stores
    base = entry.fill_data;
    base_mask = '0;
    for (int h = 0; h < 2; h++)
      if (entry.fill_have[h] && entry.fill_edge[h] < edge_now)
        base_mask |= half_mask(h[0], 32'hFFFF_FFFF);
    image = new(base, base_mask);
    store_cover = '0;
    best = -1;
    eligible = 0;
    foreach (record.unwritten[j]) begin
      store = record.unwritten[j];
      if (!store.beat_sent || store.beat_edge == 0 || store.beat_edge >= edge_now)
        break;
      eligible++;
      image.apply_store(store);
      store_cover |= store.line_mask();
      if (image.known == '1 && image.data == data)
        best = j;
    end
    if (best < 0) begin
      difference = -1;
      for (int b = 0; b < LINE_BYTES; b++)
        if (!image.known[b] || image.data[8*b +: 8] != data[8*b +: 8]) begin
          difference = b;
          break;
        end
      error($sformatf("line %h write matches no run of its %0d waiting stores over the fill data (byte %0d: written %h, expected %h, known %0d, fill halves %b)",
                      line, eligible, difference, data[8*difference +: 8], image.data[8*difference +: 8],
                      image.known[difference], base_mask[63] * 2 + base_mask[0]));
      record.excluded = 1'b1;
      unwritten_total -= record.unwritten.size();
      record.unwritten.delete();
      entry.written = 1'b1;
      entry.write_edge = edge_now;
      entry.write_data = data;
      entry.visible = 1'b1;
      entry.complete = 1'b1;
      try_free(entry);
      return;
    end

    // Record the entry's stores
    store_cover = '0;
    for (int j = 0; j <= best; j++) begin
      store = record.unwritten.pop_front();
      entry.stores.push_back(store);
      store_cover |= store.line_mask();
      unwritten_total--;
    end
    entry.written = 1'b1;
    entry.write_edge = edge_now;
    entry.write_data = data;
    entry.cover_all = (store_cover == '1);
    if (!entry.requested)
      error($sformatf("line %h written before its entry's L2 request", line));
    trace($sformatf("line write %h: txn %0d, %0d stores, all bytes %0d, fell back %0d, fill halves %b", line, entry.txn,
                    entry.stores.size(), entry.cover_all, entry.fell_back, entry.fill_have));
    registers.count(CNT_LINE_WRITES);
    if (entry.requested && entry.alloc_seq != entry.stores[0].seq)
      error($sformatf("line %h (txn %0d): line write starts at store %0d, not at its allocating store %0d",
                      line, entry.txn, entry.stores[0].seq, entry.alloc_seq));
    if (!entry.cover_all && base_mask != '1)
      error($sformatf("line %h: partial line written before both fill beats arrived", line));
    if (entry.released && !(entry.fell_back && entry.fallback_edge < edge_now))
      error($sformatf("line %h (txn %0d): released by a snoop but written before its fallback request", line, entry.txn));

    // Training and the full-line counter
    if (entry.cover_all) begin
      if (base_mask == '1) begin
        predictor.mark_uncertain(entry.stores[0].pc);
        registers.count_maybe(CNT_FULL_LINES);
      end else begin
        registers.count(CNT_FULL_LINES);
      end
      log_training(edge_now, entry.stores[0].pc, 1'b1);
    end

    if (entry.requested)
      finish_latency(entry);
    else
      entry.latency_pending = 1'b1;
    if (entry.requested && entry.complete)
      make_visible(record, entry);
    try_free(entry);
    last_progress_edge = edge_now;
  endfunction

  // Opcode check once every event that may affect it is known
  function automatic void queue_opcode_check(longint accept_edge, bit [19:0] pc, bit opcode, bit [39:0] line);
    int position;
    position = check_accept.size();
    while (position > 0 && check_accept[position - 1] > accept_edge)
      position--;
    check_accept.insert(position, accept_edge);
    check_pc.insert(position, pc);
    check_opcode.insert(position, opcode);
    check_line.insert(position, line);
  endfunction

  function automatic void run_opcode_checks();
    config_values values[$];
    bit [1:0] allowed;
    while (check_accept.size() > 0 && check_accept[0] + 9 <= edge_now) begin
      registers.possible(check_accept[0], values);
      allowed = '0;
      foreach (values[i])
        allowed |= predictor.allowed(check_accept[0], check_pc[0], values[i].predict, values[i].threshold);
      if (check_opcode[0] == MAKE_UNIQUE && !allowed[1])
        error($sformatf("line %h: MakeUnique sent for PC %h accepted at edge %0d, the predictor model allows only ReadUnique",
                        check_line[0], check_pc[0], check_accept[0]));
      if (check_opcode[0] == READ_UNIQUE && !allowed[0])
        error($sformatf("line %h: ReadUnique sent for PC %h accepted at edge %0d, the predictor model allows only MakeUnique",
                        check_line[0], check_pc[0], check_accept[0]));
      void'(check_accept.pop_front());
      void'(check_pc.pop_front());
      void'(check_opcode.pop_front());
      void'(check_line.pop_front());
    end
  endfunction

  function automatic void handle_new_request(bit [39:0] line, bit [5:0] txn, bit opcode);
    line_record record;
    entry_record entry;
    store_record alloc;
    int latency;
    if (!lines.exists(line)) begin
      error($sformatf("L2 request for line %h with no store", line));
      return;
    end
    record = lines[line];
    if (record.writes_seen < record.requests_seen)
      error($sformatf("L2 request for line %h before the line write of its older entry", line));
    if (txn_free_edge.exists(txn) && edge_now <= txn_free_edge[txn])
      error($sformatf("txn %0d reused at the edge its previous transaction ended", txn));
    entry = get_entry(record, record.requests_seen);
    record.requests_seen++;
    if (entry.written)
      alloc = entry.stores[0];
    else if (record.unwritten.size() > 0)
      alloc = record.unwritten[0];
    else begin
      error($sformatf("L2 request for line %h (txn %0d) with no waiting store", line, txn));
      return;
    end
    latency = int'(edge_now - alloc.accept_edge);
    if (latency > max_miss_to_request)
      max_miss_to_request = latency;
    if (latency > 5)
      error($sformatf("line %h: request accepted at edge %0d reached l2_req_valid after %0d edges, bound 5",
                      line, alloc.accept_edge, latency));
    allocating_requests++;
    if (opcode == MAKE_UNIQUE)
      make_unique_requests++;
    entry.requested = 1'b1;
    entry.request_edge = edge_now;
    entry.txn = txn;
    entry.first_opcode = opcode;
    entry.pc = alloc.pc;
    entry.alloc_seq = alloc.seq;
    entry.alloc_accept_edge = alloc.accept_edge;
    by_txn[txn] = entry;
    txn_used[txn] = 1'b1;
    registers.count(CNT_ALLOCS);
    registers.count(opcode == MAKE_UNIQUE ? CNT_MAKE_UNIQUE : CNT_READ_UNIQUE);
    queue_opcode_check(alloc.accept_edge, alloc.pc, opcode, line);
    if (entry.latency_pending)
      finish_latency(entry);
    l2_enqueue(entry, opcode);
  endfunction

  function automatic void handle_fallback(bit [39:0] line, bit [5:0] txn, bit opcode);
    entry_record entry;
    line_record record;
    longint age;
    int free_upper;
    int age_low;
    int reserve_high;
    entry = by_txn[txn];
    if (entry.line != line) begin
      error($sformatf("txn %0d sent for line %h while it is busy with line %h", txn, line, entry.line));
      return;
    end
    if (opcode != READ_UNIQUE || entry.first_opcode != MAKE_UNIQUE || entry.fell_back) begin
      error($sformatf("txn %0d (line %h): second transaction on a busy transaction ID", txn, line));
      return;
    end
    if (!entry.granted) begin
      error($sformatf("txn %0d (line %h): fallback ReadUnique before the MakeUnique grant", txn, line));
      return;
    end
    if (entry.written) begin
      error($sformatf("txn %0d (line %h): fallback after the line write", txn, line));
      return;
    end
    record = lines[line];
    entry.fell_back = 1'b1;
    entry.fallback_edge = edge_now;
    fallbacks++;
    entry.complete = 1'b0;
    registers.count(CNT_READ_UNIQUE);
    registers.count(CNT_FALLBACK_EVICT);
    if (entry.released)
      registers.count(CNT_FALLBACK_EVICT, -1);
    log_training(edge_now, entry.pc, 1'b0);

    // Check an eviction against its age and the reserve
    fallback_edges.push_back(edge_now);
    if (!entry.released && !record.snoop_outstanding) begin
      age = edge_now - entry.alloc_accept_edge;
      free_upper = entries - by_txn.size();
      evict_limits(age_low, reserve_high);
      if (age < 16 * age_low + 1 && (free_upper - 6 >= reserve_high || reserve_high == 0))
        error($sformatf("txn %0d (line %h): evicted %0d cycles after allocation, EVICT_AGE %0d allows it from %0d, at most %0d entries busy",
                        txn, line, age, age_low, 16 * age_low + 1, by_txn.size()));
      else if (age < 16 * age_low + 1)
        check_oldest_first(entry);
    end
    l2_enqueue(entry, READ_UNIQUE);
  endfunction

  // An entry evicted for the reserve is the oldest that could be evicted. Allocations 16 or more edges
  // apart are at least one age step apart.
  function automatic void check_oldest_first(entry_record evicted);
    entry_record other;
    foreach (by_txn[txn]) begin
      other = by_txn[txn];
      if (other == evicted || other.first_opcode != MAKE_UNIQUE || !other.granted || other.fell_back
          || other.written || other.released || other.alloc_accept_edge > evicted.alloc_accept_edge - 16
          || other.grant_edge > edge_now - 8)
        continue;
      if (lines[other.line].snoop_outstanding || !line_open_partial(lines[other.line]))
        continue;
      error($sformatf("txn %0d (line %h) evicted for the reserve before txn %0d (line %h), allocated %0d edges earlier",
                      evicted.txn, evicted.line, other.txn, other.line,
                      evicted.alloc_accept_edge - other.alloc_accept_edge));
      return;
    end
  endfunction

  // Smallest EVICT_AGE and largest EVICT_RESERVE that may have applied over the last few edges
  function automatic void evict_limits(output int age_low, output int reserve_high);
    config_values values[$];
    age_low = 63;
    reserve_high = 0;
    for (longint e = edge_now - 4; e <= edge_now; e++) begin
      registers.possible(e, values);
      foreach (values[i]) begin
        if (int'(values[i].evict_age) < age_low)
          age_low = values[i].evict_age;
        if (int'(values[i].evict_reserve) > reserve_high)
          reserve_high = values[i].evict_reserve;
      end
    end
  endfunction

  function automatic void handle_request(bit [39:0] line, bit [5:0] txn, bit opcode);
    trace($sformatf("L2 request %s line %h txn %0d", opcode ? "MakeUnique" : "ReadUnique", line, txn));
    last_progress_edge = edge_now;
    if (int'(txn) >= entries) begin
      error($sformatf("l2_req_txn_id %0d is not below ENTRIES %0d", txn, entries));
      return;
    end
    if (by_txn.exists(txn))
      handle_fallback(line, txn, opcode);
    else
      handle_new_request(line, txn, opcode);
  endfunction

  // Entry that decides a snoop sampled at edge s: 0 none, 1 held up to a write launched at edge s, 2 held
  // after a MakeUnique and not written, 3 held after ReadUnique data and not written
  function automatic int classify(line_record record, longint s, output entry_record target);
    int kind;
    kind = 0;
    target = null;
    foreach (record.entries[i]) begin
      if (!record.entries[i].holds_at(s))
        continue;
      if (record.entries[i].written && record.entries[i].write_edge == s) begin
        if (kind == 0) begin
          kind = 1;
          target = record.entries[i];
        end
        continue;
      end
      target = record.entries[i];
      return record.entries[i].make_unique_at(s) ? 2 : 3;
    end
    return kind;
  endfunction

  function automatic void handle_snoop_response(bit [7:0] tag, bit [1:0] state);
    snoop_record snoop;
    line_record record;
    entry_record target;
    int kind;
    longint s;
    last_progress_edge = edge_now;
    trace($sformatf("snoop response tag %0d state %0d", tag, state));
    answers[state]++;
    snoop = outstanding_snoops.exists(tag) ? outstanding_snoops[tag] : null;
    if (snoop == null) begin
      error($sformatf("snoop response with tag %0d that no waiting snoop has", tag));
      return;
    end
    if (snoop.sample_edge == 0) begin
      error($sformatf("snoop response with tag %0d at the edge its snoop is sampled", tag));
      return;
    end
    outstanding_snoops.delete(tag);
    record = lines[snoop.line];
    record.snoop_outstanding = 1'b0;
    s = snoop.sample_edge;
    kind = classify(record, s, target);
    case (state)
      NOT_HELD: begin
        // A write launched by the edge after the sample has left when the unit decides the snoop
        if (kind >= 2)
          if (target.written && target.write_edge <= s + 1)
            kind = 1;

        // An entry committed before its completion does not hold the line, which shows later as a full
        // line written within a few edges of the completion; a held open entry must be falling back
        if (kind >= 2) begin
          evict_watch.push_back(target);
          evict_watch_deadline.push_back(s + 24);
        end
        if (edge_now - s > 3)
          error($sformatf("snoop %0d on line %h answered not held %0d edges after it was sampled, bound 3",
                          tag, snoop.line, edge_now - s));
      end
      RELEASED: begin
        if (kind != 2)
          error($sformatf("snoop %0d on line %h answered released, but no open entry held it after a MakeUnique (case %0d)",
                          tag, snoop.line, kind));
        else if (target.fell_back && target.fallback_edge <= s)
          error($sformatf("snoop %0d on line %h answered released, but txn %0d had already fallen back", tag, snoop.line,
                          target.txn));
        else if (target.written && !(target.fell_back && target.fallback_edge > s))
          error($sformatf("snoop %0d on line %h answered released after txn %0d wrote the line", tag, snoop.line,
                          target.txn));
        else begin
          target.released = 1'b1;
          target.release_snoop_edge = s;
          registers.count(CNT_FALLBACK_SNOOP);
          if (target.fell_back)
            registers.count(CNT_FALLBACK_EVICT, -1);
        end
        if (edge_now - s > 3)
          error($sformatf("snoop %0d on line %h answered released %0d edges after it was sampled, bound 3",
                          tag, snoop.line, edge_now - s));
      end
      WRITTEN: begin
        if (kind == 0)
          error($sformatf("snoop %0d on line %h answered written, but no entry held the line", tag, snoop.line));
        else if (!(target.written && target.write_edge + 2 <= edge_now))
          error($sformatf("snoop %0d on line %h answered written %0d edges after txn %0d launched its line write, at least 2",
                          tag, snoop.line, edge_now - target.write_edge, target.txn));
        else begin
          if (edge_now - max2(target.write_edge, s) > max_written_answer)
            max_written_answer = int'(edge_now - max2(target.write_edge, s));
          if (!snoop.late_checked && edge_now > max2(target.write_edge, s) + entries + WRITTEN_ANSWER_MARGIN)
            error($sformatf("snoop %0d on line %h answered written %0d edges after txn %0d launched its line write, bound %0d",
                            tag, snoop.line, edge_now - target.write_edge, target.txn, entries + WRITTEN_ANSWER_MARGIN));
          if (kind != 1)
            foreach (target.stores[i])
              if (target.stores[i].accept_edge > s + 4)
                error($sformatf("line %h: store %0d accepted %0d edges after a snoop closed the entry is in its line write",
                                snoop.line, target.stores[i].seq, target.stores[i].accept_edge - s));
        end
      end
      default: error($sformatf("snoop %0d answered with state 3", tag));
    endcase
    if (!snoop.read_only)
      other_core_write(record);
  endfunction

  // ------------------------------------------------------------------
  // Per-cycle checks

  function automatic void periodic_checks();
    line_record record;
    entry_record entry;
    store_record first;
    bit [39:0] idle[$];
    int kind;
    entry_record target;
    longint age_limit;
    longint eligible;
    int waiting;
    snoop_record snoop;

    // A store that allocates reaches the L2 within 5 edges
    foreach (active_lines[line]) begin
      record = lines[line];
      first = null;
      if (record.writes_seen > record.requests_seen) begin
        entry = get_entry(record, record.requests_seen);
        if (entry.stores.size() > 0)
          first = entry.stores[0];
      end else if (record.writes_seen == record.requests_seen && record.unwritten.size() > 0) begin
        first = record.unwritten[0];
      end
      if (first != null)
        if (!first.request_flagged && edge_now - first.accept_edge > 5) begin
          first.request_flagged = 1'b1;
          error($sformatf("line %h: store %0d accepted at edge %0d needs a new entry and has no L2 request after 5 edges",
                          line, first.seq, first.accept_edge));
        end

      // Drop entries freed long ago, once no snoop of the line waits
      if (!record.snoop_outstanding)
        for (int i = record.entries.size() - 1; i >= 0; i--)
          if (record.entries[i].freed && edge_now - record.entries[i].freed_edge > 64)
            record.entries.delete(i);
      if (record.unwritten.size() == 0 && record.entries.size() == 0 && record.active == null
          && record.waiting.size() == 0 && !record.snoop_outstanding)
        idle.push_back(line);
    end
    foreach (idle[i])
      active_lines.delete(idle[i]);

    // Answers that may only be "not held" or "released" come within 3 edges
    foreach (outstanding_snoops[tag]) begin
      if (outstanding_snoops[tag].sample_edge == 0 || outstanding_snoops[tag].timeout_checked)
        continue;
      if (edge_now - outstanding_snoops[tag].sample_edge > 3) begin
        outstanding_snoops[tag].timeout_checked = 1'b1;
        kind = classify(lines[outstanding_snoops[tag].line], outstanding_snoops[tag].sample_edge, target);
        if (kind == 0)
          error($sformatf("snoop %0d on line %h, which no entry holds, has no answer after 3 edges", tag,
                          outstanding_snoops[tag].line));
      end
    end

    // A "written" answer leaves within its bound of the line write it waited for
    foreach (outstanding_snoops[tag]) begin
      snoop = outstanding_snoops[tag];
      if (snoop.sample_edge == 0 || snoop.late_checked)
        continue;
      kind = classify(lines[snoop.line], snoop.sample_edge, target);
      if (kind == 0 || !target.written)
        continue;
      if (edge_now > max2(target.write_edge, snoop.sample_edge) + entries + WRITTEN_ANSWER_MARGIN) begin
        snoop.late_checked = 1'b1;
        error($sformatf("snoop %0d on line %h: no written answer %0d edges after txn %0d launched its line write, bound %0d",
                        tag, snoop.line, edge_now - target.write_edge, target.txn, entries + WRITTEN_ANSWER_MARGIN));
      end
    end

    // Written answers ready and not launched at this edge
    written_ready_seen = 1'b0;
    foreach (outstanding_snoops[tag]) begin
      snoop = outstanding_snoops[tag];
      if (snoop.sample_edge == 0)
        continue;
      kind = classify(lines[snoop.line], snoop.sample_edge, target);
      if (kind != 0 && target.written && target.write_edge <= edge_now)
        written_ready_seen = 1'b1;
    end
    written_ready_run = written_ready_seen ? written_ready_run + 1 : 0;

    // A "not held" answer to an entry that looked held needs an eviction under way or an early commit
    for (int i = evict_watch.size() - 1; i >= 0; i--) begin
      if ((evict_watch[i].fell_back && evict_watch[i].make_unique_at(evict_watch_deadline[i] - 24))
          || (evict_watch[i].written && evict_watch[i].cover_all
              && evict_watch[i].write_edge <= evict_watch[i].complete_edge + 4)) begin
        evict_watch.delete(i);
        evict_watch_deadline.delete(i);
      end else if (edge_now > evict_watch_deadline[i]) begin
        error($sformatf("txn %0d (line %h) answered a snoop not held while holding its line after its %s, and neither fell back nor had committed before it",
                        evict_watch[i].txn, evict_watch[i].line,
                        evict_watch[i].make_unique_at(evict_watch_deadline[i] - 24) ? "grant" : "ReadUnique data"));
        evict_watch.delete(i);
        evict_watch_deadline.delete(i);
      end
    end

    run_opcode_checks();

    // A store accepted at this edge finds no entry that a snoop closed with a beat pending and that has not
    // yet written its line, since ready stays low until that write
    if (last_accepted != null)
      if (last_accepted.accept_edge == edge_now)
        foreach (outstanding_snoops[tag]) begin
          snoop = outstanding_snoops[tag];
          if (snoop.sample_edge == 0 || edge_now <= snoop.sample_edge + 4)
            continue;
          record = lines[snoop.line];
          kind = classify(record, snoop.sample_edge, target);
          if (kind != 3)
            continue;
          if (!target.written && beat_pending_at(record, snoop.sample_edge))
            error($sformatf("store %0d accepted while txn %0d (line %h), closed by the snoop at edge %0d with a beat pending, has not written its line",
                            last_accepted.seq, target.txn, record.line, snoop.sample_edge));
        end

    // A granted open entry must fall back once it is old enough; each fallback in between may take a
    // request slot ahead of it
    age_limit = registers.current.evict_age;
    foreach (by_txn[txn]) begin
      entry = by_txn[txn];
      if (entry.first_opcode != MAKE_UNIQUE || !entry.granted || entry.fell_back || entry.written
          || entry.age_flagged)
        continue;
      eligible = max2(entry.request_edge + 16 * (age_limit + 1), max2(entry.grant_edge + 1,
                      registers.last_change_edge + 2));
      if (edge_now <= eligible + EVICT_SLACK)
        continue;
      waiting = 0;
      foreach (fallback_edges[i])
        if (fallback_edges[i] > eligible)
          waiting++;
      if (edge_now <= eligible + EVICT_SLACK + EVICT_STEP * waiting || !line_open_partial(lines[entry.line]))
        continue;
      entry.age_flagged = 1'b1;
      error($sformatf("txn %0d (line %h): granted, open and %0d cycles old, not evicted at EVICT_AGE %0d", txn,
                      entry.line, edge_now - entry.alloc_accept_edge, age_limit));
    end
    while (fallback_edges.size() > 0 && fallback_edges[0] < edge_now - 4000)
      void'(fallback_edges.pop_front());

    if (edge_now - last_progress_edge > 3000 && !bench_quiet()) begin
      error("no progress for 3000 cycles");
      report_leftovers();
      $display("BENCH FAIL watchdog: no progress");
      $finish;
    end
  endfunction

  // A store of the line accepted before an edge still had its beat to come at that edge
  function automatic bit beat_pending_at(line_record record, longint s);
    foreach (record.unwritten[i])
      if (record.unwritten[i].accept_edge < s && (record.unwritten[i].beat_edge == 0 || record.unwritten[i].beat_edge > s))
        return 1'b1;
    return 1'b0;
  endfunction

  // Open and partial as the ports show it: every beat of the line's waiting stores is in, and they leave
  // a byte unwritten
  function automatic bit line_open_partial(line_record record);
    bit [63:0] covered;
    covered = '0;
    foreach (record.unwritten[i]) begin
      if (!record.unwritten[i].beat_sent || record.unwritten[i].beat_edge == 0
          || record.unwritten[i].beat_edge > edge_now - 8)
        return 1'b0;
      covered |= record.unwritten[i].line_mask();
    end
    return covered != '1;
  endfunction

  function automatic bit bench_quiet();
    return req_queue.size() == 0 && !req_drv && beat_queue.size() == 0 && !beat_drv && unwritten_total == 0
      && live_entries == 0 && fill_events.size() == 0 && fill_sent == null && snoop_queue.size() == 0
      && snoop_sent == null && outstanding_snoops.size() == 0;
  endfunction

  function automatic void report_leftovers();
    note($sformatf("left: %0d requests, %0d beats, %0d unwritten stores, %0d live entries, %0d fills, %0d snoops queued, %0d snoops waiting, %0d credits",
                   req_queue.size() + req_drv, beat_queue.size(), unwritten_total, live_entries, fill_events.size(),
                   snoop_queue.size(), outstanding_snoops.size(), credits));
    foreach (active_lines[line]) begin
      foreach (lines[line].entries[i])
        if (!lines[line].entries[i].freed)
          note($sformatf("line %h entry %0d txn %0d: requested %0d opcode %0d granted %0d fell_back %0d fill %b written %0d",
                         line, i, lines[line].entries[i].txn, lines[line].entries[i].requested,
                         lines[line].entries[i].first_opcode, lines[line].entries[i].granted,
                         lines[line].entries[i].fell_back, lines[line].entries[i].fill_have,
                         lines[line].entries[i].written));
      if (lines[line].unwritten.size() > 0)
        note($sformatf("line %h: %0d stores unwritten, first accepted at edge %0d", line, lines[line].unwritten.size(),
                       lines[line].unwritten[0].accept_edge));
    end
  endfunction

  // ------------------------------------------------------------------
  // Inputs sampled at this edge

  function automatic void accept_store(store_record store);
    line_record record;
    store.accept_edge = edge_now;
    last_accepted = store;
    trace($sformatf("store %0d accepted: line %h half %0d pc %h bytes %h lag %0d", store.seq, store.line, store.half,
                    store.pc, store.byte_en, store.lag));
    record = get_line(store.line);
    record.unwritten.push_back(store);
    active_lines[store.line] = 1'b1;
    unwritten_total++;
    registers.count(CNT_STORES);
    last_progress_edge = edge_now;
    if (!store.beat_sent)
      beat_queue.push_back(store);
    case (store.trigger_kind)
      1: push_snoop(store.trigger_line, edge_now + store.lag + store.trigger_offset);
      2: release_fills(store.trigger_line, edge_now + store.lag + store.trigger_offset, store.half);
      3: release_pressure(edge_now + store.lag + store.trigger_offset);
      4: begin
        lines[store.trigger_line].fill_at = edge_now + store.lag + store.trigger_offset;
        lines[store.trigger_line].fill_first_half = store.half;
      end
      default: ;
    endcase
  endfunction

  function automatic void resolve_fill(fill_event fill);
    entry_record entry;
    line_record record;
    entry = fill.entry;
    record = lines[entry.line];
    trace($sformatf("fill sampled: txn %0d line %h %s half %0d", entry.txn, entry.line,
                    fill.dataless ? "grant" : "data", fill.half));
    fill_sample_edges.push_back(edge_now);
    if (fill_sample_edges.size() > 4096)
      void'(fill_sample_edges.pop_front());
    if (fill.dataless) begin
      entry.granted = 1'b1;
      entry.grant_edge = edge_now;
      entry.complete = 1'b1;
      entry.complete_edge = edge_now;
    end else begin
      entry.fill_have[fill.half] = 1'b1;
      entry.fill_edge[fill.half] = edge_now;
      if (record.first_data_edge == 0)
        record.first_data_edge = edge_now;
      record.last_data_edge = edge_now;
      entry.fill_data[256*fill.half +: 256] = fill.data;
      if (entry.fill_have == 2'b11) begin
        entry.ru_complete = 1'b1;
        entry.ru_complete_edge = edge_now;
        entry.complete = 1'b1;
        entry.complete_edge = edge_now;
      end
    end
    if (entry.complete && entry.written && !entry.visible)
      make_visible(record, entry);
    try_free(entry);
    if (entry.complete && record.snoop_after_complete > 0) begin
      for (int i = 0; i < record.snoop_after_complete; i++)
        push_snoop(entry.line, edge_now + 1 + 2 * i);
      record.snoop_after_complete = 0;
    end
  endfunction

  function automatic void resolve_inputs();
    if (req_drv && req_will_accept) begin
      accept_store(req_current);
      req_drv = 1'b0;
      req_will_accept = 1'b0;
    end
    if (beat_drv) begin
      beat_current.beat_edge = edge_now;
      trace($sformatf("beat of store %0d sampled", beat_current.seq));
      if (edge_now > beat_current.accept_edge + beat_current.lag)
        late_beats++;
      beat_drv = 1'b0;
    end
    if (snoop_sent != null && snoop_will_accept) begin
      snoop_sent.sample_edge = edge_now;
      lines[snoop_sent.line].last_snoop_edge = edge_now;
      trace($sformatf("snoop sampled: tag %0d line %h", snoop_sent.tag, snoop_sent.line));
      registers.count(CNT_SNOOPS);
      snoop_sent = null;
    end
    if (fill_sent != null) begin
      resolve_fill(fill_sent);
      fill_sent = null;
    end
  endfunction

  // ------------------------------------------------------------------
  // Outputs launched at this edge

  function automatic void observe_core();
    if ($isunknown({st_req_ready, st_credit, st_resp_valid, l2_req_valid, snp_ready, snp_resp_valid, wr_valid})) begin
      error($sformatf("unknown control output: ready %b credit %b resp %b l2_req %b snp_ready %b snp_resp %b wr %b",
                      st_req_ready, st_credit, st_resp_valid, l2_req_valid, snp_ready, snp_resp_valid, wr_valid));
      return;
    end

    // snp_ready falls only after 16 cycles in a row with a written answer ready, and rises once none is
    if (snp_ready !== 1'b1) begin
      if (!written_ready_seen)
        error("snp_ready low with no written answer ready at the edge before");
      else if (snp_ready_seen && written_ready_run < 16)
        error($sformatf("snp_ready fell after %0d cycles with a written answer ready, expected 16", written_ready_run));
      if (snp_ready_seen)
        snoop_stalls++;
    end
    snp_ready_seen = snp_ready === 1'b1;
    if (wr_valid) begin
      if ($isunknown({wr_line_addr, wr_data}))
        error("unknown bits in a line write");
      if (!st_resp_valid || st_resp_line_addr !== wr_line_addr)
        error($sformatf("line write to %h without its st_resp (valid %b, line %h)", wr_line_addr, st_resp_valid,
                        st_resp_line_addr));
      handle_write(wr_line_addr, wr_data);
    end else if (st_resp_valid) begin
      error($sformatf("st_resp_valid for line %h without a line write", st_resp_line_addr));
    end
    if (l2_req_valid) begin
      if ($isunknown({l2_req_opcode, l2_req_line_addr, l2_req_txn_id}))
        error("unknown bits in an L2 request");
      else
        handle_request(l2_req_line_addr, l2_req_txn_id, l2_req_opcode);
    end
    if (snp_resp_valid) begin
      if ($isunknown({snp_resp_tag, snp_resp_state}))
        error("unknown bits in a snoop response");
      else
        handle_snoop_response(snp_resp_tag, snp_resp_state);
    end
    if (st_credit)
      credit_seen = 1'b1;
    if (st_req_ready && first_ready_edge == 0)
      first_ready_edge = edge_now;
  endfunction

  function automatic void check_core_handshakes_low(string when);
    if (st_req_ready !== 1'b0 || st_credit !== 1'b0 || snp_ready !== 1'b0)
      error($sformatf("handshake output high %s: st_req_ready %b st_credit %b snp_ready %b", when, st_req_ready,
                      st_credit, snp_ready));
  endfunction

  function automatic void check_core_valids_low(string when);
    if (st_resp_valid !== 1'b0 || l2_req_valid !== 1'b0 || snp_resp_valid !== 1'b0 || wr_valid !== 1'b0)
      error($sformatf("output valid high %s: st_resp_valid %b l2_req_valid %b snp_resp_valid %b wr_valid %b", when,
                      st_resp_valid, l2_req_valid, snp_resp_valid, wr_valid));
  endfunction

  function automatic void check_axi_handshakes_low(string when);
    if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 || axi_bvalid !== 1'b0
        || axi_rvalid !== 1'b0)
      error($sformatf("AXI handshake output high %s: awready %b wready %b arready %b bvalid %b rvalid %b", when,
                      axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
  endfunction

  // Ready must stay low through the predictor sweep and then rise
  function automatic void check_sweep();
    longint relative;
    if (sweep_checked || core_in_reset || !core_started)
      return;
    relative = edge_now - core_release_edge;
    if (first_ready_edge != 0) begin
      sweep_checked = 1'b1;
      if (first_ready_edge - core_release_edge < 130)
        error($sformatf("st_req_ready rose at edge %0d after reset, before the 128-cycle predictor sweep",
                        first_ready_edge - core_release_edge));
    end else if (relative > 170) begin
      sweep_checked = 1'b1;
      error("st_req_ready still low 170 edges after reset");
    end
  endfunction

  // ------------------------------------------------------------------
  // Inputs for the next edge

  function automatic void drive_idle_core();
    st_req_valid = 1'b0;
    st_beat_valid = 1'b0;
    snp_valid = 1'b0;
    fill_valid = 1'b0;
    st_req_line_addr = {rng.next(), rng.next()};
    st_req_pc_hash = rng.next();
    st_beat_half = rng.below(2);
    st_beat_data = rng.wide256();
    st_beat_byte_en = rng.next();
    snp_line_addr = {rng.next(), rng.next()};
    snp_tag = rng.next();
    fill_txn_id = rng.next();
    fill_dataless = rng.below(2);
    fill_beat = rng.below(2);
    fill_data = rng.wide256();
  endfunction

  function automatic void drive_l1d();
    store_record head;
    longint accept;
    if (!req_drv && req_queue.size() > 0 && req_queue[0].not_before <= edge_now + 1) begin
      req_current = req_queue.pop_front();
      req_drv = 1'b1;
    end
    if (req_drv) begin
      st_req_valid = 1'b1;
      st_req_line_addr = req_current.line;
      st_req_pc_hash = req_current.pc;
    end
    req_will_accept = req_drv && (st_req_ready === 1'b1);

    // Beats go in request order and only against credits
    head = null;
    accept = 0;
    if (beat_queue.size() > 0) begin
      head = beat_queue[0];
      accept = head.accept_edge;
    end else if (req_will_accept) begin
      if (!req_current.beat_sent) begin
        head = req_current;
        accept = edge_now + 1;
      end
    end
    if (head != null && credits > 0)
      if (accept + head.lag <= edge_now + 1) begin
        st_beat_valid = 1'b1;
        st_beat_half = head.half;
        st_beat_data = head.data;
        st_beat_byte_en = head.byte_en;
        head.beat_sent = 1'b1;
        credits--;
        beat_drv = 1'b1;
        beat_current = head;
        if (beat_queue.size() > 0 && beat_queue[0] == head)
          void'(beat_queue.pop_front());
      end
    if (credit_seen) begin
      credits++;
      credits_returned++;
      if (credits > 8)
        error($sformatf("credits returned beyond the 8 beat-buffer places (%0d held)", credits));
    end
    credit_seen = 1'b0;
  endfunction

  function automatic void drive_snoop();
    line_record record;
    snoop_record snoop;
    int tag;

    // Hold a snoop that snp_ready has not taken
    if (snoop_sent != null) begin
      snp_valid = 1'b1;
      snp_line_addr = snoop_sent.line;
      snp_tag = snoop_sent.tag;
      snoop_will_accept = snp_ready === 1'b1;
      return;
    end
    foreach (snoop_queue[i]) begin
      snoop = snoop_queue[i];
      if (snoop.not_before > edge_now + 1)
        continue;
      record = lines[snoop.line];
      if (record.snoop_outstanding)
        continue;
      if (record.active != null)
        if (record.active.fills_sent > 0 && !snoop.between_beats)
          continue;
      tag = -1;
      for (int k = 0; k < 256; k++)
        if (!outstanding_snoops.exists((next_tag + k) % 256)) begin
          tag = (next_tag + k) % 256;
          break;
        end
      if (tag < 0)
        return;
      next_tag = (tag + 1) % 256;
      snoop.tag = tag;
      snp_valid = 1'b1;
      snp_line_addr = snoop.line;
      snp_tag = tag;
      record.snoop_outstanding = 1'b1;
      if (record.store_after_snoop != null) begin
        record.store_after_snoop.not_before = edge_now + 2 + record.store_after_snoop_gap;
        req_queue.push_back(record.store_after_snoop);
        record.store_after_snoop = null;
      end
      outstanding_snoops[tag] = snoop;
      snoop_sent = snoop;
      snoop_will_accept = snp_ready === 1'b1;
      snoop_queue.delete(i);
      return;
    end
  endfunction

  function automatic void drive_fill();
    fill_event fill;
    line_record record;
    entry_record entry;
    int pick;
    longint best;
    l2_request next_request;
    pick = -1;
    best = FAR;
    foreach (fill_events[i]) begin
      if (fill_events[i].due_edge > edge_now + 1 || fill_events[i].due_edge >= best)
        continue;
      record = lines[fill_events[i].entry.line];
      if (record.snoop_outstanding && fill_events[i].entry.fills_sent == 0)
        continue;
      pick = i;
      best = fill_events[i].due_edge;
    end
    if (pick < 0)
      return;
    fill = fill_events[pick];
    fill_events.delete(pick);
    entry = fill.entry;
    record = lines[entry.line];
    fill_valid = 1'b1;
    fill_txn_id = entry.txn;
    fill_dataless = fill.dataless;
    fill_beat = fill.half;
    if (!fill.dataless) begin
      fill.data = record.memory[256*fill.half +: 256];
      fill_data = fill.data;
    end
    entry.fills_sent++;
    fill_sent = fill;

    // Start the next request for the line once this transaction completes
    if (fill.dataless || entry.fills_sent == 2) begin
      record.active = null;
      if (record.waiting.size() > 0) begin
        next_request = record.waiting.pop_front();
        l2_start(record, next_request);
      end
    end
  endfunction

  function automatic void drive_core();
    drive_idle_core();
    if (!core_started || core_in_reset || edge_now + 1 - core_release_edge < 5) begin
      credit_seen = 1'b0;
      if (offer_in_reset) begin
        st_req_valid = 1'b1;
        st_beat_valid = 1'b1;
        snp_valid = 1'b1;
        fill_valid = 1'b1;
      end
      return;
    end
    drive_l1d();
    drive_snoop();
    drive_fill();
  endfunction

  // ------------------------------------------------------------------
  // AXI4-Lite master, stepped after each cfg_clk rise

  function automatic void apply_write(axi_operation op);
    config_values next;
    bit clear;
    config_change change;
    clear = registers.write(op.address, op.data, op.strobe, op.expected_response, next);
    op.applied = 1'b1;
    if (next != registers.current)
      registers.change(next, edge_now - 8, edge_now);
    if (clear)
      registers.clear_counters();
  endfunction

  function automatic void expect_read(axi_operation op);
    registers.read(op.address, op.expected_data, op.defined, op.expected_response);

    // A read taken before a write to its register takes effect may return either value
    if (write_now != null)
      if (write_now.data_done && !write_now.applied && write_now.address == op.address)
        op.defined = '0;

    // The first ID read tells the bench the entry count
    if (op.address == ADDR_ID && !entries_known)
      op.defined = 32'hFFFF_FF00;
    if (registers.is_counter(op.address)) begin
      op.counter_read = 1'b1;
      op.counter_index = (op.address - ADDR_COUNTER_BASE) / 4;
      op.counter_low = registers.counter_low[op.counter_index];
      op.counter_high = registers.counter_high[op.counter_index];
      if ((core_in_reset || edge_now <= core_release_edge + 4)
          && !(core_in_reset && op.first_valid_clk_edge <= core_assert_edge && edge_now <= core_assert_edge + 2))
        error($sformatf("counter read at %h accepted while the core domain is in reset", op.address));
    end
  endfunction

  function automatic void finish_read(axi_operation op);
    op.read_data = r_data_seen;
    op.response = r_resp_seen;
    op.done = 1'b1;
    if (r_resp_seen != op.expected_response)
      error($sformatf("read of %h answered %b, expected %b", op.address, r_resp_seen, op.expected_response));
    if (op.counter_read) begin
      if (longint'(r_data_seen) < op.counter_low || longint'(r_data_seen) > op.counter_high)
        error($sformatf("%s reads %0d, the model expects %0d to %0d", counter_name(op.counter_index), r_data_seen,
                        op.counter_low, op.counter_high));
    end else if ((r_data_seen & op.defined) != (op.expected_data & op.defined)) begin
      error($sformatf("read of %h returned %h, expected %h under mask %h", op.address, r_data_seen, op.expected_data,
                      op.defined));
    end
  endfunction

  function automatic void axi_idle_inputs();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    axi_awaddr = rng.next();
    axi_wdata = rng.next();
    axi_wstrb = rng.next();
    axi_araddr = rng.next();
  endfunction

  // A counter clear and a counter read offered by a master that the reset does not stop
  function automatic void axi_offer_in_reset();
    axi_awvalid = 1'b1;
    axi_awaddr = ADDR_COUNTER_CLEAR;
    axi_wvalid = 1'b1;
    axi_wdata = 32'h1;
    axi_wstrb = 4'hF;
    axi_arvalid = 1'b1;
    axi_araddr = ADDR_COUNTER_BASE;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
  endfunction

  function automatic void axi_step();
    longint relative;
    if (!cfg_started || cfg_in_reset) begin
      axi_idle_inputs();
      if (offer_in_reset)
        axi_offer_in_reset();
      if (write_in_reset != null)
        if (cfg_edge_now >= write_in_reset.data_cfg_edge + 2) begin
          if (write_in_reset.address == ADDR_COUNTER_CLEAR && write_in_reset.data[0] && write_in_reset.strobe[0])
            registers.clear_counters();
          write_in_reset = null;
        end
      if (cfg_started)
        check_axi_handshakes_low("during cfg_rst_n");
      return;
    end
    relative = cfg_edge_now - cfg_release_cfg_edge;

    // Transfers at this edge
    if (write_now != null) begin
      if (aw_drv && aw_ready_seen) begin
        write_now.address_done = 1'b1;
        write_now.address_edge = edge_now;
      end
      if (w_drv && w_ready_seen) begin
        write_now.data_done = 1'b1;
        write_now.data_cfg_edge = cfg_edge_now;
      end
      if (b_drv && b_valid_seen) begin
        if (b_resp_seen != write_now.expected_response)
          error($sformatf("write of %h answered %b, expected %b", write_now.address, b_resp_seen,
                          write_now.expected_response));
        write_now.response = b_resp_seen;
        write_now.done = 1'b1;
        write_now = null;
      end else if (write_now.address_done && write_now.data_done && !write_now.applied
                   && cfg_edge_now >= write_now.data_cfg_edge + 2) begin
        apply_write(write_now);
      end
    end
    if (read_now != null) begin
      if (ar_drv && ar_ready_seen) begin
        read_now.address_done = 1'b1;
        read_now.address_edge = edge_now;
        expect_read(read_now);
      end
      if (r_drv && r_valid_seen) begin
        finish_read(read_now);
        read_now = null;
      end
    end

    // Outputs launched at this edge
    if (relative <= 3) begin
      check_axi_handshakes_low($sformatf("at cfg_clk edge %0d after cfg_rst_n", relative));
      aw_ready_seen = 1'b0;
      w_ready_seen = 1'b0;
      b_valid_seen = 1'b0;
      ar_ready_seen = 1'b0;
      r_valid_seen = 1'b0;
    end else begin
      if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid}))
        error("unknown AXI handshake output");
      aw_ready_seen = axi_awready === 1'b1;
      w_ready_seen = axi_wready === 1'b1;
      b_valid_seen = axi_bvalid === 1'b1;
      b_resp_seen = axi_bresp;
      ar_ready_seen = axi_arready === 1'b1;
      r_valid_seen = axi_rvalid === 1'b1;
      r_resp_seen = axi_rresp;
      r_data_seen = axi_rdata;
    end
    if (b_valid_seen) begin
      if (write_now == null)
        error("axi_bvalid without a write");
      else if (!(write_now.address_done && write_now.data_done))
        error("axi_bvalid before both the write address and data were accepted");
      else if (cfg_edge_now < write_now.data_cfg_edge + 2)
        error($sformatf("axi_bvalid %0d cfg_clk edges after the write data, expected 2",
                        cfg_edge_now - write_now.data_cfg_edge));
    end else if (write_now != null) begin
      if (write_now.data_done && cfg_edge_now == write_now.data_cfg_edge + 2)
        error("no axi_bvalid two cfg_clk edges after the write data");
    end
    if (r_valid_seen) begin
      if (read_now == null)
        error("axi_rvalid without a read");
      else if (!read_now.address_done)
        error("axi_rvalid before the read address was accepted");
    end

    // Next accesses
    if (write_now == null && write_ops.size() > 0) begin
      write_now = write_ops.pop_front();
      b_wait = 0;
    end
    if (read_now == null && read_ops.size() > 0) begin
      read_now = read_ops.pop_front();
      r_wait = 0;
    end

    // Inputs for the next edge
    axi_idle_inputs();
    aw_drv = 1'b0;
    w_drv = 1'b0;
    b_drv = 1'b0;
    ar_drv = 1'b0;
    r_drv = 1'b0;
    if (relative + 1 < 5) begin
      if (offer_in_reset)
        axi_offer_in_reset();
      return;
    end
    if (write_now != null) begin
      if (!write_now.address_done) begin
        if (write_now.address_delay > 0)
          write_now.address_delay--;
        else
          aw_drv = 1'b1;
      end
      if (!write_now.data_done) begin
        if (write_now.data_delay > 0)
          write_now.data_delay--;
        else
          w_drv = 1'b1;
      end
      if (b_valid_seen) begin
        if (b_wait >= write_now.response_delay)
          b_drv = 1'b1;
        b_wait++;
      end
      if ((aw_drv || w_drv) && write_now.first_valid_cfg_edge == 0)
        write_now.first_valid_cfg_edge = relative + 1;
      axi_awvalid = aw_drv;
      axi_awaddr = write_now.address;
      axi_wvalid = w_drv;
      axi_wdata = write_now.data;
      axi_wstrb = write_now.strobe;
      axi_bready = b_drv;
    end
    if (read_now != null) begin
      if (!read_now.address_done) begin
        if (read_now.address_delay > 0)
          read_now.address_delay--;
        else
          ar_drv = 1'b1;
      end
      if (r_valid_seen) begin
        if (r_wait >= read_now.response_delay)
          r_drv = 1'b1;
        r_wait++;
      end
      if (ar_drv && read_now.first_valid_cfg_edge == 0) begin
        read_now.first_valid_cfg_edge = relative + 1;
        read_now.first_valid_clk_edge = edge_now + 2;
      end
      axi_arvalid = ar_drv;
      axi_araddr = read_now.address;
      axi_rready = r_drv;
    end
  endfunction

  // ------------------------------------------------------------------
  // One clk cycle

  // Observe the outputs and drive the inputs once a cycle, at the falling clk edge
  always @(negedge clk) begin
    if (bench_running && $realtime > 0.0) begin
      cycle_work();
      -> cycle_done;
    end
  end

  function automatic void cycle_work();
    bit cfg_rise;
    edge_now++;
    registers.now_edge = edge_now;
    cfg_rise = (cfg_clk === 1'b1);
    if (cfg_rise)
      cfg_edge_now++;
    if (core_started && !core_in_reset) begin
      resolve_inputs();
      if (edge_now - core_release_edge >= 4) begin
        observe_core();
      end else begin
        check_core_handshakes_low($sformatf("at edge %0d after rst_n", edge_now - core_release_edge));
        check_core_valids_low($sformatf("at edge %0d after rst_n", edge_now - core_release_edge));
      end
      check_sweep();
      periodic_checks();
    end else if (core_in_reset && edge_now > core_assert_edge + 1) begin
      check_core_handshakes_low("during rst_n");

      // What the unit held before the reset may still leave at edges A1 and A2
      if (edge_now >= core_assert_edge + 3)
        check_core_valids_low($sformatf("at edge A%0d of rst_n", edge_now - core_assert_edge));
    end
    if (cfg_rise)
      axi_step();
    drive_core();
    if (edge_now > edge_limit) begin
      report_leftovers();
      $display("BENCH FAIL watchdog: run exceeded %0d cycles", edge_limit);
      $finish;
    end
  endfunction

  // Wait for the next cycle's work to finish
  task automatic tick();
    @(cycle_done);
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      tick();
  endtask

  // ------------------------------------------------------------------
  // Resets

  function automatic void flush_core();
    foreach (lines[line])
      if (lines[line].unwritten.size() > 0 || lines[line].entries.size() > 0 || lines[line].active != null
          || lines[line].waiting.size() > 0 || lines[line].snoop_outstanding) begin
        lines[line].excluded = 1'b1;
        lines[line].unwritten.delete();
        lines[line].entries.delete();
        lines[line].active = null;
        lines[line].waiting.delete();
        lines[line].snoop_outstanding = 1'b0;
        lines[line].requests_seen = 0;
        lines[line].writes_seen = 0;
      end
    active_lines.delete();
    by_txn.delete();
    txn_free_edge.delete();
    live_entries = 0;
    unwritten_total = 0;
    req_queue.delete();
    beat_queue.delete();
    req_drv = 1'b0;
    req_will_accept = 1'b0;
    last_accepted = null;
    beat_drv = 1'b0;
    credits = 0;
    credits_returned = 0;
    credit_seen = 1'b0;
    fill_events.delete();
    fill_sent = null;
    snoop_queue.delete();
    snoop_sent = null;
    snoop_will_accept = 1'b0;
    snp_ready_seen = 1'b1;
    written_ready_seen = 1'b0;
    written_ready_run = 0;
    outstanding_snoops.delete();
    evict_watch.delete();
    evict_watch_deadline.delete();
    fallback_edges.delete();
    check_accept.delete();
    check_pc.delete();
    check_opcode.delete();
    check_line.delete();
    predictor.clear();
    registers.clear_counters();
    drive_idle_core();
  endfunction

  // Assert rst_n a quarter period after the last falling clk edge
  task automatic assert_core_reset(bit check_now = 1'b1);
    #(quarter_ns);
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_assert_edge = edge_now;
    flush_core();
    #(0.010);
    if (check_now)
      check_core_handshakes_low("as rst_n falls");
  endtask

  task automatic release_core_reset();
    #(quarter_ns);
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_started = 1'b1;
    core_release_edge = edge_now;
    first_ready_edge = 0;
    sweep_checked = 1'b0;
    last_progress_edge = edge_now;
  endtask

  function automatic void flush_axi();
    write_ops.delete();
    read_ops.delete();
    write_now = null;
    read_now = null;
    aw_drv = 1'b0;
    w_drv = 1'b0;
    b_drv = 1'b0;
    ar_drv = 1'b0;
    r_drv = 1'b0;
    aw_ready_seen = 1'b0;
    w_ready_seen = 1'b0;
    b_valid_seen = 1'b0;
    ar_ready_seen = 1'b0;
    r_valid_seen = 1'b0;
    axi_idle_inputs();
  endfunction

  task automatic assert_cfg_reset(bit check_now = 1'b1);
    #(quarter_ns);
    cfg_rst_n = 1'b0;
    cfg_in_reset = 1'b1;

    // A write whose data was taken before the reset takes effect at its usual edge, where only a counter
    // clear outlives the reset
    if (write_now != null)
      if (write_now.address_done && write_now.data_done && !write_now.applied)
        write_in_reset = write_now;
    flush_axi();
    cfg_reset_change = new();
    cfg_reset_change.from_edge = edge_now - 8;
    cfg_reset_change.until_edge = FAR;
    cfg_reset_change.value = register_model::reset_values();
    registers.history.push_back(cfg_reset_change);
    registers.current = cfg_reset_change.value;
    registers.last_change_edge = FAR;
    #(0.010);
    if (check_now)
      check_axi_handshakes_low("as cfg_rst_n falls");
  endtask

  // Release cfg_rst_n so that the next clk rise is cfg_clk edge 1
  task automatic release_cfg_reset();
    while (cfg_clk !== 1'b0)
      tick();
    #(quarter_ns);
    cfg_rst_n = 1'b1;
    cfg_in_reset = 1'b0;
    cfg_started = 1'b1;
    cfg_release_cfg_edge = cfg_edge_now;
    if (cfg_reset_change != null) begin
      cfg_reset_change.until_edge = edge_now + 2 * 6;
      registers.last_change_edge = edge_now + 2 * 6;
    end
  endtask

  // ------------------------------------------------------------------
  // Waiting and register access

  task automatic wait_ready();
    int count;
    count = 0;
    while (st_req_ready !== 1'b1 && count < 400) begin
      tick();
      count++;
    end
    if (st_req_ready !== 1'b1)
      error("st_req_ready never rose after reset");
  endtask

  task automatic drain(int limit = 6000);
    int count;
    count = 0;
    while (!bench_quiet() && count < limit) begin
      tick();
      count++;
    end
    if (!bench_quiet()) begin
      error($sformatf("traffic did not drain within %0d cycles", limit));
      report_leftovers();
    end
    wait_cycles(12);
  endtask

  function automatic axi_operation axi_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF,
                                             int address_delay = 0, int data_delay = 0, int response_delay = 0);
    axi_operation op;
    op = new();
    op.write = 1'b1;
    op.address = address;
    op.data = data;
    op.strobe = strobe;
    op.address_delay = address_delay;
    op.data_delay = data_delay;
    op.response_delay = response_delay;
    write_ops.push_back(op);
    return op;
  endfunction

  function automatic axi_operation axi_read(bit [11:0] address, int address_delay = 0, int response_delay = 0);
    axi_operation op;
    op = new();
    op.write = 1'b0;
    op.address = address;
    op.address_delay = address_delay;
    op.response_delay = response_delay;
    read_ops.push_back(op);
    return op;
  endfunction

  task automatic axi_wait(int limit = 400);
    int count;
    count = 0;
    while ((write_ops.size() > 0 || read_ops.size() > 0 || write_now != null || read_now != null) && count < limit) begin
      tick();
      count++;
    end
    if (write_ops.size() > 0 || read_ops.size() > 0 || write_now != null || read_now != null)
      error("AXI access did not complete");
  endtask

  task automatic set_register(bit [11:0] address, bit [31:0] data);
    void'(axi_write(address, data));
    axi_wait();
  endtask

  task automatic check_counters();
    for (int i = 0; i < COUNTERS; i++)
      void'(axi_read(ADDR_COUNTER_BASE + 12'(4 * i)));
    axi_wait();
  endtask

  // Train PCs to MakeUnique with two full lines each
  task automatic train(bit [19:0] pcs[$]);
    foreach (pcs[i]) begin
      push_full_line(fresh_line(), pcs[i]);
      push_full_line(fresh_line(), pcs[i]);
    end
    drain();
    wait_cycles(40);
  endtask

  // Newest entry of a line has its grant, or has fallen back
  function automatic bit newest_entry_has(bit [39:0] line, bit fallen_back);
    entry_record entry;
    if (!lines.exists(line))
      return 1'b0;
    if (lines[line].entries.size() == 0)
      return 1'b0;
    entry = lines[line].entries[lines[line].entries.size() - 1];
    return fallen_back ? entry.fell_back : entry.granted;
  endfunction

  function automatic bit line_requested(bit [39:0] line);
    if (!lines.exists(line))
      return 1'b0;
    return lines[line].active != null;
  endfunction

  task automatic wait_granted(bit [39:0] line, int limit = 200);
    int count;
    count = 0;
    while (!newest_entry_has(line, 1'b0) && count < limit) begin
      tick();
      count++;
    end
    if (count >= limit)
      error($sformatf("line %h: no granted entry after %0d cycles", line, limit));
  endtask

  task automatic wait_requested(bit [39:0] line, int limit = 200);
    int count;
    count = 0;
    while (!line_requested(line) && count < limit) begin
      tick();
      count++;
    end
    if (count >= limit)
      error($sformatf("line %h: no L2 request after %0d cycles", line, limit));
  endtask

  function automatic void set_delays(int grant_low, int grant_high, int data_low, int data_high, int gap_high);
    grant_delay_low = grant_low;
    grant_delay_high = grant_high;
    data_delay_low = data_low;
    data_delay_high = data_high;
    beat_gap_high = gap_high;
  endfunction

  // ------------------------------------------------------------------
  // Runs

  // Train PCs with a number of full lines each
  task automatic train_count(bit [19:0] pcs[$], int count);
    for (int k = 0; k < count; k++)
      foreach (pcs[i])
        push_full_line(fresh_line(), pcs[i]);
    drain();
    wait_cycles(40);
  endtask

  function automatic void release_all_held(longint first_edge);
    longint due;
    due = first_edge;
    foreach (fill_events[i])
      if (fill_events[i].due_edge >= FAR) begin
        fill_events[i].due_edge = due;
        due++;
      end
    foreach (lines[line])
      lines[line].hold_fills = 1'b0;
  endfunction

  task automatic wait_fell_back(bit [39:0] line, int limit = 300);
    int count;
    count = 0;
    while (!newest_entry_has(line, 1'b1) && count < limit) begin
      tick();
      count++;
    end
    if (count >= limit)
      error($sformatf("line %h: no fallback within %0d cycles", line, limit));
  endtask

  task automatic wait_all_requested(bit [39:0] group[$], int limit = 400);
    int count;
    bit ready;
    count = 0;
    ready = 1'b0;
    while (!ready && count < limit) begin
      tick();
      count++;
      ready = 1'b1;
      foreach (group[i])
        if (!line_requested(group[i]))
          ready = 1'b0;
    end
    if (!ready)
      error($sformatf("%0d lines: not every line has an L2 request after %0d cycles", group.size(), limit));
  endtask

  // Every line of a group has fallen back
  task automatic wait_group_fell_back(bit [39:0] group[$], int limit = 400);
    int count;
    bit ready;
    bit seen[$];
    count = 0;
    ready = 1'b0;
    foreach (group[i])
      seen.push_back(1'b0);
    while (!ready && count < limit) begin
      tick();
      count++;
      ready = 1'b1;
      foreach (group[i]) begin
        if (newest_entry_has(group[i], 1'b1))
          seen[i] = 1'b1;
        if (!seen[i])
          ready = 1'b0;
      end
    end
    if (!ready)
      error($sformatf("%0d lines: not every line has fallen back after %0d cycles", group.size(), limit));
  endtask

  // A line has stores to send or to write, or a transaction
  function automatic bit line_busy(bit [39:0] line);
    foreach (req_queue[i])
      if (req_queue[i].line == line)
        return 1'b1;
    if (req_drv)
      if (req_current.line == line)
        return 1'b1;
    return lines[line].unwritten.size() > 0 || lines[line].active != null || lines[line].waiting.size() > 0;
  endfunction

  // Every store of a line is written and its transactions have ended
  task automatic wait_line_done(bit [39:0] line, int limit = 300);
    int count;
    count = 0;
    while (line_busy(line) && count < limit) begin
      tick();
      count++;
    end
    if (count >= limit)
      error($sformatf("line %h: stores or transactions left after %0d cycles", line, limit));
    wait_cycles(4);
  endtask

  // Fill every entry with a partial line of a trained PC whose grant is held, and check every ID is used
  task automatic occupy_entries(bit [19:0] pcs[$], int count, ref bit [39:0] group[$]);
    bit [39:0] line;
    int waited;
    hold_grants = 1'b1;
    txn_used.delete();
    group.delete();
    for (int k = 0; k < count; k++) begin
      line = fresh_line();
      group.push_back(line);
      void'(push_store(line, k[0], pcs[k % pcs.size()], byte_range(8 * (k % 4), 8)));
    end
    waited = 0;
    while (by_txn.size() < count && waited < 400) begin
      tick();
      waited++;
    end
    if (by_txn.size() < count)
      error($sformatf("only %0d of %0d entries in use with their grants held", by_txn.size(), count));
    if (count == entries)
      for (int i = 0; i < entries; i++)
        if (!txn_used.exists(i))
          error($sformatf("transaction ID %0d never used with every entry busy", i));
  endtask

  task automatic wait_snoops(int limit = 200);
    int count;
    count = 0;
    while ((snoop_queue.size() > 0 || outstanding_snoops.size() > 0) && count < limit) begin
      tick();
      count++;
    end
    if (count >= limit)
      error("snoops not answered");
  endtask

  // Sustained full-line stream that measures the store rate
  task automatic run_workload();
    bit [19:0] pcs[$];
    store_record stream[$];
    bit [39:0] line;
    longint first_beat;
    longint last_beat;
    longint bytes;
    real gbps;
    for (int i = 0; i < 4; i++)
      pcs.push_back(hot_pc(i));
    set_delays(6, 20, 6, 20, 2);
    train_count(pcs, 2);
    note("stream of 1500 full lines, one request and one beat a cycle");
    for (int i = 0; i < 1500; i++) begin
      line = fresh_line();
      stream.push_back(push_store(line, 1'b0, pcs[i % 4], 32'hFFFF_FFFF));
      stream.push_back(push_store(line, 1'b1, pcs[i % 4], 32'hFFFF_FFFF));
    end
    drain();
    first_beat = stream[0].beat_edge;
    last_beat = stream[stream.size() - 1].beat_edge;
    bytes = 0;
    foreach (stream[i])
      for (int b = 0; b < 32; b++)
        bytes += stream[i].byte_en[b];
    gbps = real'(bytes) / (real'(last_beat - first_beat + 1) * period_ns);
    note($sformatf("stream beats from edge %0d to %0d, %0d bytes", first_beat, last_beat, bytes));
    $display("FIGURE store_gbps %0.2f", gbps);
    $display("FIGURE cycles %0d", edge_now);
    if (last_beat - first_beat + 1 != stream.size())
      error($sformatf("the stream of %0d beats took %0d cycles, so one beat a cycle was not sustained", stream.size(),
                      last_beat - first_beat + 1));
  endtask

  // R1, R2 and R8: line write latency against grants, beat lags and fills
  task automatic run_latency();
    bit [19:0] pcs[$];
    bit [19:0] hot;
    bit [39:0] line;
    bit [39:0] other;
    int delays[4];
    int lags[3];
    store_record last;
    delays = '{1, 2, 8, 40};
    lags = '{0, 1, 3};
    hot = hot_pc(5);
    pcs.push_back(hot);
    train_count(pcs, 7);

    foreach (delays[i]) begin
      note($sformatf("R1: full lines with the grant %0d cycles after the request", delays[i]));
      set_delays(delays[i], delays[i], 4, 16, 3);
      for (int k = 0; k < 4; k++)
        push_full_line(fresh_line(), hot);
      drain();
    end

    note("R1: the L2 holds each grant until the snoop response for its line");
    set_delays(2, 6, 4, 16, 3);
    for (int k = 0; k < 4; k++) begin
      line = fresh_line();
      lines[line].snoop_on_request = 1'b1;
      push_full_line(line, hot);
    end
    drain();
    for (int k = 0; k < 2; k++) begin
      line = fresh_line();
      lines[line].snoop_on_request = 1'b1;
      void'(push_store(line, 1'b0, hot, 32'hFFFF_FFFF));
      wait_granted(line);
      void'(push_store(line, 1'b1, hot, 32'hFFFF_FFFF));
      drain();
    end

    foreach (lags[i]) begin
      note($sformatf("R2: last beat %0d cycles after its request", lags[i]));
      for (int k = 0; k < 4; k++)
        push_full_line(fresh_line(), hot, 0, lags[i], k[0]);
      drain();
    end

    for (int half = 0; half < 2; half++)
      for (int offset = -1; offset <= 1; offset++) begin
        note($sformatf("R8: fill beat %0d cycles from a last beat on half %0d", offset, half));
        other = fresh_line();
        lines[other].hold_fills = 1'b1;
        void'(push_store(other, half[0], cold_pc(), byte_range(0, 8)));
        wait_requested(other);
        line = fresh_line();
        void'(push_store(line, !half[0], hot, 32'hFFFF_FFFF));
        last = push_store(line, half[0], hot, 32'hFFFF_FFFF, 4);
        last.trigger_kind = 2;
        last.trigger_line = other;
        last.trigger_offset = offset;
        drain();
      end
  endtask

  // R3, R11 and the mask collisions: commit rules and entry reuse
  task automatic run_commit();
    bit [19:0] pcs[$];
    bit [19:0] hot;
    bit [19:0] pc;
    bit [39:0] line;
    bit [39:0] group[$];
    longint base;
    store_record store;
    hot = hot_pc(6);
    pcs.push_back(hot);
    train_count(pcs, 4);
    set_register(ADDR_EVICT_AGE, 1);
    set_delays(2, 8, 3, 12, 2);

    note("R3: oldest bytes rewritten after the line looks full");
    for (int lag = 1; lag <= 4; lag++) begin
      line = fresh_line();
      void'(push_store(line, 1'b0, hot, 32'hFFFF_FFFF, 0));
      void'(push_store(line, 1'b1, hot, 32'hFFFF_FFFF, lag));
      void'(push_store(line, 1'b0, hot, byte_range(0, 8), lag));
    end
    drain();

    note("R3: beats lagging 1 to 8 cycles");
    for (int lag = 1; lag <= 8; lag++) begin
      line = fresh_line();
      void'(push_store(line, 1'b0, hot, 32'hFFFF_FFFF, lag));
      void'(push_store(line, 1'b1, hot, byte_range(0, 16), lag));
      void'(push_store(line, 1'b1, hot, byte_range(16, 16), lag));
    end
    drain();

    note("R3: a store to the line near the commit of its entry");
    for (int gap = 0; gap <= 8; gap++) begin
      base = edge_now + 2;
      line = fresh_line();
      void'(push_store(line, 1'b0, hot, 32'hFFFF_FFFF, 0, base));
      void'(push_store(line, 1'b1, hot, 32'hFFFF_FFFF, 0, base + 1));
      void'(push_store(line, 1'b0, hot, byte_range(4, 8), 0, base + 2 + gap));
      drain();
    end

    note("R11: back-to-back beats to one entry, mask rows written in consecutive cycles");
    for (int k = 0; k < 4; k++) begin
      line = fresh_line();
      pc = k[0] ? hot : cold_pc();
      for (int part = 0; part < 4; part++)
        void'(push_store(line, 1'b0, pc, byte_range(8 * part, 8)));
      for (int part = 0; part < 2; part++)
        void'(push_store(line, 1'b1, pc, byte_range(16 * part, 16)));
    end
    drain();

    note("R3: entries reused after full lines, then partial lines");
    for (int k = 0; k < 2 * entries; k++)
      push_full_line(fresh_line(), hot);
    for (int k = 0; k < 2 * entries; k++)
      void'(push_store(fresh_line(), rng.below(2), cold_pc(), byte_range(rng.below(24), 8)));
    drain();
    for (int k = 0; k < entries; k++)
      push_full_line(fresh_line(), hot);
    for (int k = 0; k < entries / 2; k++)
      void'(push_store(fresh_line(), 1'b0, hot, byte_range(0, 16)));
    drain();

    note("S3: a fill beat meeting a store beat of its entry");
    for (int offset = -1; offset <= 1; offset++) begin
      line = fresh_line();
      lines[line].hold_fills = 1'b1;
      pc = cold_pc();
      void'(push_store(line, 1'b0, pc, byte_range(0, 16)));
      wait_requested(line);
      store = push_store(line, 1'b0, pc, byte_range(16, 8), 4);
      store.trigger_kind = 2;
      store.trigger_line = line;
      store.trigger_offset = offset;
      drain();
    end

    note("R3: a store swept across the pick of a fill-completed line, with the lower entries busy");
    set_register(ADDR_EVICT_AGE, 63);
    set_register(ADDR_EVICT_RESERVE, 0);
    set_delays(2, 8, 3, 12, 0);
    pcs.delete();
    for (int i = 0; i < 4; i++)
      pcs.push_back(hot_pc(140 + i));
    train_count(pcs, 7);
    occupy_entries(pcs, entries - 11, group);
    for (int gap = 0; gap <= 10; gap++) begin
      base = edge_now + 2;
      line = fresh_line();
      pc = cold_pc();
      store = push_store(line, 1'b0, pc, byte_range(0, 8), 0, base);
      store.trigger_kind = 4;
      store.trigger_line = line;
      store.trigger_offset = 10;
      void'(push_store(line, 1'b1, pc, byte_range(4, 8), 0, base + 10 + gap));
      wait_line_done(line);
    end
    hold_grants = 1'b0;
    release_all_held(edge_now + 2);
    wait_cycles(entries);
    set_register(ADDR_EVICT_RESERVE, 63);
    drain();
    set_register(ADDR_EVICT_RESERVE, 4);
    set_register(ADDR_EVICT_AGE, 1);
  endtask

  // R4 and S1: snoops against completing beats, fills and ReadUnique data
  task automatic run_snoop();
    bit [19:0] pcs[$];
    bit [39:0] line;
    bit [39:0] group[$];
    bit [39:0] fill_line;
    bit [39:0] recent[$];
    bit [19:0] pc;
    longint t;
    store_record store;
    store_record late;
    entry_record first_entry;
    for (int i = 0; i < 4; i++)
      pcs.push_back(hot_pc(10 + i));
    train_count(pcs, 7);
    set_delays(1, 2, 2, 6, 2);

    for (int first = 0; first < 2; first++)
      for (int offset = -3; offset <= 3; offset++) begin
        note($sformatf("R4: snoop %0d cycles from the completing beat", offset));
        pc = pcs[(first * 7 + offset + 3) % 4];
        line = fresh_line();
        void'(push_store(line, first[0], pc, 32'hFFFF_FFFF));
        wait_granted(line);
        store = push_store(line, !first[0], pc, 32'hFFFF_FFFF, 4);
        store.trigger_kind = 1;
        store.trigger_line = line;
        store.trigger_offset = offset;
        drain();
      end

    for (int offset = -2; offset <= 2; offset++) begin
      note($sformatf("R4: snoop %0d cycles from a fill beat", offset));
      fill_line = fresh_line();
      lines[fill_line].hold_fills = 1'b1;
      void'(push_store(fill_line, 1'b0, cold_pc(), byte_range(0, 8)));
      line = fresh_line();
      void'(push_store(line, 1'b0, pcs[offset + 2 < 4 ? offset + 2 : 0], byte_range(0, 8)));
      wait_requested(fill_line);
      wait_granted(line);
      t = edge_now + 4;
      release_fills(fill_line, t);
      push_snoop(line, t + offset);
      drain();
    end
    for (int k = 0; k < 2; k++) begin
      line = fresh_line();
      lines[line].snoop_after_complete = 1;
      void'(push_store(line, k[0], cold_pc(), byte_range(8, 8)));
      drain();
    end

    note("S1: snoop after the ReadUnique data with a store beat still pending, then a store to the line");
    set_delays(1, 2, 1, 2, 0);
    for (int k = 0; k < 4; k++) begin
      line = fresh_line();
      pc = cold_pc();
      lines[line].snoop_after_complete = 1;
      lines[line].store_after_snoop = make_store(line, 1'b0, pc, byte_range(8, 8), 0, 0);
      lines[line].store_after_snoop_gap = 2 + 2 * k;
      void'(push_store(line, 1'b0, pc, byte_range(0, 8)));
      void'(push_store(line, 1'b1, pc, byte_range(0, 8), 20));
      drain();
    end
    set_register(ADDR_EVICT_AGE, 1);
    for (int k = 0; k < 2; k++) begin
      line = fresh_line();
      void'(push_store(line, 1'b0, pcs[k], byte_range(0, 8)));
      wait_granted(line);
      lines[line].snoop_after_complete = 1;
      void'(push_store(line, 1'b1, pcs[k], byte_range(0, 8), 70));
      drain();
    end
    set_register(ADDR_EVICT_AGE, 8);

    note("C1: a store to the line swept across the close of an entry that holds it after its ReadUnique data");
    set_delays(1, 2, 1, 2, 0);
    for (int pending = 0; pending < 2; pending++)
      for (int gap = 0; gap <= 5; gap++) begin
        line = fresh_line();
        pc = cold_pc();
        lines[line].snoop_after_complete = 1;
        late = make_store(line, 1'b1, pc, byte_range(16, 8), 3, 0);
        lines[line].store_after_snoop = late;
        lines[line].store_after_snoop_gap = gap;
        void'(push_store(line, 1'b0, pc, byte_range(0, 8)));
        if (pending)
          void'(push_store(line, 1'b1, pc, byte_range(0, 8), 20));
        drain();
        note($sformatf("C1: store accepted %0d edges after the snoop, %s", late.accept_edge - lines[line].last_snoop_edge,
                       lines[line].writes_seen == 1 ? "joined the closed entry" : "in an entry of its own"));
      end

    note("C1: an entry that holds its line after its ReadUnique data and waits for a fill write, snooped and then stored again");
    for (int gap = 0; gap <= 5; gap++) begin
      line = fresh_line();
      pc = cold_pc();
      lines[line].hold_fills = 1'b1;
      void'(push_store(line, 1'b0, pc, byte_range(0, 8)));
      wait_requested(line);
      late = make_store(line, 1'b1, pc, byte_range(8, 8), 0, 0);
      lines[line].store_after_snoop = late;
      lines[line].store_after_snoop_gap = gap;

      // Hold half 0's write port with sixteen beats of a predicted line, release the data of the first line
      // into it and snoop the line once both beats are in and every store of the other line is accepted
      fill_line = fresh_line();
      for (int k = 0; k < 17; k++) begin
        store = push_store(fill_line, k == 16, pcs[gap % 4], k == 16 ? 32'hFFFF_FFFF : byte_range(2 * k, 2), 3);
        if (k == 0) begin
          store.trigger_kind = 2;
          store.trigger_line = line;
          store.trigger_offset = 5;
        end
        if (k == 1) begin
          store.trigger_kind = 1;
          store.trigger_line = line;
          store.trigger_offset = 11;
        end
      end
      drain();
      first_entry = lines[line].entries.size() > 0 ? lines[line].entries[0] : null;
      if (first_entry == null)
        error("C1 set-up: the first entry of the line is gone");
      else if (!(first_entry.ru_complete && first_entry.ru_complete_edge < lines[line].last_snoop_edge
                 && first_entry.write_edge > lines[line].last_snoop_edge + 3))
        error($sformatf("C1 set-up: the snoop at edge %0d did not meet an entry holding its line and waiting for a fill write (data in at %0d, write at %0d)",
                        lines[line].last_snoop_edge, first_entry.ru_complete_edge, first_entry.write_edge));
      else
        note($sformatf("C1: entry wrote its line %0d edges after the snoop, store accepted %0d edges after it, %s",
                       first_entry.write_edge - lines[line].last_snoop_edge, late.accept_edge - lines[line].last_snoop_edge,
                       lines[line].writes_seen == 1 ? "joined the closed entry" : "in an entry of its own"));
    end

    note("every entry in turn: a snoop between its two ReadUnique data beats, answered not held, and one right after the second, answered written after the line write");
    set_register(ADDR_EVICT_AGE, 63);
    set_register(ADDR_EVICT_RESERVE, 0);
    set_delays(1, 2, 1, 2, 0);
    group.delete();
    for (int k = 0; k < entries; k++) begin
      line = fresh_line();
      group.push_back(line);
      lines[line].hold_fills = 1'b1;
      lines[line].snoop_after_complete = 1;
      void'(push_store(line, k[0], cold_pc(), byte_range(k % 24, 8)));
    end
    wait_all_requested(group);
    t = edge_now + 2;
    foreach (group[k]) begin
      release_half(group[k], 1'b1, t + 12 * k);
      push_read_snoop(group[k], t + 12 * k + 2);
      release_half(group[k], 1'b0, t + 12 * k + 5);
    end
    drain();

    note("every entry: a snoop before its grant changes nothing, one after it releases the line");
    occupy_entries(pcs, entries, group);
    foreach (group[i])
      push_snoop(group[i], edge_now + 1 + i);
    wait_snoops();
    hold_grants = 1'b0;
    release_all_held(edge_now + 2);
    wait_cycles(entries + 8);
    foreach (group[i])
      push_snoop(group[i], edge_now + 1 + i);
    drain();
    set_register(ADDR_EVICT_RESERVE, 4);
    set_register(ADDR_EVICT_AGE, 8);

    note("R4: snoop and fill channels busy every cycle");
    set_delays(1, 4, 1, 3, 0);
    for (int k = 0; k < 60; k++) begin
      line = fresh_line();
      recent.push_back(line);
      void'(push_store(line, rng.below(2), cold_pc(), random_byte_en()));
      if (k[0]) begin
        line = fresh_line();
        recent.push_back(line);
        push_full_line(line, pcs[k % 4]);
      end
    end
    t = edge_now + 2;
    for (int k = 0; k < 160; k++)
      push_snoop(k % 3 == 0 ? recent[rng.below(recent.size())] : fresh_line(), t + k);
    drain();
  endtask

  // C5: waiting "written" answers under a snoop in every cycle
  task automatic run_snoop_stream();
    bit [39:0] line;
    bit [19:0] pc;
    set_delays(1, 2, 1, 2, 0);
    for (int round = 0; round < 3; round++) begin
      note($sformatf("C5: a written answer waits for a late beat while snoops to other lines arrive every cycle, beat lag %0d",
                     16 + 24 * round));
      line = fresh_line();
      pc = cold_pc();
      lines[line].snoop_after_complete = 1;
      void'(push_store(line, 1'b0, pc, byte_range(0, 8)));
      void'(push_store(line, 1'b1, pc, byte_range(8, 8), 16 + 24 * round));

      // Queue each stream snoop for the next edge only, so the line's own snoop is not held behind the stream
      for (int k = 0; k < 240; k++) begin
        push_snoop(fresh_line(), edge_now + 1);
        tick();
      end
      drain();
    end
  endtask

  // R5: one PC writing 256 full lines from a cleared predictor
  task automatic run_predictor();
    bit [19:0] pcs[$];
    bit [39:0] group[$];
    bit [39:0] snooped[$];
    bit [19:0] up_pc;
    bit [19:0] down_pc;
    bit [19:0] pc;
    bit [39:0] line;
    store_record stream[$];
    longint span;
    pc = hot_pc(7);

    // Hold the data of the first ReadUniques past the stream, so that no fill beat competes with it
    set_delays(4, 12, 700, 720, 2);
    note("R5: 256 full lines from one PC at one beat a cycle");
    for (int i = 0; i < 256; i++) begin
      line = fresh_line();
      stream.push_back(push_store(line, 1'b0, pc, 32'hFFFF_FFFF));
      stream.push_back(push_store(line, 1'b1, pc, 32'hFFFF_FFFF));
    end
    drain();
    span = stream[stream.size() - 1].beat_edge - stream[0].beat_edge + 1;
    note($sformatf("%0d beats in %0d cycles, %0d MakeUnique requests, model confidence %0d", stream.size(), span,
                   make_unique_requests, predictor.settled_confidence(pc)));
    if (span != stream.size())
      error($sformatf("one beat a cycle was not held: %0d beats took %0d cycles", stream.size(), span));
    if (make_unique_requests == 0)
      error("the PC never reached the MakeUnique threshold");
    set_delays(2, 12, 4, 16, 3);

    note("R5: confidence probe at threshold 7");
    set_register(ADDR_THRESHOLD, 7);
    set_register(ADDR_EVICT_AGE, 1);
    wait_cycles(40);
    void'(push_store(fresh_line(), 1'b0, pc, byte_range(0, 8)));
    drain();
    set_register(ADDR_THRESHOLD, 2);

    // Up events of one PC and down events of another in the same cycles, then probes of both
    for (int round = 0; round < 4; round++) begin
      up_pc = hot_pc(80 + round);
      down_pc = hot_pc(90 + round);
      note($sformatf("R5: up events of PC %h against down events of PC %h", up_pc, down_pc));
      pcs.delete();
      pcs.push_back(down_pc);
      train_count(pcs, 7);
      set_register(ADDR_EVICT_RESERVE, 63);
      set_delays(1 + round, 1 + round, 4, 12, 2);
      for (int k = 0; k < 4; k++) begin
        push_full_line(fresh_line(), up_pc);
        void'(push_store(fresh_line(), 1'b0, down_pc, byte_range(0, 8)));
      end
      drain();
      set_register(ADDR_EVICT_RESERVE, 4);
      wait_cycles(40);

      // Probe each confidence at and just above its model value
      for (int threshold = 3; threshold <= 5; threshold++) begin
        set_register(ADDR_THRESHOLD, threshold);
        void'(push_store(fresh_line(), 1'b0, up_pc, byte_range(0, 8)));
        void'(push_store(fresh_line(), 1'b0, down_pc, byte_range(0, 8)));
        wait_cycles(12);
      end
      set_register(ADDR_THRESHOLD, 2);
      drain();
    end

    note("R5: each entry but the highest 3 trains a PC of its own with two full lines completed on consecutive cycles, then each PC is probed");
    pcs.delete();
    for (int k = 0; k < entries - 3; k++)
      pcs.push_back(hot_pc(120 + k));
    for (int round = 0; round < 2; round++) begin
      group.delete();
      foreach (pcs[k]) begin
        line = fresh_line();
        group.push_back(line);
        lines[line].hold_fills = 1'b1;
        void'(push_store(line, 1'b0, pcs[k], 32'hFFFF_FFFF));
      end
      wait_all_requested(group);
      foreach (pcs[k])
        void'(push_store(group[k], 1'b1, pcs[k], 32'hFFFF_FFFF));
      wait_cycles(12);
      release_all_held(edge_now + 2);
      drain();
    end
    wait_cycles(40);
    foreach (pcs[k])
      void'(push_store(fresh_line(), k[0], pcs[k], byte_range(0, 8)));
    drain();

    note("R5: ENTRIES - 3 full lines completed on consecutive cycles, then a full line of one PC in entry ENTRIES - 3 whose up event waits behind theirs, twice, then the PC is probed");
    pc = hot_pc(180);
    for (int round = 0; round < 2; round++) begin
      group.delete();

      // A first full line takes the entry left on offer, so that the held lines take the lowest entries
      push_full_line(fresh_line(), hot_pc(183));
      wait_cycles(4);
      for (int k = 0; k < entries - 3; k++) begin
        line = fresh_line();
        group.push_back(line);
        lines[line].hold_fills = 1'b1;
        void'(push_store(line, 1'b0, cold_pc(), 32'hFFFF_FFFF));
      end
      wait_all_requested(group);
      foreach (group[k])
        void'(push_store(group[k], 1'b1, lines[group[k]].unwritten[0].pc, 32'hFFFF_FFFF));
      line = fresh_line();
      lines[line].hold_fills = 1'b1;
      push_full_line(line, pc);
      wait_requested(line);
      if (lines[line].entries.size() > 0)
        if (lines[line].entries[0].txn != entries - 3)
          error($sformatf("set-up: full line in entry %0d, expected %0d", lines[line].entries[0].txn, entries - 3));
      wait_cycles(20);
      release_all_held(edge_now + 2);
      drain();
    end
    wait_cycles(40);
    void'(push_store(fresh_line(), 1'b0, pc, byte_range(0, 8)));
    drain();

    note("R5: 12 full lines and 16 released entries below entry ENTRIES - 3 make training events pile up, while a full line of one PC commits in entry ENTRIES - 3, twice, then the PC is probed");
    pc = hot_pc(190);
    set_register(ADDR_EVICT_AGE, 63);
    set_register(ADDR_EVICT_RESERVE, 0);
    for (int round = 0; round < 2; round++) begin
      up_pc = hot_pc(191 + 2 * round);
      down_pc = hot_pc(192 + 2 * round);
      pcs.delete();
      pcs.push_back(down_pc);
      train_count(pcs, 2);
      group.delete();
      snooped.delete();

      // Take the entry left on offer, so that the lines below take the lowest entries
      push_full_line(fresh_line(), hot_pc(183));
      wait_cycles(4);

      // Fill every entry below ENTRIES - 3: half lines whose data are held, then granted partial lines
      for (int k = 0; k < entries - 3; k++) begin
        line = fresh_line();
        if (k < 12 || k >= 28) begin
          lines[line].hold_fills = 1'b1;
          void'(push_store(line, 1'b0, k < 12 ? up_pc : cold_pc(), 32'hFFFF_FFFF));
          group.push_back(line);
        end else begin
          snooped.push_back(line);
          void'(push_store(line, k[0], down_pc, byte_range(8 * (k % 4), 8)));
        end
      end
      wait_all_requested(group);
      foreach (snooped[k])
        wait_granted(snooped[k]);

      // Complete the first 12 on consecutive cycles, then the full line above them, while snoops release the others
      for (int k = 0; k < 12; k++)
        void'(push_store(group[k], 1'b1, up_pc, 32'hFFFF_FFFF));
      line = fresh_line();
      lines[line].hold_fills = 1'b1;
      push_full_line(line, pc);
      foreach (snooped[k])
        push_snoop(snooped[k], edge_now + 2);
      wait_requested(line);
      if (lines[line].entries.size() > 0)
        if (lines[line].entries[0].txn != entries - 3)
          error($sformatf("set-up: full line in entry %0d, expected %0d", lines[line].entries[0].txn, entries - 3));
      foreach (snooped[k])
        group.push_back(snooped[k]);
      foreach (group[k])
        if (lines[group[k]].entries.size() > 0)
          if (lines[group[k]].entries[0].txn >= entries - 3)
            error($sformatf("set-up: line %h in entry %0d, expected one below %0d", group[k],
                            lines[group[k]].entries[0].txn, entries - 3));
      wait_snoops();
      wait_cycles(20);
      release_all_held(edge_now + 2);
      drain();
    end
    set_register(ADDR_EVICT_RESERVE, 4);
    set_register(ADDR_EVICT_AGE, 1);
    wait_cycles(40);
    void'(push_store(fresh_line(), 1'b0, pc, byte_range(0, 8)));
    drain();

    note("R5: two PCs in the two ways of one set");
    pcs.delete();
    pcs.push_back(hot_pc(200));
    pcs.push_back({hot_pc(200)[19:9] ^ 11'h5A5, hot_pc(200)[8:0]});
    train_count(pcs, 3);
    foreach (pcs[k])
      void'(push_store(fresh_line(), k[0], pcs[k], byte_range(0, 8)));
    drain();

    note("R5: a down event of a fallback that waits behind other fallbacks and a request stream");
    pcs.delete();
    pcs.push_back(hot_pc(100));
    pcs.push_back(hot_pc(101));
    train_count(pcs, 7);
    pcs.delete();
    pcs.push_back(hot_pc(102));
    train_count(pcs, 2);
    set_register(ADDR_EVICT_AGE, 63);
    hold_grants = 1'b1;
    for (int k = 0; k < 10; k++)
      void'(push_store(fresh_line(), 1'b0, hot_pc(100), byte_range(0, 8)));
    void'(push_store(fresh_line(), 1'b0, hot_pc(102), byte_range(0, 8)));
    wait_cycles(20);
    set_register(ADDR_EVICT_RESERVE, 63);
    hold_grants = 1'b0;
    release_all_held(edge_now + 2);
    for (int k = 0; k < 24; k++) begin
      push_full_line(fresh_line(), hot_pc(101));
      if (k % 4 == 3)
        void'(push_store(fresh_line(), 1'b1, hot_pc(102), 32'hFFFF_FFFF));
    end
    drain();
    set_register(ADDR_EVICT_RESERVE, 4);
    set_register(ADDR_EVICT_AGE, 8);
  endtask

  // Two granted, open and partial lines in entries low and low + 1, the higher allocated 16 edges earlier, above
  // lower entries whose ReadUnique data are held; the reserve must then evict the higher entry first
  task automatic evict_younger_below(int low, int shift, bit [19:0] pc);
    bit [39:0] held[$];
    bit [39:0] line;
    bit [39:0] older;
    bit [39:0] younger;
    store_record first;
    bit [19:0] trained[$];
    trained.push_back(pc);
    train_count(trained, 4);
    set_register(ADDR_EVICT_AGE, 63);
    set_register(ADDR_EVICT_RESERVE, 0);
    for (int k = 0; k < low; k++) begin
      line = fresh_line();
      held.push_back(line);
      lines[line].hold_fills = 1'b1;
      void'(push_store(line, k[0], cold_pc(), byte_range(0, 8)));
    end
    wait_all_requested(held);

    // Take entry low with a full line and free it, so that a second full line takes the offer of low + 2
    // and entry low is offered next
    line = fresh_line();
    push_full_line(line, pc);
    older = fresh_line();
    first = push_store(older, 1'b0, pc, byte_range(8, 8));
    wait_line_done(line);
    push_full_line(fresh_line(), pc);
    younger = fresh_line();
    void'(push_store(younger, 1'b1, pc, byte_range(16, 8), 0, first.accept_edge + 16));
    wait_granted(younger);
    if (lines[older].entries.size() == 0 || lines[younger].entries.size() == 0) begin
      error("oldest-first set-up: a line has no entry");
    end else begin
      if (lines[older].entries[0].txn != low + 1 || lines[younger].entries[0].txn != low
          || !lines[older].entries[0].granted || !lines[younger].entries[0].granted)
        error($sformatf("oldest-first set-up: granted lines in entries %0d and %0d, expected %0d and %0d",
                        lines[older].entries[0].txn, lines[younger].entries[0].txn, low + 1, low));
      wait_cycles(24 + shift);
      set_register(ADDR_EVICT_RESERVE, 63);
      wait_fell_back(older);
      wait_fell_back(younger);
      note($sformatf("entry %0d fell back at edge %0d, entry %0d at edge %0d", low + 1,
                     lines[older].entries[0].fallback_edge, low, lines[younger].entries[0].fallback_edge));
    end
    set_register(ADDR_EVICT_RESERVE, 4);
    release_all_held(edge_now + 2);
    drain();
    set_register(ADDR_EVICT_AGE, 8);
  endtask

  // R6 and S2: every fallback path and the transaction IDs
  task automatic run_fallback();
    bit [19:0] pcs[$];
    bit [19:0] aged[$];
    int age_limits[2];
    bit [39:0] line;
    bit [39:0] group[$];
    bit [39:0] held[$];
    longint base;
    int count;
    for (int i = 0; i < 8; i++)
      pcs.push_back(hot_pc(20 + i));
    train_count(pcs, 7);
    set_register(ADDR_EVICT_AGE, 1);
    set_register(ADDR_EVICT_RESERVE, 0);
    set_delays(2, 6, 2, 10, 2);

    note("R6: eviction by age after the grant");
    for (int k = 0; k < 4; k++)
      void'(push_store(fresh_line(), k[0], pcs[0], byte_range(8 * k, 8)));
    drain();

    note("R6: snoop after the grant");
    for (int k = 0; k < 4; k++) begin
      line = fresh_line();
      void'(push_store(line, 1'b0, pcs[1], byte_range(0, 12)));
      wait_granted(line);
      push_snoop(line, edge_now + 1 + k);
    end
    drain();

    note("R6: snoop before the grant changes nothing");
    set_delays(40, 40, 2, 10, 2);
    for (int k = 0; k < 3; k++) begin
      line = fresh_line();
      lines[line].snoop_on_request = 1'b1;
      void'(push_store(line, 1'b0, pcs[2], byte_range(0, 8)));
    end
    line = fresh_line();
    lines[line].snoop_on_request = 1'b1;
    push_full_line(line, pcs[2]);
    drain();
    set_delays(2, 6, 2, 10, 2);

    note("R6: second snoop after a fallback changes nothing");
    for (int k = 0; k < 2; k++) begin
      line = fresh_line();
      void'(push_store(line, 1'b0, pcs[3], byte_range(0, 8)));
      wait_granted(line);
      lines[line].hold_fills = 1'b1;
      push_snoop(line, edge_now + 1);
      wait_fell_back(line);
      wait_snoops();
      push_snoop(line, edge_now + 1);
      wait_snoops();
      release_fills(line, edge_now + 2);
      drain();
    end

    note("R6: a late store joins a fallen-back entry, then the line is stored again");
    line = fresh_line();
    void'(push_store(line, 1'b0, pcs[4], byte_range(0, 8)));
    wait_granted(line);
    lines[line].hold_fills = 1'b1;
    wait_fell_back(line);
    void'(push_store(line, 1'b1, pcs[4], byte_range(0, 8)));
    wait_cycles(10);
    release_fills(line, edge_now + 2);
    drain();
    void'(push_store(line, 1'b0, pcs[4], byte_range(4, 8)));
    drain();

    age_limits = '{2, 8};
    note("R6: every entry evicted by age at the largest EVICT_AGE");
    aged.delete();
    for (int i = 0; i < 8; i++)
      aged.push_back(hot_pc(130 + i));
    train_count(aged, 7);
    set_register(ADDR_EVICT_AGE, 63);
    group.delete();
    for (int k = 0; k < entries; k++) begin
      line = fresh_line();
      group.push_back(line);
      void'(push_store(line, k[0], aged[k % 8], byte_range(16, 8)));
    end
    wait_cycles(16 * 63);
    wait_group_fell_back(group, 16 * 2 + EVICT_SLACK + EVICT_STEP * entries);
    drain();

    note("R6: every entry's grant held past 128 age steps, so that only an age stopped at 64 evicts it at once");
    train_count(aged, 6);
    occupy_entries(aged, entries, group);
    wait_cycles(16 * 136);
    hold_grants = 1'b0;
    release_all_held(edge_now + 2);
    wait_group_fell_back(group, EVICT_SLACK + EVICT_STEP * entries);
    drain();
    set_register(ADDR_EVICT_AGE, 1);

    note("R6: eviction by age of entries above the lowest 8, which hold lines whose data are held");
    aged.delete();
    for (int i = 0; i < 4; i++)
      aged.push_back(hot_pc(150 + i));
    train_count(aged, 4);
    group.delete();
    for (int k = 0; k < 8; k++) begin
      line = fresh_line();
      group.push_back(line);
      lines[line].hold_fills = 1'b1;
      void'(push_store(line, 1'b0, cold_pc(), byte_range(0, 8)));
    end
    wait_all_requested(group);
    foreach (age_limits[i]) begin
      set_register(ADDR_EVICT_AGE, age_limits[i]);
      for (int k = 0; k < 4; k++)
        void'(push_store(fresh_line(), k[0], aged[k], byte_range(24, 8)));
      wait_cycles(16 * (age_limits[i] + 1));
      count = 0;
      while (by_txn.size() > 8 && count < 16 * 4 + EVICT_SLACK + EVICT_STEP * 4) begin
        tick();
        count++;
      end
    end
    release_all_held(edge_now + 2);
    drain();
    set_register(ADDR_EVICT_AGE, 1);

    note("R6: snoops swept across the eviction instant");
    base = edge_now + 2;
    for (int k = 0; k < 8; k++) begin
      line = fresh_line();
      void'(push_store(line, 1'b0, pcs[5], byte_range(0, 8), 0, base + k));
      push_snoop(line, base + k + 26 + 3 * k);
    end
    drain();

    note("S2: a full line written before its grant, then a partial store to it");
    for (int k = 0; k < 2; k++) begin
      line = fresh_line();
      lines[line].hold_fills = 1'b1;
      push_full_line(line, pcs[6]);
      count = 0;
      while (lines[line].writes_seen == 0 && count < 100) begin
        tick();
        count++;
      end
      if (lines[line].writes_seen == 0)
        error($sformatf("line %h: full line not written before its grant", line));
      void'(push_store(line, k[0], cold_pc(), byte_range(8, 8)));
      wait_cycles(20);
      release_fills(line, edge_now + 2);
      drain();
    end

    foreach (age_limits[i]) begin
      note($sformatf("R6: the reserve evicts entry 7 before entry 6, allocated 16 edges later, step %0d", i));
      evict_younger_below(6, 16 * i, hot_pc(160 + i));
    end
    foreach (age_limits[i]) begin
      note($sformatf("R6: the reserve evicts entry 37 before entry 36, allocated 16 edges later, step %0d", i));
      evict_younger_below(36, 16 * i, hot_pc(162 + i));
    end

    note("R6: every transaction ID in use, then fallbacks on the highest");
    set_register(ADDR_EVICT_AGE, 63);
    hold_grants = 1'b1;
    txn_used.delete();
    for (int k = 0; k < entries + 8; k++)
      void'(push_store(fresh_line(), k[0], pcs[7], byte_range(0, 8)));
    count = 0;
    while (by_txn.size() < entries && count < 400) begin
      tick();
      count++;
    end
    if (by_txn.size() < entries)
      error($sformatf("only %0d of %0d entries in use with every grant held", by_txn.size(), entries));
    for (int i = 0; i < entries; i++)
      if (!txn_used.exists(i))
        error($sformatf("transaction ID %0d never used with every entry busy", i));
    hold_grants = 1'b0;
    release_all_held(edge_now + 2);
    wait_cycles(entries + 8);
    foreach (by_txn[txn])
      if (txn >= entries - 8)
        held.push_back(by_txn[txn].line);
    foreach (held[i])
      push_snoop(held[i], edge_now + 1 + i);
    wait_snoops();
    set_register(ADDR_EVICT_RESERVE, 63);
    drain();
    set_register(ADDR_EVICT_RESERVE, 4);
    set_register(ADDR_EVICT_AGE, 8);
  endtask

  // Traffic in flight for the reset runs
  function automatic void queue_mixed_traffic(bit [19:0] pcs[$], int count, longint start);
    bit [39:0] line;
    for (int k = 0; k < count; k++) begin
      line = fresh_line();
      case (k % 4)
        0, 1: begin
          void'(push_store(line, 1'b0, pcs[k % pcs.size()], 32'hFFFF_FFFF, rng.range(0, 2), start + 2 * k));
          void'(push_store(line, 1'b1, pcs[k % pcs.size()], 32'hFFFF_FFFF, rng.range(0, 2), start + 2 * k));
        end
        2: void'(push_store(line, rng.below(2), cold_pc(), random_byte_en(), rng.range(0, 3), start + 2 * k));
        default: void'(push_store(line, rng.below(2), pcs[0], byte_range(0, 16), 0, start + 2 * k));
      endcase
      if (k % 3 == 0)
        push_snoop(line, start + 2 * k + rng.range(2, 12));
    end
  endfunction

  // R7: rst_n alone in mid-handshake
  task automatic run_reset_core();
    bit [19:0] pcs[$];
    axi_operation control_read;
    axi_operation counter_read;
    snoop_record first_snoop;
    store_record first_store;
    store_record last_store;
    bit [39:0] line;
    bit [19:0] pc;
    int count;
    pcs.push_back(hot_pc(30));
    pcs.push_back(hot_pc(31));
    train_count(pcs, 3);
    set_register(ADDR_EVICT_AGE, 2);
    set_delays(2, 10, 3, 12, 2);
    queue_mixed_traffic(pcs, 60, edge_now + 2);
    wait_cycles(70);

    note("R7: rst_n asserted while a store request is being accepted");
    count = 0;
    while (!(req_drv && req_will_accept) && count < 200) begin
      tick();
      count++;
    end
    if (!(req_drv && req_will_accept))
      error("no store handshake to interrupt");
    assert_core_reset();
    control_read = axi_read(ADDR_CTRL);
    counter_read = axi_read(ADDR_COUNTER_BASE);
    wait_cycles(4);

    // In scan_mode the reset port gates the handshake outputs without the synchronizer
    note("R7: scan_mode raised for four cycles while rst_n is asserted");
    scan_mode = 1'b1;
    #(0.010);
    check_core_handshakes_low("as scan_mode rises during rst_n");
    wait_cycles(4);
    scan_mode = 1'b0;
    wait_cycles(6);
    if (!control_read.done)
      error("CTRL read not served while rst_n is asserted alone");
    if (counter_read.address_done)
      error("counter read accepted while rst_n is asserted");
    release_core_reset();

    note("R7: a snoop and a store request in the first cycle allowed after rst_n");
    line = fresh_line();
    push_snoop(line, core_release_edge + 5);
    first_snoop = snoop_queue[snoop_queue.size() - 1];
    first_store = push_store(fresh_line(), 1'b0, pcs[0], 32'hFFFF_FFFF, 0, core_release_edge + 5);
    wait_cycles(12);
    if (first_snoop.sample_edge != core_release_edge + 5)
      error($sformatf("first snoop sampled at edge %0d after rst_n, expected 5", first_snoop.sample_edge - core_release_edge));
    axi_wait();
    wait_ready();
    if (credits_returned != 8)
      error($sformatf("%0d credits returned by the end of the predictor sweep, expected 8", credits_returned));
    queue_mixed_traffic(pcs, 40, edge_now + 2);
    drain();

    // A line write due at edge A3 or later must not leave
    for (int offset = 0; offset <= 5; offset++) begin
      note($sformatf("reset table: rst_n asserted %0d edges after the last beat of a full line%s", offset,
                     offset % 2 == 1 ? ", with the neighbours offering transfers until edge 4 after the release" : ""));
      line = fresh_line();
      pc = cold_pc();
      void'(push_store(line, 1'b0, pc, 32'hFFFF_FFFF));
      last_store = push_store(line, 1'b1, pc, 32'hFFFF_FFFF);
      count = 0;
      while (last_store.beat_edge == 0 && count < 200) begin
        tick();
        count++;
      end
      wait_cycles(offset);
      offer_in_reset = offset % 2 == 1;
      assert_core_reset();
      wait_cycles(6);
      release_core_reset();
      wait_cycles(5);
      offer_in_reset = 1'b0;
      wait_ready();
    end
    queue_mixed_traffic(pcs, 20, edge_now + 2);
    drain();
  endtask

  // R7: cfg_rst_n alone in mid-handshake
  task automatic run_reset_cfg();
    bit [19:0] pcs[$];
    axi_operation first_read;
    axi_operation first_write;
    axi_operation clear_write;
    int count;
    pcs.push_back(hot_pc(32));
    pcs.push_back(hot_pc(33));
    train_count(pcs, 3);
    set_register(ADDR_THRESHOLD, 7);
    set_register(ADDR_EVICT_AGE, 2);
    set_delays(2, 10, 3, 12, 2);
    queue_mixed_traffic(pcs, 120, edge_now + 2);
    wait_cycles(40);

    note("R7: cfg_rst_n asserted while a register write is being accepted");
    void'(axi_write(ADDR_EVICT_RESERVE, 5));
    count = 0;
    while (!(aw_drv && aw_ready_seen) && count < 40) begin
      tick();
      count++;
    end
    if (!(aw_drv && aw_ready_seen))
      error("no AXI write handshake to interrupt");
    assert_cfg_reset();
    wait_cycles(9);
    release_cfg_reset();

    note("R7: AXI read and write in the first cycle allowed after cfg_rst_n");
    first_read = axi_read(ADDR_THRESHOLD);
    first_write = axi_write(ADDR_EVICT_AGE, 3);
    axi_wait();
    if (first_read.first_valid_cfg_edge != 5 || first_write.first_valid_cfg_edge != 5)
      error($sformatf("first AXI accesses presented at cfg_clk edges %0d and %0d, expected 5",
                      first_read.first_valid_cfg_edge, first_write.first_valid_cfg_edge));

    // A counter clear refused at the pins must not take effect, one taken before the reset must
    for (int offset = 0; offset <= 3; offset++) begin
      note($sformatf("C4: cfg_rst_n asserted %0d cycles after the master offers a COUNTER_CLEAR write's data%s", offset,
                     offset % 2 == 1 ? ", with the master offering a clear until cfg_clk edge 4 after the release" : ""));
      queue_mixed_traffic(pcs, 30, edge_now + 2);
      wait_cycles(20);
      clear_write = axi_write(ADDR_COUNTER_CLEAR, 32'h1, 4'hF, 0, 2, 0);
      count = 0;
      while (!w_drv && count < 40) begin
        tick();
        count++;
      end
      wait_cycles(offset);
      note($sformatf("C4: write data %s before the reset", clear_write.data_done ? "taken" : "not taken"));
      offer_in_reset = offset % 2 == 1;
      assert_cfg_reset();
      wait_cycles(9);
      release_cfg_reset();
      wait_cycles(10);
      offer_in_reset = 1'b0;
      drain();
      check_counters();
    end
  endtask

  // Configuration registers and their effect on traffic
  task automatic run_registers();
    bit [11:0] writable[4];
    bit [11:0] unused[7];
    bit [19:0] pcs[$];
    bit [19:0] cold;
    bit [19:0] hot;
    writable = '{ADDR_CTRL, ADDR_THRESHOLD, ADDR_EVICT_AGE, ADDR_EVICT_RESERVE};
    unused = '{12'h018, 12'h0FC, 12'h124, 12'h128, 12'h200, 12'h800, 12'hFFC};

    note("registers: reset values");
    for (bit [11:0] address = 0; address <= ADDR_COUNTER_CLEAR; address += 4)
      void'(axi_read(address));
    axi_wait();
    check_counters();

    note("registers: writes under every strobe pattern, with channel delays");
    for (int k = 0; k < 6; k++)
      foreach (writable[i]) begin
        void'(axi_write(writable[i], rng.next(), k == 0 ? 4'h0 : 4'(rng.next()), rng.range(0, 3), rng.range(0, 3),
                        rng.range(0, 2)));
        void'(axi_read(writable[i], rng.range(0, 3), rng.range(0, 2)));
        axi_wait();
      end
    void'(axi_write(ADDR_THRESHOLD, 32'h5, 4'h1, 0, 4, 1));
    void'(axi_read(ADDR_EVICT_AGE, 1, 3));
    axi_wait();
    void'(axi_write(ADDR_THRESHOLD, 32'h3, 4'h1, 4, 0, 0));
    void'(axi_read(ADDR_THRESHOLD, 6, 0));
    axi_wait();

    note("registers: read-only and unused addresses");
    void'(axi_write(ADDR_ID, 32'hFFFF_FFFF));
    void'(axi_read(ADDR_ID));
    void'(axi_write(ADDR_COUNTER_BASE + 12'h8, 32'h1234));
    void'(axi_read(ADDR_COUNTER_BASE + 12'h8));
    axi_wait();
    foreach (unused[i]) begin
      void'(axi_write(unused[i], rng.next()));
      void'(axi_read(unused[i]));
    end
    axi_wait();

    set_register(ADDR_CTRL, 3);
    set_register(ADDR_THRESHOLD, 2);
    set_register(ADDR_EVICT_AGE, 8);
    set_register(ADDR_EVICT_RESERVE, 4);

    note("registers: predict off, then train off");
    hot = hot_pc(40);
    pcs.push_back(hot);
    train_count(pcs, 3);
    set_register(ADDR_CTRL, 2);
    for (int k = 0; k < 4; k++)
      push_full_line(fresh_line(), hot);
    drain();
    set_register(ADDR_CTRL, 1);
    cold = cold_pc();
    for (int k = 0; k < 3; k++)
      push_full_line(fresh_line(), cold);
    drain();
    set_register(ADDR_CTRL, 3);
    wait_cycles(40);
    push_full_line(fresh_line(), cold);
    push_full_line(fresh_line(), hot);
    drain();

    note("registers: counter clear");
    check_counters();
    void'(axi_write(ADDR_COUNTER_CLEAR, 32'h1, 4'hE));
    void'(axi_write(ADDR_COUNTER_CLEAR, 32'h0));
    void'(axi_read(ADDR_COUNTER_CLEAR));
    axi_wait();
    check_counters();
    set_register(ADDR_COUNTER_CLEAR, 32'h1);
    check_counters();

    note("registers: EVICT_RESERVE at its largest evicts each partial line at its grant");
    set_register(ADDR_EVICT_RESERVE, 63);
    for (int k = 0; k < 4; k++)
      void'(push_store(fresh_line(), k[0], hot, byte_range(4 * k, 8)));
    drain();
    set_register(ADDR_EVICT_RESERVE, 4);
    for (int k = 0; k < 4; k++)
      push_full_line(fresh_line(), hot);
    drain();
  endtask

  // Store beat rate over the span of the pressure lines' fill beats, at 32 bytes a beat
  function automatic void measure_fill_window(store_record stream[$], output real rate);
    longint first_fill;
    longint last_fill;
    int beats;
    int fills;
    first_fill = FAR;
    last_fill = 0;
    foreach (pressure_lines[k]) begin
      if (lines[pressure_lines[k]].first_data_edge < first_fill)
        first_fill = lines[pressure_lines[k]].first_data_edge;
      last_fill = max2(last_fill, lines[pressure_lines[k]].last_data_edge);
    end
    beats = 0;
    foreach (stream[i])
      if (stream[i].beat_edge >= first_fill && stream[i].beat_edge <= last_fill)
        beats++;
    fills = 0;
    foreach (fill_sample_edges[i])
      if (fill_sample_edges[i] >= first_fill && fill_sample_edges[i] <= last_fill)
        fills++;
    rate = real'(32 * beats) / (real'(last_fill - first_fill + 1) * period_ns);
    note($sformatf("fill beats from edge %0d to %0d with %0d fills and grants, %0d store beats in that span, %0.2f GB/s",
                   first_fill, last_fill, fills, beats, rate));
    if (stream[0].beat_edge > first_fill || stream[stream.size() - 1].beat_edge < last_fill)
      error($sformatf("the store stream (edges %0d to %0d) does not span the fill stream", stream[0].beat_edge,
                      stream[stream.size() - 1].beat_edge));
  endfunction

  // S5 and R8: fills against completing beats, and a random mix
  task automatic run_fill_pressure();
    bit [19:0] pcs[$];
    bit [39:0] xs[$];
    bit [39:0] line;
    store_record store;
    store_record stream[$];
    real rate;
    real worst_rate;
    int count;
    bit ready;
    worst_rate = 1000.0;
    for (int i = 0; i < 4; i++)
      pcs.push_back(hot_pc(50 + i));
    train_count(pcs, 7);
    set_register(ADDR_EVICT_AGE, 63);
    set_delays(1, 3, 2, 8, 2);

    for (int half = 0; half < 2; half++) begin
      note($sformatf("S5: ten completing beats on half %0d against a stream of fills", half));
      xs.delete();
      pressure_lines.delete();
      for (int k = 0; k < 10; k++) begin
        line = fresh_line();
        xs.push_back(line);
        void'(push_store(line, !half[0], pcs[k % 4], 32'hFFFF_FFFF));
      end
      for (int k = 0; k < 12; k++) begin
        line = fresh_line();
        pressure_lines.push_back(line);
        lines[line].hold_fills = 1'b1;
        void'(push_store(line, !half[0], cold_pc(), byte_range(0, 8)));
      end
      count = 0;
      ready = 1'b0;
      while (!ready && count < 300) begin
        tick();
        count++;
        ready = 1'b1;
        foreach (xs[i])
          if (!newest_entry_has(xs[i], 1'b0))
            ready = 1'b0;
        foreach (pressure_lines[i])
          if (lines[pressure_lines[i]].active == null)
            ready = 1'b0;
      end
      if (!ready)
        error("S5 set-up: grants or requests missing");
      foreach (xs[k]) begin
        store = push_store(xs[k], half[0], pcs[k % 4], 32'hFFFF_FFFF);
        if (k == 0) begin
          store.trigger_kind = 3;
          store.trigger_offset = 0;
        end
      end
      drain();
      pressure_lines.delete();
    end

    // C2: store beats against a long fill stream that starts behind a held-back mask read
    for (int offset = 0; offset <= 2; offset++) begin
      note($sformatf("C2: 160 beats of predicted full lines against 64 fill beats, the first %0d cycles after store beats to its own entry",
                     offset));
      stream.delete();
      pressure_lines.delete();
      for (int k = 0; k < 32; k++) begin
        line = fresh_line();
        pressure_lines.push_back(line);
        lines[line].hold_fills = 1'b1;
        void'(push_store(line, 1'b1, cold_pc(), byte_range(8, 4)));
      end
      wait_all_requested(pressure_lines);
      for (int k = 0; k < 80; k++) begin
        line = fresh_line();
        stream.push_back(push_store(line, 1'b0, pcs[k % 4], 32'hFFFF_FFFF));
        stream.push_back(push_store(line, 1'b1, pcs[k % 4], 32'hFFFF_FFFF));
        if (k == 8)
          for (int m = 0; m < 3; m++) begin
            store = push_store(pressure_lines[0], 1'b0, cold_pc(), byte_range(8 * m, 8));
            stream.push_back(store);
            if (m == 0) begin
              store.trigger_kind = 3;
              store.trigger_offset = offset;
            end
          end
      end
      drain();
      measure_fill_window(stream, rate);
      if (rate < worst_rate)
        worst_rate = rate;
    end
    pressure_lines.delete();
    $display("FIGURE store_gbps_under_fill %0.2f", worst_rate);
    if (worst_rate < STORE_GBPS_UNDER_FILL)
      error($sformatf("store rate %0.2f GB/s while fill beats stream, the specification's bound is %0.2f", worst_rate,
                      STORE_GBPS_UNDER_FILL));

    note("R8: random mix of fills and full lines");
    set_register(ADDR_EVICT_AGE, 2);
    set_delays(1, 6, 1, 8, 3);
    for (int k = 0; k < 300; k++) begin
      line = fresh_line();
      case (rng.below(20))
        0, 1, 2, 3, 4, 5, 6, 7, 8: push_full_line(line, pcs[k % 4], 0, rng.range(0, 1), rng.below(2));
        9, 10, 11, 12, 13, 14: void'(push_store(line, rng.below(2), cold_pc(), random_byte_en()));
        15, 16, 17: push_full_line(line, cold_pc(), 0, 0, rng.below(2));
        default: void'(push_store(line, rng.below(2), pcs[k % 4], byte_range(0, 16)));
      endcase
    end
    drain();
  endtask

  // Constrained-random mixed traffic with snoops, evictions and partial lines
  task automatic run_random();
    bit [19:0] pcs[$];
    bit [39:0] recent[$];
    bit [39:0] line;
    bit [19:0] pc;
    longint base;
    int stores;
    for (int i = 0; i < 6; i++)
      pcs.push_back(hot_pc(60 + i));
    train_count(pcs, 4);
    set_register(ADDR_EVICT_AGE, 1 + rng.below(2));
    set_register(ADDR_EVICT_RESERVE, 6 + rng.below(6));
    set_delays(1, 30, 1, 20, 4);
    snoop_on_request_percent = 5;
    base = edge_now + 2;
    note("random: 1500 cycles of mixed stores, snoops and fills");
    for (int cycle = 0; cycle < 1500; cycle++) begin
      if (rng.chance(50)) begin
        pc = rng.chance(60) ? pcs[rng.below(pcs.size())] : cold_pc();
        if (recent.size() > 0 && rng.chance(15))
          line = recent[rng.below(recent.size())];
        else begin
          line = fresh_line();
          recent.push_back(line);
          if (recent.size() > 24)
            void'(recent.pop_front());
        end
        case (rng.below(3))
          0: begin
            void'(push_store(line, 1'b0, pc, 32'hFFFF_FFFF, rng.chance(10) ? 8 : rng.range(0, 3), base + cycle));
            void'(push_store(line, 1'b1, pc, 32'hFFFF_FFFF, rng.range(0, 3), base + cycle));
          end
          1: begin
            stores = rng.range(1, 3);
            for (int s = 0; s < stores; s++)
              void'(push_store(line, rng.below(2), pc, random_byte_en(), rng.range(0, 4), base + cycle));
          end
          default: void'(push_store(line, rng.below(2), pc, random_byte_en(), rng.range(0, 2), base + cycle));
        endcase
      end
      if (rng.chance(6))
        push_snoop((recent.size() > 0 && rng.chance(70)) ? recent[rng.below(recent.size())] : fresh_line(),
                   base + cycle);
    end
    drain();
    snoop_on_request_percent = 0;
  endtask

  // Edge of an entry's line write, or 0
  function automatic longint write_edge_of(bit [39:0] line, int index);
    foreach (lines[line].entries[i])
      if (lines[line].entries[i].index == index && lines[line].entries[i].written)
        return lines[line].entries[i].write_edge;
    return 0;
  endfunction

  // Cases from the protocol models' counterexamples
  task automatic run_protocol();
    bit [19:0] pcs[$];
    bit [19:0] pc;
    bit [39:0] line;
    bit [39:0] xs[$];
    longint base;
    int count;
    bit ready;
    store_record store;
    store_record last;
    for (int i = 0; i < 6; i++)
      pcs.push_back(hot_pc(70 + i));
    train_count(pcs, 7);
    set_delays(2, 6, 2, 10, 2);

    note("case grant_held_for_snoop");
    for (int k = 0; k < 2; k++) begin
      line = fresh_line();
      lines[line].snoop_on_request = 1'b1;
      push_full_line(line, pcs[0]);
      count = 0;
      while (!bench_quiet() && count < 200) begin
        tick();
        count++;
      end
      if (!bench_quiet())
        error("grant_held_for_snoop: entry not freed within 200 cycles");
    end

    note("case snoop_meets_last_beat, with an eviction at EVICT_AGE 0");
    set_register(ADDR_EVICT_AGE, 0);
    set_delays(1, 2, 2, 8, 2);
    for (int offset = -3; offset <= 3; offset++) begin
      line = fresh_line();
      void'(push_store(line, 1'b0, pcs[1 + (offset + 3) % 2], 32'hFFFF_FFFF));
      store = push_store(line, 1'b1, pcs[1 + (offset + 3) % 2], 32'hFFFF_FFFF, 16);
      store.trigger_kind = 1;
      store.trigger_line = line;
      store.trigger_offset = offset;
      drain();
    end

    note("case evict_before_grant");
    set_delays(40, 40, 2, 8, 2);
    for (int k = 0; k < 2; k++) begin
      line = fresh_line();
      void'(push_store(line, 1'b0, pcs[3], byte_range(0, 8)));
      wait_requested(line);
      lines[line].snoop_after_complete = 2;
      drain();
    end
    set_register(ADDR_EVICT_AGE, 8);
    set_delays(2, 6, 2, 10, 2);

    note("case snoop_after_fill_data");
    set_delays(1, 2, 1, 1, 0);
    for (int lag = 3; lag <= 12; lag += 9) begin
      line = fresh_line();
      pc = cold_pc();
      lines[line].snoop_after_complete = 1;
      lines[line].store_after_snoop = make_store(line, 1'b1, pc, byte_range(0, 8), 0, 0);
      void'(push_store(line, 1'b0, pc, byte_range(0, 8)));
      void'(push_store(line, 1'b0, pc, byte_range(8, 8), lag));
      drain();
    end
    set_delays(2, 6, 2, 10, 2);

    note("case second_entry_before_grant");
    line = fresh_line();
    lines[line].hold_fills = 1'b1;
    push_full_line(line, pcs[4]);
    wait_cycles(12);
    void'(push_store(line, 1'b0, cold_pc(), byte_range(16, 8)));
    wait_cycles(28);
    release_fills(line, edge_now + 2);
    drain();

    note("case request_after_older_write");
    for (int gap = 1; gap <= 6; gap++) begin
      base = edge_now + 2;
      line = fresh_line();
      pc = cold_pc();
      void'(push_store(line, 1'b0, pc, 32'hFFFF_FFFF, 0, base));
      void'(push_store(line, 1'b1, pc, 32'hFFFF_FFFF, 0, base + 1));
      void'(push_store(line, 1'b0, pc, byte_range(0, 4), 0, base + 1 + gap));
      drain();
    end

    note("case fallback_full_before_request");
    set_register(ADDR_EVICT_AGE, 63);
    for (int k = 0; k < 2; k++) begin
      line = fresh_line();
      void'(push_store(line, 1'b0, pcs[5], 32'hFFFF_FFFF));
      wait_granted(line);
      base = edge_now + 3;
      push_snoop(line, base);
      void'(push_store(line, 1'b1, pcs[5], 32'hFFFF_FFFF, 0, base + 1));
      for (int m = 0; m < 8; m++)
        void'(push_store(fresh_line(), m[0], cold_pc(), byte_range(0, 8), 0, base + 2 + m));
      drain();
    end
    set_register(ADDR_EVICT_AGE, 8);

    note("case full_before_read_data");
    set_delays(2, 6, 40, 40, 0);
    for (int k = 0; k < 2; k++) begin
      line = fresh_line();
      push_full_line(line, cold_pc(), 0, k);
      count = 0;
      while (write_edge_of(line, 0) == 0 && count < 30) begin
        tick();
        count++;
      end
      if (write_edge_of(line, 0) == 0)
        error("full_before_read_data: full line not written before its ReadUnique data");
      else if (write_edge_of(line, 0) - lines[line].entries[0].stores[1].beat_edge > 6)
        error($sformatf("full_before_read_data: line written %0d edges after its last beat",
                        write_edge_of(line, 0) - lines[line].entries[0].stores[1].beat_edge));
      drain();
    end
    set_delays(2, 6, 2, 10, 2);

    note("case rewrite_after_full");
    for (int lag = 1; lag <= 8; lag++) begin
      line = fresh_line();
      void'(push_store(line, 1'b0, pcs[0], 32'hFFFF_FFFF));
      void'(push_store(line, 1'b1, pcs[0], 32'hFFFF_FFFF));
      void'(push_store(line, 1'b0, pcs[0], byte_range(2, 6), lag));
      drain();
      if (lines[line].writes_seen != 1)
        error($sformatf("rewrite_after_full: %0d line writes for one entry", lines[line].writes_seen));
    end

    note("case hit_in_commit_cycle");
    for (int k = 0; k < 2; k++) begin
      base = edge_now + 2;
      line = fresh_line();
      pc = k[0] ? pcs[0] : cold_pc();
      void'(push_store(line, 1'b0, pc, 32'hFFFF_FFFF, 0, base));
      void'(push_store(line, 1'b1, pc, 32'hFFFF_FFFF, 0, base + 1));
      void'(push_store(line, 1'b1, pc, byte_range(8, 8), 0, base + 4));
      drain();
      note($sformatf("hit_in_commit_cycle: %0d line writes", lines[line].writes_seen));
    end

    note("case first_beat_clears_row");
    for (int k = 0; k < entries; k++)
      push_full_line(fresh_line(), pcs[k % 6]);
    drain();
    for (int k = 0; k < entries; k++)
      void'(push_store(fresh_line(), k[0], cold_pc(), byte_range(k % 24, 8)));
    drain();

    note("case back_to_back_beats");
    line = fresh_line();
    void'(push_store(line, 1'b0, pcs[1], 32'hFFFF_FFFF));
    void'(push_store(line, 1'b1, pcs[1], 32'hFFFF_FFFF));
    line = fresh_line();
    for (int part = 0; part < 4; part++)
      void'(push_store(line, 1'b0, pcs[2], byte_range(8 * part, 8)));
    void'(push_store(line, 1'b1, pcs[2], 32'hFFFF_FFFF));
    drain();

    note("case fill_read_meets_beat");
    for (int offset = 0; offset <= 1; offset++) begin
      line = fresh_line();
      store = push_store(line, 1'b0, cold_pc(), byte_range(4, 12), 6);
      store.trigger_kind = 4;
      store.trigger_line = line;
      store.trigger_offset = offset;
      drain();
    end

    note("case fills_against_store_stream");
    set_register(ADDR_EVICT_AGE, 63);
    set_delays(1, 3, 2, 8, 2);
    xs.delete();
    pressure_lines.delete();
    for (int k = 0; k < 16; k++) begin
      line = fresh_line();
      xs.push_back(line);
      void'(push_store(line, 1'b1, pcs[k % 6], 32'hFFFF_FFFF));
    end
    for (int k = 0; k < 24; k++) begin
      line = fresh_line();
      pressure_lines.push_back(line);
      lines[line].hold_fills = 1'b1;
      void'(push_store(line, 1'b1, cold_pc(), byte_range(0, 8)));
    end
    count = 0;
    ready = 1'b0;
    while (!ready && count < 300) begin
      tick();
      count++;
      ready = 1'b1;
      foreach (xs[i])
        if (!newest_entry_has(xs[i], 1'b0))
          ready = 1'b0;
      foreach (pressure_lines[i])
        if (lines[pressure_lines[i]].active == null)
          ready = 1'b0;
    end
    if (!ready)
      error("fills_against_store_stream set-up: grants or requests missing");
    pressure_half_first = 1'b1;
    pressure_half = 1'b0;
    foreach (xs[k]) begin
      store = push_store(xs[k], 1'b0, pcs[k % 6], 32'hFFFF_FFFF);
      if (k == 0) begin
        store.trigger_kind = 3;
        store.trigger_offset = 0;
      end
    end
    drain();
    pressure_half_first = 1'b0;
    pressure_lines.delete();
    set_register(ADDR_EVICT_AGE, 8);
  endtask

  // ------------------------------------------------------------------
  // Start, run, finish

  task automatic start_bench();
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    drive_idle_core();
    axi_idle_inputs();
    clock_enable = 1'b1;
    bench_running = 1'b1;
    #(quarter_ns);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_in_reset = 1'b1;
    cfg_in_reset = 1'b1;
    core_assert_edge = 2;
    wait_cycles(8);
    release_cfg_reset();

    // Release rst_n a quarter period after a falling edge, not at the rising edge after cfg_rst_n
    tick();
    while (cfg_clk !== 1'b0)
      tick();
    release_core_reset();
    wait_ready();

    // Read the entry count from the ID register
    begin
      axi_operation op;
      op = axi_read(ADDR_ID);
      axi_wait();
      if (op.read_data[31:8] != 24'h534D00 || op.read_data[7:0] < 32 || op.read_data[7:0] > 64)
        error($sformatf("ID reads %h", op.read_data));
      else
        entries = op.read_data[7:0];
`ifdef BENCH_ENTRIES
      if (entries != `BENCH_ENTRIES)
        error($sformatf("ID reports %0d entries, the unit was built with %0d", entries, `BENCH_ENTRIES));
`endif
      registers.entries = entries;
      entries_known = 1'b1;
    end
    note($sformatf("run %s: unit out of reset with %0d entries", test_name, entries));
  endtask

  task automatic finish_run();
    line_record record;
    int checked;
    drain();
    if (credits != 8)
      error($sformatf("the L1D holds %0d credits after the traffic drained, expected 8", credits));
    foreach (lines[line])
      foreach (lines[line].entries[i])
        if (lines[line].entries[i].released && !(lines[line].entries[i].fell_back
            && lines[line].entries[i].fallback_edge > lines[line].entries[i].release_snoop_edge))
          error($sformatf("txn %0d (line %h) answered released and never fell back", lines[line].entries[i].txn, line));
    check_counters();

    // Final memory image against the visibility-ordered model
    checked = 0;
    foreach (lines[line]) begin
      record = lines[line];
      if (record.excluded)
        continue;
      checked++;
      if (record.expected.first_difference(record.memory) >= 0)
        error($sformatf("line %h: final L2 image differs from the visibility-ordered model at byte %0d", line,
                        record.expected.first_difference(record.memory)));
    end
    note($sformatf("%0d lines checked, %0d allocating requests (%0d MakeUnique), %0d fallbacks, %0d predicted full lines, %0d beats later than planned",
                   checked, allocating_requests, make_unique_requests, fallbacks, predicted_full_lines, late_beats));
    note($sformatf("snoop answers: %0d not held, %0d released, %0d written, %0d cycles with snp_ready low", answers[0],
                   answers[1], answers[2], snoop_stalls));
    $display("FIGURE miss_to_request_cycles %0d", max_miss_to_request);
    if (predicted_full_lines > 0)
      $display("FIGURE full_line_write_cycles %0d", max_full_line_write);
    if (max_written_answer >= 0)
      $display("FIGURE written_answer_cycles %0d", max_written_answer);
    if (error_count > 0)
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    tracing = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    quarter_ns = period_ns / 4.0;
    rng = new(seed * 7919 + test_name.len());
    flush_axi();
    predictor = new();
    registers = new(48);
    $display("run %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    // Stop a run whose cycle loop no longer advances
    fork
      begin
        #(period_ns * real'(edge_limit + 2000));
        $display("BENCH FAIL watchdog: simulated time limit reached");
        $finish;
      end
    join_none

    start_bench();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "commit": run_commit();
      "snoop": run_snoop();
      "predictor": run_predictor();
      "fallback": run_fallback();
      "reset_core": run_reset_core();
      "reset_cfg": begin
        run_registers();
        run_reset_cfg();
      end
      "fill_pressure": run_fill_pressure();
      "random": run_random();
      "protocol": run_protocol();
      "snoop_stream": run_snoop_stream();
      default: error($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
