// Store MSHR unit

module store_mshr #(
  parameter int ENTRIES = 48
) (
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]  scan_out,

  // West: store requests, beats, credits and responses
  input  logic         st_req_valid,
  output logic         st_req_ready,
  input  logic [39:0]  st_req_line_addr,
  input  logic [19:0]  st_req_pc_hash,
  input  logic         st_beat_valid,
  input  logic         st_beat_half,
  input  logic [255:0] st_beat_data,
  input  logic [31:0]  st_beat_byte_en,
  output logic         st_credit,
  output logic         st_resp_valid,
  output logic [39:0]  st_resp_line_addr,

  // East: L2 requests, snoops, fills and line writes
  output logic         l2_req_valid,
  output logic         l2_req_opcode,
  output logic [39:0]  l2_req_line_addr,
  output logic [5:0]   l2_req_txn_id,
  input  logic         snp_valid,
  output logic         snp_ready,
  input  logic [39:0]  snp_line_addr,
  input  logic [7:0]   snp_tag,
  output logic         snp_resp_valid,
  output logic [7:0]   snp_resp_tag,
  output logic [1:0]   snp_resp_state,
  input  logic         fill_valid,
  input  logic [5:0]   fill_txn_id,
  input  logic         fill_dataless,
  input  logic         fill_beat,
  input  logic [255:0] fill_data,
  output logic         wr_valid,
  output logic [39:0]  wr_line_addr,
  output logic [511:0] wr_data,

  // North: AXI4-Lite configuration slave
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp
);

  localparam int FILL_SLOTS = 10;

  // Resets
  logic                     core_reset;
  logic                     core_reset_sync_n;
  logic                     cfg_reset;
  logic                     cfg_reset_sync_n;

  // Configuration and counters
  logic                     predict_enable;
  logic                     train_enable;
  logic [2:0]               threshold;
  logic [5:0]               evict_age;
  logic [5:0]               evict_reserve;
  logic                     counter_clear;
  logic [3:0]               counter_select;
  logic [31:0]              counter_value;
  logic                     event_make_unique;
  logic                     event_read_unique;
  logic                     event_full_line;
  logic                     event_line_write;
  logic                     event_snoop;
  logic                     event_fallback_snoop;
  logic                     event_fallback_evict;

  // Predictor
  logic                     sweep_busy;
  logic                     lookup_valid;
  logic [19:0]              lookup_pc_hash;
  logic                     lookup_make_unique;
  logic                     train_up_commit;
  logic                     train_valid;
  logic [19:0]              train_pc_hash;
  logic                     train_up;
  logic                     train_ready;
  logic                     train_hold;

  // Requests and the match stage
  logic                     request_valid;
  logic [39:0]              request_line_addr;
  logic [19:0]              request_pc_hash;
  logic [1:0][39:0]         request_compare_line_addr;
  logic                     request_test_valid;
  logic [39:0]              request_test_line_addr;
  logic [ENTRIES-1:0]       match_hit;
  logic                     match_miss;
  logic [5:0]               allocate_entry;
  logic [ENTRIES-1:0]       candidate;
  logic                     match_valid;
  logic [5:0]               match_entry;
  logic                     match_allocated;
  logic [ENTRIES-1:0]       match_onehot;
  logic [ENTRIES-1:0]       allocated;
  logic [6:0]               free_entries;
  logic [6:0]               free_now;
  logic                     slot_hold;
  logic                     close_hold;
  logic                     fallback_take;
  logic [5:0]               fallback_entry;
  logic                     launch_valid;
  logic [5:0]               launch_entry;
  logic                     launch_make_unique;

  // Entry state
  logic [ENTRIES-1:0][39:0] entry_line_addr;
  logic [ENTRIES-1:0]       entry_valid;
  logic [ENTRIES-1:0]       entry_open;
  logic [ENTRIES-1:0]       entry_open_held;
  logic [ENTRIES-1:0]       entry_idle;
  logic [ENTRIES-1:0]       entry_committed;
  logic [ENTRIES-1:0]       entry_written;
  logic [ENTRIES-1:0]       entry_holds_granted;
  logic [ENTRIES-1:0]       entry_holds_data;
  logic [ENTRIES-1:0]       mask_written;
  logic [ENTRIES-1:0]       test_ready;
  logic [ENTRIES-1:0]       commit_allowed;
  logic [ENTRIES-1:0]       commit_ready;
  logic [ENTRIES-1:0]       commit_ready_full;
  logic [ENTRIES-1:0]       fallback_pending;

  // Snoops
  logic [ENTRIES-1:0]       snoop_release;
  logic [ENTRIES-1:0]       snoop_close;
  logic [ENTRIES-1:0]       snoop_waiting;
  logic                     release_possible;

  // Beats and fills
  logic                     beat_valid;
  logic [5:0]               beat_entry;
  logic [ENTRIES-1:0]       beat_onehot;
  logic                     beat_half;
  logic [255:0]             beat_data;
  logic [31:0]              beat_byte_en;
  logic [7:0]               beat_banks;
  logic                     next_beat_valid;
  logic                     next_beat_half;
  logic                     grant_valid;
  logic                     arrival_valid;
  logic [5:0]               arrival_entry;
  logic                     arrival_half;
  logic                     fill_done_valid;
  logic [5:0]               fill_done_entry;
  logic                     fill_done_half;
  logic [3:0]               fill_waiting;
  logic [3:0]               fill_unread;

  // Commit and line write
  logic                     commit_valid;
  logic [5:0]               commit_entry;
  logic                     commit_full;
  logic [ENTRIES-1:0]       commit_onehot;
  logic                     store_commit_valid;
  logic [ENTRIES-1:0]       line_testing;
  logic                     full_held_valid;
  logic [5:0]               full_held_entry;
  logic                     write_launch;
  logic [5:0]               write_entry;

  // Macro ports
  logic                     mask_write_enable;
  logic [5:0]               mask_write_address;
  logic [63:0]              mask_write_data;
  logic [63:0]              mask_write_mask;
  logic                     store_mask_read_enable;
  logic [5:0]               store_mask_read_address;
  logic [63:0]              store_mask_read_data;
  logic                     snoop_mask_read_enable;
  logic [5:0]               snoop_mask_read_address;
  logic [63:0]              snoop_mask_read_data;
  logic [7:0]               bank_write_enable;
  logic [7:0][5:0]          bank_write_address;
  logic [7:0][63:0]         bank_write_data;
  logic [7:0][63:0]         bank_write_mask;
  logic                     bank_read_enable;
  logic [5:0]               bank_read_address;
  logic [7:0][63:0]         bank_read_data;

  // Scan chains are stitched after placement
  assign scan_out = 32'd0;

  // Reset synchronizers
  reset_sync core_reset_gen (
    .clock(clk),
    .reset_in_n(rst_n),
    .scan_mode(scan_mode),
    .reset_sync_n(core_reset_sync_n),
    .reset(core_reset)
  );

  reset_sync cfg_reset_gen (
    .clock(cfg_clk),
    .reset_in_n(cfg_rst_n),
    .scan_mode(scan_mode),
    .reset_sync_n(cfg_reset_sync_n),
    .reset(cfg_reset)
  );

  // Configuration slave
  config_regs config_slave (
    .cfg_clk(cfg_clk),
    .cfg_reset(cfg_reset),
    .cfg_reset_sync_n(cfg_reset_sync_n),
    .core_in_reset(core_reset),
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
    .axi_rresp(axi_rresp),
    .predict_enable(predict_enable),
    .train_enable(train_enable),
    .threshold(threshold),
    .evict_age(evict_age),
    .evict_reserve(evict_reserve),
    .counter_clear(counter_clear),
    .counter_select(counter_select),
    .counter_value(counter_value),
    .entries(8'(ENTRIES))
  );

  // Event counters
  event_counters counters (
    .clk(clk),
    .core_reset(core_reset),
    .scan_enable(scan_en),
    .counter_clear(counter_clear),
    .event_store(request_valid),
    .event_alloc(match_allocated),
    .event_make_unique(event_make_unique),
    .event_read_unique(event_read_unique),
    .event_full_line(event_full_line),
    .event_line_write(event_line_write),
    .event_snoop(event_snoop),
    .event_fallback_snoop(event_fallback_snoop),
    .event_fallback_evict(event_fallback_evict),
    .counter_select(counter_select),
    .counter_value(counter_value)
  );

  // Predictor
  store_predictor predictor (
    .clk(clk),
    .core_reset(core_reset),
    .predict_enable(predict_enable),
    .train_enable(train_enable),
    .threshold(threshold),
    .sweep_busy(sweep_busy),
    .lookup_valid(lookup_valid),
    .lookup_pc_hash(lookup_pc_hash),
    .lookup_make_unique(lookup_make_unique),
    .train_up_commit(train_up_commit),
    .train_valid(train_valid),
    .train_pc_hash(train_pc_hash),
    .train_up(train_up),
    .train_ready(train_ready),
    .train_hold(train_hold)
  );

  // West intake
  store_intake #(
    .ENTRIES(ENTRIES)
  ) intake (
    .clk(clk),
    .core_reset(core_reset),
    .core_reset_sync_n(core_reset_sync_n),
    .scan_enable(scan_en),
    .st_req_valid(st_req_valid),
    .st_req_ready(st_req_ready),
    .st_req_line_addr(st_req_line_addr),
    .st_req_pc_hash(st_req_pc_hash),
    .st_beat_valid(st_beat_valid),
    .st_beat_half(st_beat_half),
    .st_beat_data(st_beat_data),
    .st_beat_byte_en(st_beat_byte_en),
    .st_credit(st_credit),
    .request_valid(request_valid),
    .request_line_addr(request_line_addr),
    .request_pc_hash(request_pc_hash),
    .request_compare_line_addr(request_compare_line_addr),
    .request_test_valid(request_test_valid),
    .request_test_line_addr(request_test_line_addr),
    .sweep_busy(sweep_busy),
    .train_hold(train_hold),
    .slot_hold(slot_hold),
    .close_hold(close_hold),
    .free_now(free_now),
    .match_valid(match_valid),
    .match_entry(match_entry),
    .match_onehot(match_onehot),
    .beat_valid(beat_valid),
    .beat_entry(beat_entry),
    .beat_onehot(beat_onehot),
    .beat_half(beat_half),
    .beat_data(beat_data),
    .beat_byte_en(beat_byte_en),
    .beat_banks(beat_banks),
    .next_beat_valid(next_beat_valid),
    .next_beat_half(next_beat_half),
    .fill_waiting(fill_waiting),
    .fill_unread(fill_unread)
  );

  // Line match and allocation
  line_match #(
    .ENTRIES(ENTRIES)
  ) match (
    .clk(clk),
    .core_reset(core_reset),
    .request_valid(request_valid),
    .request_line_addr(request_compare_line_addr),
    .entry_line_addr(entry_line_addr),
    .entry_open(entry_open),
    .entry_idle(entry_idle),
    .match_hit(match_hit),
    .match_miss(match_miss),
    .allocate_entry(allocate_entry),
    .candidate(candidate),
    .match_valid(match_valid),
    .match_entry(match_entry),
    .match_allocated(match_allocated),
    .match_onehot(match_onehot),
    .allocated(allocated),
    .free_entries(free_entries),
    .free_now(free_now)
  );

  // L2 request slot
  request_slot #(
    .ENTRIES(ENTRIES)
  ) requests (
    .clk(clk),
    .core_reset(core_reset),
    .core_reset_sync_n(core_reset_sync_n),
    .match_miss(match_miss),
    .allocate_entry(allocate_entry),
    .request_line_addr(request_line_addr),
    .request_pc_hash(request_pc_hash),
    .lookup_valid(lookup_valid),
    .lookup_pc_hash(lookup_pc_hash),
    .lookup_make_unique(lookup_make_unique),
    .fallback_pending(fallback_pending),
    .entry_line_addr(entry_line_addr),
    .fallback_take(fallback_take),
    .fallback_entry(fallback_entry),
    .slot_hold(slot_hold),
    .launch_valid(launch_valid),
    .launch_entry(launch_entry),
    .launch_make_unique(launch_make_unique),
    .l2_req_valid(l2_req_valid),
    .l2_req_opcode(l2_req_opcode),
    .l2_req_line_addr(l2_req_line_addr),
    .l2_req_txn_id(l2_req_txn_id),
    .event_make_unique(event_make_unique),
    .event_read_unique(event_read_unique)
  );

  // MSHR entries
  mshr_file #(
    .ENTRIES(ENTRIES)
  ) entries (
    .clk(clk),
    .core_reset(core_reset),
    .scan_enable(scan_en),
    .evict_age(evict_age),
    .evict_reserve(evict_reserve),
    .free_entries(free_entries),
    .request_line_addr(request_line_addr),
    .request_pc_hash(request_pc_hash),
    .match_hit(match_hit),
    .candidate(candidate),
    .allocated(allocated),
    .launch_valid(launch_valid),
    .launch_entry(launch_entry),
    .launch_make_unique(launch_make_unique),
    .fallback_take(fallback_take),
    .fallback_entry(fallback_entry),
    .beat_valid(beat_valid),
    .beat_onehot(beat_onehot),
    .grant_valid(grant_valid),
    .arrival_valid(arrival_valid),
    .arrival_entry(arrival_entry),
    .arrival_half(arrival_half),
    .fill_done_valid(fill_done_valid),
    .fill_done_entry(fill_done_entry),
    .fill_done_half(fill_done_half),
    .commit_valid(commit_valid),
    .commit_entry(commit_entry),
    .commit_full(commit_full),
    .commit_onehot(commit_onehot),
    .line_testing(line_testing),
    .full_held_valid(full_held_valid),
    .full_held_entry(full_held_entry),
    .write_launch(write_launch),
    .write_entry(write_entry),
    .snoop_release(snoop_release),
    .release_possible(release_possible),
    .snoop_close(snoop_close),
    .snoop_waiting(snoop_waiting),
    .entry_line_addr(entry_line_addr),
    .entry_valid(entry_valid),
    .entry_open(entry_open),
    .entry_open_held(entry_open_held),
    .entry_idle(entry_idle),
    .entry_committed(entry_committed),
    .entry_written(entry_written),
    .entry_holds_granted(entry_holds_granted),
    .entry_holds_data(entry_holds_data),
    .mask_written(mask_written),
    .test_ready(test_ready),
    .commit_allowed(commit_allowed),
    .commit_ready(commit_ready),
    .commit_ready_full(commit_ready_full),
    .fallback_pending(fallback_pending),
    .close_hold(close_hold),
    .train_up_commit(train_up_commit),
    .train_valid(train_valid),
    .train_pc_hash(train_pc_hash),
    .train_up(train_up),
    .train_ready(train_ready),
    .event_fallback_snoop(event_fallback_snoop),
    .event_fallback_evict(event_fallback_evict)
  );

  // Snoops
  snoop_lookup #(
    .ENTRIES(ENTRIES)
  ) snoops (
    .clk(clk),
    .core_reset(core_reset),
    .core_reset_sync_n(core_reset_sync_n),
    .snp_valid(snp_valid),
    .snp_ready(snp_ready),
    .snp_line_addr(snp_line_addr),
    .snp_tag(snp_tag),
    .snp_resp_valid(snp_resp_valid),
    .snp_resp_tag(snp_resp_tag),
    .snp_resp_state(snp_resp_state),
    .entry_line_addr(entry_line_addr),
    .entry_valid(entry_valid),
    .entry_committed(entry_committed),
    .entry_written(entry_written),
    .entry_holds_granted(entry_holds_granted),
    .entry_holds_data(entry_holds_data),
    .line_testing(line_testing),
    .store_commit_valid(store_commit_valid),
    .snoop_release(snoop_release),
    .snoop_close(snoop_close),
    .snoop_waiting(snoop_waiting),
    .release_possible(release_possible),
    .event_snoop(event_snoop)
  );

  // Beat and fill merge
  line_merge #(
    .ENTRIES(ENTRIES),
    .FILL_SLOTS(FILL_SLOTS)
  ) merge (
    .clk(clk),
    .core_reset(core_reset),
    .scan_enable(scan_en),
    .beat_valid(beat_valid),
    .beat_entry(beat_entry),
    .beat_onehot(beat_onehot),
    .beat_half(beat_half),
    .beat_data(beat_data),
    .beat_byte_en(beat_byte_en),
    .beat_banks(beat_banks),
    .mask_written(mask_written),
    .next_beat_valid(next_beat_valid),
    .next_beat_half(next_beat_half),
    .fill_valid(fill_valid),
    .fill_txn_id(fill_txn_id),
    .fill_dataless(fill_dataless),
    .fill_beat(fill_beat),
    .fill_data(fill_data),
    .grant_valid(grant_valid),
    .arrival_valid(arrival_valid),
    .arrival_entry(arrival_entry),
    .arrival_half(arrival_half),
    .mask_write_enable(mask_write_enable),
    .mask_write_address(mask_write_address),
    .mask_write_data(mask_write_data),
    .mask_write_mask(mask_write_mask),
    .snoop_mask_read_enable(snoop_mask_read_enable),
    .snoop_mask_read_address(snoop_mask_read_address),
    .snoop_mask_read_data(snoop_mask_read_data),
    .bank_write_enable(bank_write_enable),
    .bank_write_address(bank_write_address),
    .bank_write_data(bank_write_data),
    .bank_write_mask(bank_write_mask),
    .fill_done_valid(fill_done_valid),
    .fill_done_entry(fill_done_entry),
    .fill_done_half(fill_done_half),
    .fill_waiting(fill_waiting),
    .fill_unread(fill_unread)
  );

  // Commit and line write
  line_writeout #(
    .ENTRIES(ENTRIES)
  ) writeout (
    .clk(clk),
    .core_reset(core_reset),
    .core_reset_sync_n(core_reset_sync_n),
    .scan_enable(scan_en),
    .beat_valid(beat_valid),
    .beat_entry(beat_entry),
    .store_mask_read_enable(store_mask_read_enable),
    .store_mask_read_address(store_mask_read_address),
    .store_mask_read_data(store_mask_read_data),
    .test_ready(test_ready),
    .commit_allowed(commit_allowed),
    .commit_ready(commit_ready),
    .commit_ready_full(commit_ready_full),
    .entry_open_held(entry_open_held),
    .entry_line_addr(entry_line_addr),
    .request_valid(request_test_valid),
    .request_line_addr(request_test_line_addr),
    .commit_valid(commit_valid),
    .commit_entry(commit_entry),
    .commit_full(commit_full),
    .commit_onehot(commit_onehot),
    .store_commit_valid(store_commit_valid),
    .line_testing(line_testing),
    .full_held_valid(full_held_valid),
    .full_held_entry(full_held_entry),
    .bank_read_enable(bank_read_enable),
    .bank_read_address(bank_read_address),
    .bank_read_data(bank_read_data),
    .bank_write_enable(bank_write_enable),
    .bank_write_address(bank_write_address),
    .write_launch(write_launch),
    .write_entry(write_entry),
    .wr_valid(wr_valid),
    .wr_line_addr(wr_line_addr),
    .wr_data(wr_data),
    .st_resp_valid(st_resp_valid),
    .st_resp_line_addr(st_resp_line_addr),
    .event_full_line(event_full_line),
    .event_line_write(event_line_write)
  );

  // Store-side mask
  sram_1r1w_64x64 store_mask (
    .clock(clk),
    .reset(core_reset),
    .read_enable(store_mask_read_enable),
    .read_address(store_mask_read_address),
    .read_data(store_mask_read_data),
    .write_enable(mask_write_enable),
    .write_address(mask_write_address),
    .write_data(mask_write_data),
    .write_mask(mask_write_mask)
  );

  // Snoop-side mask
  sram_1r1w_64x64 snoop_mask (
    .clock(clk),
    .reset(core_reset),
    .read_enable(snoop_mask_read_enable),
    .read_address(snoop_mask_read_address),
    .read_data(snoop_mask_read_data),
    .write_enable(mask_write_enable),
    .write_address(mask_write_address),
    .write_data(mask_write_data),
    .write_mask(mask_write_mask)
  );

  // Data banks
  for (genvar b = 0; b < 8; b++) begin : data
    sram_1r1w_64x64 bank (
      .clock(clk),
      .reset(core_reset),
      .read_enable(bank_read_enable),
      .read_address(bank_read_address),
      .read_data(bank_read_data[b]),
      .write_enable(bank_write_enable[b]),
      .write_address(bank_write_address[b]),
      .write_data(bank_write_data[b]),
      .write_mask(bank_write_mask[b])
    );
  end

endmodule
