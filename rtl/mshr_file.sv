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
  input  logic [ENTRIES-1:0]       candidate,
  input  logic [ENTRIES-1:0]       allocated,

  // Requests launched at the next edge
  input  logic                     launch_valid,
  input  logic [5:0]               launch_entry,
  input  logic                     launch_make_unique,
  input  logic                     fallback_take,
  input  logic [5:0]               fallback_entry,

  // Beat written at the next edge
  input  logic                     beat_valid,
  input  logic [ENTRIES-1:0]       beat_onehot,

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
  input  logic [ENTRIES-1:0]       commit_onehot,
  input  logic [ENTRIES-1:0]       line_testing,
  input  logic                     full_held_valid,
  input  logic [5:0]               full_held_entry,
  input  logic                     write_launch,
  input  logic [5:0]               write_entry,

  // Snoops
  input  logic [ENTRIES-1:0]       snoop_release,
  input  logic                     release_possible,
  input  logic [ENTRIES-1:0]       snoop_close,
  input  logic [ENTRIES-1:0]       snoop_waiting,

  // Entry state
  output logic [ENTRIES-1:0][39:0] entry_line_addr,
  output logic [ENTRIES-1:0]       entry_valid,
  output logic [ENTRIES-1:0]       entry_open,
  output logic [ENTRIES-1:0]       entry_open_held,
  output logic [ENTRIES-1:0]       entry_idle,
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
  output logic                     close_hold,

  // Training events
  output logic                     train_valid,
  output logic [19:0]              train_pc_hash,
  output logic                     train_up,
  input  logic                     train_ready,

  output logic                     event_fallback_snoop,
  output logic                     event_fallback_evict,
  output logic                     train_up_commit
);

  logic [ENTRIES-1:0][19:0] entry_pc_hash;
  logic [ENTRIES-1:0]       make_unique;
  logic [ENTRIES-1:0]       launched;
  logic [ENTRIES-1:0]       granted;
  logic [ENTRIES-1:0]       fallen;
  logic [ENTRIES-1:0][1:0]  fill_arrived;
  logic [ENTRIES-1:0][1:0]  fill_done;
  logic [ENTRIES-1:0]       closed;
  logic [ENTRIES-1:0]       match_closed;
  logic [ENTRIES-1:0]       full_held;
  logic [ENTRIES-1:0][3:0]  pending;
  logic [ENTRIES-1:0][3:0]  pending_now;
  logic [ENTRIES-1:0]       valid_q;
  logic [ENTRIES-1:0][6:0]  age;
  logic [ENTRIES-1:0]       train_down_flag;
  logic [ENTRIES-1:0]       train_up_flag;
  logic [ENTRIES-1:0]       evict_eligible;
  logic [ENTRIES-1:0]       train_take;
  logic [3:0]               tick_count;
  logic                     tick;
  logic [3:0]               tick_history;
  logic                     search_stale;
  logic                     reserve_low;
  logic [ENTRIES-1:0]       evict_candidates;
  logic [ENTRIES-1:0]       evict_older;
  logic [ENTRIES-1:0]       evict_old;
  logic [ENTRIES-1:0]       evict_oldest;
  logic [ENTRIES-1:0]       evict_lowest;
  logic [ENTRIES-1:0]       evict_vector;
  logic                     evict_now;
  logic                     train_load;
  logic [ENTRIES-1:0]       train_down_pool;
  logic                     train_down_any;
  logic                     up_push;
  logic [5:0]               up_push_entry;
  logic                     up_queue_clock;
  logic [ENTRIES-1:0][5:0]  up_queue;
  logic [5:0]               up_write_pointer;
  logic [5:0]               up_read_pointer;
  logic [6:0]               up_count;
  logic                     up_pop;
  logic [5:0]               up_head_entry;
  logic [ENTRIES-1:0]       up_head;
  logic [ENTRIES-1:0]       train_pick;
  logic                     train_pick_valid;
  logic [19:0]              train_next_pc_hash;
  logic                     train_next_up;
  logic                     any_release;

  // Keep the candidates with the highest age in a range of bits
  function automatic logic [ENTRIES-1:0] keep_oldest(input logic [ENTRIES-1:0] candidates, input int high, input int low);
    logic [ENTRIES-1:0] kept;
    logic [ENTRIES-1:0] with_bit;
    kept = candidates;
    for (int b = high; b >= low; b--) begin
      for (int e = 0; e < ENTRIES; e++) begin
        with_bit[e] = kept[e] && age[e][b];
      end
      if (|with_bit) begin
        kept = with_bit;
      end
    end
    return kept;
  endfunction

  // Keep the lowest candidate
  function automatic logic [ENTRIES-1:0] lowest_of(input logic [ENTRIES-1:0] candidates);
    return candidates & (~candidates + 1'b1);
  endfunction

  // Count the age steps
  assign tick = (tick_count == 4'd15);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tick_count <= 4'd0;
      tick_history <= 4'd0;
    end else begin
      tick_count <= tick_count + 4'd1;
      tick_history <= {tick_history[2:0], tick};
    end
  end

  assign reserve_low = (free_entries < 7'(evict_reserve));
  assign any_release = |snoop_release;

  // Hold each entry
  for (genvar e = 0; e < ENTRIES; e++) begin : entry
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
    logic [3:0] pending_join;
    logic [3:0] pending_stay;
    logic [3:0] pending_next;
    logic [39:0] line_addr_q;
    logic [19:0] pc_hash_q;

    assign beat_here = beat_valid && beat_onehot[e];
    assign launch_here = launch_valid && (launch_entry == 6'(e));
    assign fallback_here = fallback_take && (fallback_entry == 6'(e));
    assign grant_here = grant_valid && (arrival_entry == 6'(e));
    assign arrival_here = arrival_valid && (arrival_entry == 6'(e));
    assign done_here = fill_done_valid && (fill_done_entry == 6'(e));
    assign commit_here = commit_onehot[e];
    assign full_held_here = full_held_valid && (full_held_entry == 6'(e));
    assign write_here = write_launch && (write_entry == 6'(e));
    assign evict_here = evict_vector[e];
    assign falls_back = snoop_release[e] || evict_here;

    // Take the allocation from the match result register
    // An entry allocated at the last edge is valid and has its first pending beat from this cycle on.
    assign entry_valid[e] = valid_q[e] || allocated[e];
    assign pending_now[e] = allocated[e] ? 4'd1 : pending[e];

    // Count pending beats
    // Both sums are formed before the match result, which then only selects one.
    assign pending_stay = pending_now[e] - 4'(beat_here);
    assign pending_join = pending_now[e] + 4'd1 - 4'(beat_here);
    assign pending_next = match_hit[e] ? pending_join : pending_stay;

    // Free the entry when nothing more can reach it
    assign complete = (make_unique[e] && granted[e] && !fallen[e]) || (&fill_done[e]);
    assign free_now = entry_valid[e] && entry_written[e] && complete && !snoop_waiting[e] && !train_down_flag[e] && !train_up_flag[e];

    // Gate the line address and PC hash
    // The free entry offered to the match stage loads the request's fields in every cycle it is offered,
    // whether or not the request allocates it, so the gate's enable is a register and stays out of the
    // match stage's loop. A free entry's fields are read by nobody.
    clock_gate static_gate (
      .clock(clk),
      .enable(candidate[e] || core_reset),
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
    // Freeing clears the whole state, so an allocation only sets the valid flag and counts its beat. This
    // keeps the allocation's fan-out, which ends the match stage's loop, to a few flops.
    always_ff @(posedge clk) begin
      if (core_reset || free_now) begin
        valid_q[e] <= 1'b0;
        make_unique[e] <= 1'b0;
        launched[e] <= 1'b0;
        granted[e] <= 1'b0;
        fallen[e] <= 1'b0;
        fallback_pending[e] <= 1'b0;
        fill_arrived[e] <= 2'b00;
        fill_done[e] <= 2'b00;
        entry_committed[e] <= 1'b0;
        closed[e] <= 1'b0;
        match_closed[e] <= 1'b0;
        full_held[e] <= 1'b0;
        entry_written[e] <= 1'b0;
        mask_written[e] <= 1'b0;
        pending[e] <= 4'd0;
        age[e] <= 7'd0;
        train_down_flag[e] <= 1'b0;
        train_up_flag[e] <= 1'b0;
      end else begin
        if (allocated[e]) begin
          valid_q[e] <= 1'b1;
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
        // The match stage sees a snoop's close one cycle late, so that ready is already low for the first
        // request that allocates a new entry behind it.
        match_closed[e] <= closed[e];
        if (write_here) begin
          entry_written[e] <= 1'b1;
        end
        if (beat_here) begin
          mask_written[e] <= 1'b1;
        end
        pending[e] <= pending_next;
        // The age stops at 64, one step past the largest EVICT_AGE, so that every limit can be exceeded.
        if (tick && valid_q[e] && !age[e][6]) begin
          age[e] <= age[e] + 7'd1;
        end
      end
    end

    // Derive the state seen by the other units
    assign entry_idle[e] = !valid_q[e];
    assign entry_open[e] = entry_valid[e] && !entry_committed[e] && !match_closed[e];
    assign entry_open_held[e] = valid_q[e] && !entry_committed[e] && !match_closed[e];
    assign entry_holds_granted[e] = valid_q[e] && !entry_written[e] && make_unique[e] && granted[e] && !fallen[e];
    assign entry_holds_data[e] = valid_q[e] && !entry_written[e] && (&fill_arrived[e]);

    // Allow a commit once the entry's own request has left
    // A line write must leave after the request that the L2 hides it under, so a fallback that still waits
    // for its slot holds the commit back.
    // An entry allocated at the last edge has a pending beat, so these take the registered flags alone.
    assign test_ready[e] = valid_q[e] && !entry_committed[e] && (pending[e] == 4'd0);
    assign commit_allowed[e] = test_ready[e] && launched[e] && !fallback_pending[e];
    assign commit_ready[e] = commit_allowed[e] && (full_held[e] || (&fill_done[e]));
    assign commit_ready_full[e] = full_held[e];

    // Offer the entry for eviction
    assign evict_eligible[e] = entry_open[e] && entry_holds_granted[e] && ((age[e] > 7'(evict_age)) || reserve_low);
  end

  // Hold ready low while an entry closed by a snoop waits for its line write
  // A request that misses such an entry allocates a new one, whose L2 request must not leave before that
  // line write and must still meet its own latency bound. The write may wait on late beats, on a fill
  // write or on the commit from the entry state, so every closed entry holds ready until it is written.
  assign close_hold = (|snoop_close) || (|(closed & ~entry_written));

  // Pick the oldest entry that may be evicted
  // Each age bit from the top keeps only the candidates that have it, where any do. The search takes the
  // seven bits over three registered stages, and the lowest entry is taken in a fourth, and the eviction checks its pick again.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      evict_candidates <= '0;
      evict_older <= '0;
      evict_old <= '0;
      evict_oldest <= '0;
      evict_lowest <= '0;
    end else begin
      evict_candidates <= evict_eligible;
      evict_older <= keep_oldest(evict_candidates, 6, 4);
      evict_old <= keep_oldest(evict_older, 3, 2);
      evict_oldest <= keep_oldest(evict_old, 1, 0);
      evict_lowest <= lowest_of(evict_oldest);
    end
  end

  // Evict the pick unless a snoop may release an entry or its line is being tested
  // A commit overrides an eviction, and a commit can only come from the line's test in this cycle, so a
  // tested line waits for the next cycle. The age and reserve conditions are taken from the registered
  // candidates, the state that a snoop or commit changes from the entry's flops.
  // Drop a pick whose search spanned an age step
  // The search stages read the live ages, and a step between the first and the third stage carries into
  // higher bits that an earlier stage has already judged, which can rank a younger entry first.
  assign search_stale = tick_history[2] || tick_history[3];
  assign evict_vector = (release_possible || search_stale ? '0 : evict_lowest) & evict_candidates & entry_open_held & entry_holds_granted & ~line_testing;
  assign evict_now = |evict_vector;

  // Register the fallback events for the counters
  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_fallback_snoop <= 1'b0;
      event_fallback_evict <= 1'b0;
    end else begin
      event_fallback_snoop <= any_release;
      event_fallback_evict <= evict_now;
    end
  end

  // Queue up events in commit order
  // Each entry's up event is queued once, when the entry commits full, and the entry is not freed until the
  // event leaves the pick, so the queue holds at most ENTRIES events. The commit is registered first to keep
  // its late decision off the queue's write enables. Every slot is reset, so that no slot's value is left to
  // a start state.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      up_push <= 1'b0;
      up_push_entry <= 6'd0;
    end else begin
      up_push <= commit_valid && commit_full;
      up_push_entry <= commit_entry;
    end
  end

  assign train_up_commit = up_push;

  clock_gate up_queue_gate (
    .clock(clk),
    .enable(up_push || core_reset),
    .test_enable(scan_enable),
    .gated_clock(up_queue_clock)
  );

  always_ff @(posedge up_queue_clock) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (core_reset) begin
        up_queue[i] <= 6'd0;
      end else if (up_write_pointer == 6'(i)) begin
        up_queue[i] <= up_push_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      up_write_pointer <= 6'd0;
      up_read_pointer <= 6'd0;
      up_count <= 7'd0;
    end else begin
      if (up_push) begin
        up_write_pointer <= (up_write_pointer == 6'(ENTRIES - 1)) ? 6'd0 : up_write_pointer + 6'd1;
      end
      if (up_pop) begin
        up_read_pointer <= (up_read_pointer == 6'(ENTRIES - 1)) ? 6'd0 : up_read_pointer + 6'd1;
      end
      up_count <= up_count + 7'(up_push) - 7'(up_pop);
    end
  end

  // Read the head slot
  // The mux is written out over the slots, so that a pointer past the last slot reads zero instead of an
  // unknown value.
  always_comb begin
    up_head_entry = 6'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (up_read_pointer == 6'(i)) begin
        up_head_entry = up_queue[i];
      end
    end
  end

  assign up_head = ENTRIES'(1) << up_head_entry;

  // Present one training event at a time
  // The event is picked a cycle ahead as a one-hot vector, which selects its PC hash. The pick holds until
  // the event register takes it, and the next pick leaves the held entry out, so the predictor's ready only
  // chooses between two registered values. A down event's window closes 32 cycles after its fallback
  // request, so the event is picked only once that request has left, and then ahead of every up event.
  // Down events go lowest entry first and up events in commit order. An entry commits only after its
  // fallback request has left, so its down event goes before its up event.
  assign train_load = train_pick_valid && (!train_valid || train_ready);
  assign train_take = train_load ? train_pick : '0;
  assign train_down_pool = train_down_flag & ~fallback_pending & ~(train_pick_valid ? train_pick : '0);
  assign train_down_any = |train_down_pool;
  assign up_pop = (!train_pick_valid || train_load) && !train_down_any && (up_count != 7'd0);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      train_pick <= '0;
      train_pick_valid <= 1'b0;
    end else if (!train_pick_valid || train_load) begin
      train_pick <= train_down_any ? lowest_of(train_down_pool) : (up_pop ? up_head : '0);
      train_pick_valid <= train_down_any || up_pop;
    end
  end

  always_comb begin
    train_next_pc_hash = 20'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      train_next_pc_hash = train_next_pc_hash | (train_pick[e] ? entry_pc_hash[e] : 20'd0);
    end
  end

  assign train_next_up = !(|(train_pick & train_down_flag));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      train_valid <= 1'b0;
      train_pc_hash <= 20'd0;
      train_up <= 1'b0;
    end else if (train_load) begin
      train_valid <= 1'b1;
      train_pc_hash <= train_next_pc_hash;
      train_up <= train_next_up;
    end else if (train_ready) begin
      train_valid <= 1'b0;
    end
  end

  // Check the entry rules
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(commit_valid && entry_committed[commit_entry]));
      assert (!(commit_valid && !entry_valid[commit_entry]));
      assert (!(beat_valid && ((beat_onehot & ~entry_valid) != '0)));
      assert ((snoop_release & (snoop_release - 1'b1)) == '0);
      assert (!(evict_now && commit_valid && evict_vector[commit_entry]));
      assert (!(fallback_take && !fallback_pending[fallback_entry]));
      assert ((candidate & entry_valid) == '0);
      assert ((allocated & valid_q) == '0);
      assert (!(commit_valid && !commit_allowed[commit_entry]));
      assert (!(up_push && !up_pop && (up_count == 7'(ENTRIES))));
      assert (!(up_pop && ((up_head & train_up_flag) == '0)));
    end
  end

endmodule
