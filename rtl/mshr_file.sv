// MSHR entry file

module mshr_file #(
  parameter int ENTRIES = 48
) (
  input  logic                     clk,
  input  logic                     core_reset,
  input  logic                     scan_enable,

  // Configuration
  input  logic [5:0]               evict_age,
  input  logic [5:0]               evict_reserve,
  input  logic [6:0]               free_entries,

  // Allocation and joins in M1
  input  logic [39:0]              request_line_addr,
  input  logic [19:0]              request_pc_hash,
  input  logic [ENTRIES-1:0]       match_hit,
  input  logic [ENTRIES-1:0]       match_allocate,

  // Requests launched at the next edge
  input  logic                     launch_valid,
  input  logic [5:0]               launch_entry,
  input  logic                     launch_make_unique,
  input  logic                     fallback_take,
  input  logic [5:0]               fallback_entry,

  // Beat written at the next edge
  input  logic                     beat_valid,
  input  logic [5:0]               beat_entry,

  // Fills
  input  logic                     grant_valid,
  input  logic                     arrival_valid,
  input  logic [5:0]               arrival_entry,
  input  logic                     arrival_half,
  input  logic                     fill_done_valid,
  input  logic [5:0]               fill_done_entry,
  input  logic                     fill_done_half,

  // Commit and line write
  input  logic                     commit_valid,
  input  logic [5:0]               commit_entry,
  input  logic                     commit_full,
  input  logic                     full_held_valid,
  input  logic [5:0]               full_held_entry,
  input  logic                     write_launch,
  input  logic [5:0]               write_entry,

  // Snoops
  input  logic [ENTRIES-1:0]       snoop_release,
  input  logic [ENTRIES-1:0]       snoop_close,
  input  logic [ENTRIES-1:0]       snoop_waiting,

  // Entry state
  output logic [ENTRIES-1:0][39:0] entry_line_addr,
  output logic [ENTRIES-1:0]       entry_valid,
  output logic [ENTRIES-1:0]       entry_open,
  output logic [ENTRIES-1:0]       entry_free,
  output logic [ENTRIES-1:0]       entry_committed,
  output logic [ENTRIES-1:0]       entry_written,
  output logic [ENTRIES-1:0]       entry_holds_granted,
  output logic [ENTRIES-1:0]       entry_holds_data,
  output logic [ENTRIES-1:0]       mask_written,
  output logic [ENTRIES-1:0]       test_ready,
  output logic [ENTRIES-1:0]       commit_allowed,
  output logic [ENTRIES-1:0]       commit_ready,
  output logic [ENTRIES-1:0]       commit_ready_full,
  output logic [ENTRIES-1:0]       fallback_pending,

  // Training events
  output logic                     train_valid,
  output logic [19:0]              train_pc_hash,
  output logic                     train_up,
  input  logic                     train_ready,

  output logic                     event_fallback_snoop,
  output logic                     event_fallback_evict
);

  logic [ENTRIES-1:0][19:0] entry_pc_hash;
  logic [ENTRIES-1:0]       make_unique;
  logic [ENTRIES-1:0]       launched;
  logic [ENTRIES-1:0]       granted;
  logic [ENTRIES-1:0]       fallen;
  logic [ENTRIES-1:0][1:0]  fill_arrived;
  logic [ENTRIES-1:0][1:0]  fill_done;
  logic [ENTRIES-1:0]       closed;
  logic [ENTRIES-1:0]       full_held;
  logic [ENTRIES-1:0][3:0]  pending;
  logic [ENTRIES-1:0][5:0]  age;
  logic [ENTRIES-1:0]       train_down_flag;
  logic [ENTRIES-1:0]       train_up_flag;
  logic [ENTRIES-1:0]       evict_eligible;
  logic [ENTRIES-1:0]       train_take;
  logic [3:0]               tick_count;
  logic                     tick;
  logic                     reserve_low;
  logic [ENTRIES-1:0]       oldest;
  logic [5:0]               oldest_entry;
  logic                     evict_pick_valid;
  logic [5:0]               evict_pick_entry;
  logic                     evict_now;
  logic                     train_load;
  logic                     train_found;
  logic [5:0]               train_entry;
  logic                     any_release;

  // Count the age steps
  assign tick = (tick_count == 4'd15);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tick_count <= 4'd0;
    end else begin
      tick_count <= tick_count + 4'd1;
    end
  end

  assign reserve_low = (free_entries < 7'(evict_reserve));
  assign any_release = |snoop_release;

  // Hold each entry
  for (genvar e = 0; e < ENTRIES; e++) begin : entry
    logic allocate;
    logic beat_here;
    logic launch_here;
    logic fallback_here;
    logic grant_here;
    logic arrival_here;
    logic done_here;
    logic commit_here;
    logic full_held_here;
    logic write_here;
    logic evict_here;
    logic falls_back;
    logic complete;
    logic free_now;
    logic static_clock;
    logic [39:0] line_addr_q;
    logic [19:0] pc_hash_q;

    assign allocate = match_allocate[e];
    assign beat_here = beat_valid && (beat_entry == 6'(e));
    assign launch_here = launch_valid && (launch_entry == 6'(e));
    assign fallback_here = fallback_take && (fallback_entry == 6'(e));
    assign grant_here = grant_valid && (arrival_entry == 6'(e));
    assign arrival_here = arrival_valid && (arrival_entry == 6'(e));
    assign done_here = fill_done_valid && (fill_done_entry == 6'(e));
    assign commit_here = commit_valid && (commit_entry == 6'(e));
    assign full_held_here = full_held_valid && (full_held_entry == 6'(e));
    assign write_here = write_launch && (write_entry == 6'(e));
    assign evict_here = evict_now && (evict_pick_entry == 6'(e));
    assign falls_back = snoop_release[e] || evict_here;

    // Free the entry when nothing more can reach it
    assign complete = (make_unique[e] && granted[e] && !fallen[e]) || (&fill_done[e]);
    assign free_now = entry_valid[e] && entry_written[e] && complete && !snoop_waiting[e] && !train_down_flag[e] && !train_up_flag[e];

    // Gate the line address and PC hash
    clock_gate static_gate (
      .clock(clk),
      .enable(allocate || core_reset),
      .test_enable(scan_enable),
      .gated_clock(static_clock)
    );

    always_ff @(posedge static_clock) begin
      if (core_reset) begin
        line_addr_q <= 40'd0;
        pc_hash_q <= 20'd0;
      end else begin
        line_addr_q <= request_line_addr;
        pc_hash_q <= request_pc_hash;
      end
    end

    assign entry_line_addr[e] = line_addr_q;
    assign entry_pc_hash[e] = pc_hash_q;

    // Update the state flops
    always_ff @(posedge clk) begin
      if (core_reset) begin
        entry_valid[e] <= 1'b0;
        make_unique[e] <= 1'b0;
        launched[e] <= 1'b0;
        granted[e] <= 1'b0;
        fallen[e] <= 1'b0;
        fallback_pending[e] <= 1'b0;
        fill_arrived[e] <= 2'b00;
        fill_done[e] <= 2'b00;
        entry_committed[e] <= 1'b0;
        closed[e] <= 1'b0;
        full_held[e] <= 1'b0;
        entry_written[e] <= 1'b0;
        mask_written[e] <= 1'b0;
        pending[e] <= 4'd0;
        age[e] <= 6'd0;
        train_down_flag[e] <= 1'b0;
        train_up_flag[e] <= 1'b0;
      end else if (allocate) begin
        entry_valid[e] <= 1'b1;
        make_unique[e] <= 1'b0;
        launched[e] <= 1'b0;
        granted[e] <= 1'b0;
        fallen[e] <= 1'b0;
        fallback_pending[e] <= 1'b0;
        fill_arrived[e] <= 2'b00;
        fill_done[e] <= 2'b00;
        entry_committed[e] <= 1'b0;
        closed[e] <= 1'b0;
        full_held[e] <= 1'b0;
        entry_written[e] <= 1'b0;
        mask_written[e] <= 1'b0;
        pending[e] <= 4'd1;
        age[e] <= 6'd0;
        train_down_flag[e] <= 1'b0;
        train_up_flag[e] <= 1'b0;
      end else begin
        if (free_now) begin
          entry_valid[e] <= 1'b0;
        end
        if (launch_here) begin
          make_unique[e] <= launch_make_unique;
          launched[e] <= 1'b1;
        end
        if (grant_here) begin
          granted[e] <= 1'b1;
        end
        if (falls_back) begin
          fallen[e] <= 1'b1;
          fallback_pending[e] <= 1'b1;
          train_down_flag[e] <= 1'b1;
        end else if (fallback_here) begin
          fallback_pending[e] <= 1'b0;
        end
        if (arrival_here) begin
          fill_arrived[e][arrival_half] <= 1'b1;
        end
        if (done_here) begin
          fill_done[e][fill_done_half] <= 1'b1;
        end
        if (commit_here) begin
          entry_committed[e] <= 1'b1;
        end
        if (commit_here && commit_full) begin
          train_up_flag[e] <= 1'b1;
        end
        if (train_take[e] && !train_down_flag[e]) begin
          train_up_flag[e] <= 1'b0;
        end
        if (train_take[e] && train_down_flag[e]) begin
          train_down_flag[e] <= 1'b0;
        end
        if (full_held_here) begin
          full_held[e] <= 1'b1;
        end
        if (snoop_close[e]) begin
          closed[e] <= 1'b1;
        end
        if (write_here) begin
          entry_written[e] <= 1'b1;
        end
        if (beat_here) begin
          mask_written[e] <= 1'b1;
        end
        pending[e] <= pending[e] + 4'(match_hit[e]) - 4'(beat_here);
        if (tick && (age[e] != 6'd63)) begin
          age[e] <= age[e] + 6'd1;
        end
      end
    end

    // Derive the state seen by the other units
    assign entry_free[e] = !entry_valid[e];
    assign entry_open[e] = entry_valid[e] && !entry_committed[e] && !closed[e];
    assign entry_holds_granted[e] = entry_valid[e] && !entry_written[e] && make_unique[e] && granted[e] && !fallen[e];
    assign entry_holds_data[e] = entry_valid[e] && !entry_written[e] && (&fill_arrived[e]);

    // Allow a commit once the entry's own request has left
    // A line write must leave after the request that the L2 hides it under, so a fallback that still waits
    // for its slot holds the commit back.
    assign test_ready[e] = entry_valid[e] && !entry_committed[e] && (pending[e] == 4'd0);
    assign commit_allowed[e] = test_ready[e] && launched[e] && !fallback_pending[e];
    assign commit_ready[e] = commit_allowed[e] && (full_held[e] || (&fill_done[e]));
    assign commit_ready_full[e] = full_held[e];

    // Offer the entry for eviction
    assign evict_eligible[e] = entry_open[e] && entry_holds_granted[e] && ((age[e] > evict_age) || reserve_low);
  end

  // Pick the oldest entry that may be evicted
  // Each age bit from the top keeps only the candidates that have it, where any do.
  always_comb begin
    oldest = evict_eligible;
    for (int b = 5; b >= 0; b--) begin
      logic [ENTRIES-1:0] with_bit;
      for (int e = 0; e < ENTRIES; e++) begin
        with_bit[e] = oldest[e] && age[e][b];
      end
      if (|with_bit) begin
        oldest = with_bit;
      end
    end
  end

  always_comb begin
    oldest_entry = 6'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (oldest[e]) begin
        oldest_entry = 6'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      evict_pick_valid <= 1'b0;
      evict_pick_entry <= 6'd0;
    end else begin
      evict_pick_valid <= |oldest;
      evict_pick_entry <= oldest_entry;
    end
  end

  // Evict the pick unless a snoop or a commit comes first
  assign evict_now = evict_pick_valid && evict_eligible[evict_pick_entry] && !any_release && !(commit_valid && (commit_entry == evict_pick_entry));

  assign event_fallback_snoop = any_release;
  assign event_fallback_evict = evict_now;

  // Present one training event at a time
  // An entry's down event goes before its up event, in the order they happened.
  always_comb begin
    train_found = 1'b0;
    train_entry = 6'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (train_down_flag[e] || train_up_flag[e]) begin
        train_found = 1'b1;
        train_entry = 6'(e);
      end
    end
  end

  assign train_load = train_found && (!train_valid || train_ready);

  for (genvar e = 0; e < ENTRIES; e++) begin : train_flag
    assign train_take[e] = train_load && (train_entry == 6'(e));
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      train_valid <= 1'b0;
      train_pc_hash <= 20'd0;
      train_up <= 1'b0;
    end else if (train_load) begin
      train_valid <= 1'b1;
      train_pc_hash <= entry_pc_hash[train_entry];
      train_up <= !train_down_flag[train_entry];
    end else if (train_ready) begin
      train_valid <= 1'b0;
    end
  end

  // Check the entry rules
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(commit_valid && entry_committed[commit_entry]));
      assert (!(commit_valid && !entry_valid[commit_entry]));
      assert (!(beat_valid && !entry_valid[beat_entry]));
      assert ((snoop_release & (snoop_release - 1'b1)) == '0);
      assert (!(fallback_take && !fallback_pending[fallback_entry]));
      assert (!(commit_valid && !commit_allowed[commit_entry]));
    end
  end

endmodule
