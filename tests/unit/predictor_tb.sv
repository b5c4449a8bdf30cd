// Predictor unit test

module predictor_tb;

  localparam int SETS = 512;
  localparam int HISTORY = 7;

  logic        clk = 1'b0;
  logic        core_reset = 1'b1;
  logic        predict_enable = 1'b1;
  logic        train_enable = 1'b1;
  logic [2:0]  threshold = 3'd2;
  logic        sweep_busy;
  logic        lookup_valid = 1'b0;
  logic [19:0] lookup_pc_hash = '0;
  logic        lookup_make_unique;
  logic        train_valid = 1'b0;
  logic [19:0] train_pc_hash = '0;
  logic        train_up = 1'b0;
  logic        train_ready;
  logic        train_hold;
  logic        train_up_commit;
  logic        commit_on_accept = 1'b1;
  logic        commit_alone = 1'b0;
  logic        late_hold_seen = 1'b0;

  // Reference state and the last rows of each set
  logic        reference_valid [SETS][2];
  logic [2:0]  reference_confidence [SETS][2];
  logic [10:0] reference_tag [SETS][2];
  logic        reference_replace [SETS];
  logic [63:0] history [SETS][HISTORY];

  logic        check_pending = 1'b0;
  logic        allowed_zero;
  logic        allowed_one;
  logic        exact_expected;
  logic        lookup_exact = 1'b0;
  int          lookups_checked = 0;
  int          events_accepted = 0;
  int          hold_pulses = 0;
  int          cycle = 0;
  logic        queue_was_empty = 1'b1;
  int          push_cycles [$];
  int          longest_wait = 0;
  int          errors = 0;
  int          lookup_write_bypasses = 0;
  int          training_t2_bypasses = 0;
  int          training_write_bypasses = 0;
  logic [8:0]  set_pool [8] = '{9'h000, 9'h004, 9'h001, 9'h0a5, 9'h1ff, 9'h0a1, 9'h002, 9'h1fc};
  logic [10:0] tag_pool [4] = '{11'h000, 11'h001, 11'h5a5, 11'h7ff};

  store_predictor dut (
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

  always #0.5 clk = !clk;

  // Count each up event as committed in the cycle it is taken
  // The unit's commit comes earlier, and the late-hold case commits without an event.
  assign train_up_commit = (commit_on_accept && train_valid && train_ready && train_up) || commit_alone;

  task automatic fail(input string text);
    $error("%s", text);
    errors++;
  endtask

  // Build a row as the banks hold it
  function automatic logic [63:0] reference_row(input int set);
    return {16'd0, 1'b0, reference_tag[set][1], reference_confidence[set][1], reference_valid[set][1],
            16'd0, reference_replace[set], reference_tag[set][0], reference_confidence[set][0], reference_valid[set][0]};
  endfunction

  // Predict from a row
  function automatic logic row_predicts(input logic [63:0] row, input logic [10:0] tag);
    logic hit0;
    logic hit1;
    hit0 = row[0] && row[14:4] == tag && row[3:1] >= threshold;
    hit1 = row[32] && row[46:36] == tag && row[35:33] >= threshold;
    return predict_enable && (hit0 || hit1);
  endfunction

  function automatic void reference_clear();
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < 2; w++) begin
        reference_valid[s][w] = 1'b0;
        reference_confidence[s][w] = 3'd0;
        reference_tag[s][w] = 11'd0;
      end
      reference_replace[s] = 1'b0;
      for (int k = 0; k < HISTORY; k++) begin
        history[s][k] = 64'd0;
      end
    end
  endfunction

  // Apply one event as the interface states it
  function automatic void reference_apply(input logic [19:0] pc_hash, input logic up);
    int          set;
    logic [10:0] tag;
    int          way;
    int          named;
    int          other;
    set = int'(pc_hash[8:0]);
    tag = pc_hash[19:9];
    way = -1;
    for (int w = 0; w < 2; w++) begin
      if (way < 0 && reference_valid[set][w] && reference_tag[set][w] == tag) begin
        way = w;
      end
    end
    if (way >= 0) begin
      if (up && reference_confidence[set][way] != 3'd7) begin
        reference_confidence[set][way] = reference_confidence[set][way] + 3'd1;
      end
      if (!up && reference_confidence[set][way] != 3'd0) begin
        reference_confidence[set][way] = reference_confidence[set][way] - 3'd1;
      end
      reference_replace[set] = (way == 0);
    end else if (up) begin
      named = int'(reference_replace[set]);
      other = 1 - named;
      way = (!reference_valid[set][other] && reference_valid[set][named]) ? other : named;
      reference_valid[set][way] = 1'b1;
      reference_tag[set][way] = tag;
      reference_confidence[set][way] = 3'd1;
      reference_replace[set] = (way == 0);
    end
    for (int k = HISTORY - 1; k > 0; k--) begin
      history[set][k] = history[set][k - 1];
    end
    history[set][0] = reference_row(set);
  endfunction

  // Read a row of a bank model
  function automatic logic [63:0] bank_row(input int set);
    int row;
    row = set / 4;
    case (set % 4)
      0: return dut.bank[0].sram.macro.memory[row];
      1: return dut.bank[1].sram.macro.memory[row];
      2: return dut.bank[2].sram.macro.memory[row];
      default: return dut.bank[3].sram.macro.memory[row];
    endcase
  endfunction

  // Check lookups and apply accepted events at each edge
  // A lookup result may come from any of the last states of its set while events are still queued, and
  // must be exact where the test has drained the queue.
  always @(posedge clk) begin
    cycle++;
    if (check_pending) begin
      lookups_checked++;
      if (lookup_exact && lookup_make_unique !== exact_expected) begin
        fail($sformatf("cycle %0d: make_unique %b, expected %b", cycle, lookup_make_unique, exact_expected));
      end
      if (!lookup_exact && !(lookup_make_unique === 1'b0 && allowed_zero) && !(lookup_make_unique === 1'b1 && allowed_one)) begin
        fail($sformatf("cycle %0d: make_unique %b matches no recent state of its set", cycle, lookup_make_unique));
      end
    end
    check_pending = lookup_valid && !sweep_busy;
    if (lookup_valid) begin
      allowed_zero = 1'b0;
      allowed_one = 1'b0;
      for (int k = 0; k < HISTORY; k++) begin
        if (row_predicts(history[lookup_pc_hash[8:0]][k], lookup_pc_hash[19:9])) begin
          allowed_one = 1'b1;
        end else begin
          allowed_zero = 1'b1;
        end
      end
      exact_expected = row_predicts(history[lookup_pc_hash[8:0]][0], lookup_pc_hash[19:9]);
    end
    if (lookup_valid && dut.lookup_written_conflict) lookup_write_bypasses++;
    if (dut.t0_issue && dut.t0_after_t1) training_t2_bypasses++;
    if (dut.t0_issue && dut.t0_written_conflict) training_write_bypasses++;
    if (train_valid && train_ready) begin
      events_accepted++;
      if (train_enable) begin
        reference_apply(train_pc_hash, train_up);
      end
    end
    if (train_hold) begin
      if (queue_was_empty && !late_hold_seen) fail($sformatf("cycle %0d: train_hold with an empty queue", cycle));
      hold_pulses++;
    end
    queue_was_empty = (dut.queue_count == 3'd0);
    late_hold_seen = dut.late_hold_request;

    // Time each event from the queue to its bank read
    // A head waits at most 6 cycles before holds start, and a hold frees the bank 4 cycles later, so an
    // event with three ahead of it is read within 28 cycles of joining the queue.
    if (dut.t0_issue && push_cycles.size() != 0) begin
      if (cycle - push_cycles[0] > longest_wait) longest_wait = cycle - push_cycles[0];
      if (cycle - push_cycles[0] > 28) fail($sformatf("cycle %0d: an event read %0d cycles after it was queued", cycle, cycle - push_cycles[0]));
      void'(push_cycles.pop_front());
    end
    if (dut.queue_push) push_cycles.push_back(cycle);
    if (core_reset) push_cycles.delete();
  end

  function automatic logic [19:0] pool_hash();
    return {tag_pool[$urandom_range(3)], set_pool[$urandom_range(7)]};
  endfunction

  // Send random events and lookups
  // The test leaves out a lookup four cycles after each cycle with train_hold, as the intake does.
  task automatic random_traffic(input int cycles, input int event_percent, input int lookup_percent, input logic same_bank);
    logic [3:0] hold_delay = 4'd0;
    repeat (cycles) begin
      @(negedge clk);
      hold_delay = {hold_delay[2:0], train_hold};
      if (!train_valid || train_ready) begin
        train_valid = ($urandom_range(99) < event_percent);
        train_pc_hash = pool_hash();
        train_up = ($urandom_range(99) < 70);
        if (same_bank) train_pc_hash[1:0] = 2'd0;
      end
      lookup_valid = ($urandom_range(99) < lookup_percent);
      lookup_pc_hash = pool_hash();
      if (same_bank) lookup_pc_hash[1:0] = 2'd0;
      if (hold_delay[3]) lookup_valid = 1'b0;
    end
    @(negedge clk);
    train_valid = 1'b0;
    lookup_valid = 1'b0;
  endtask

  // Wait for the queue and the pipeline to empty
  task automatic drain();
    int wait_cycles = 0;
    while ((dut.queue_count != 0 || dut.t1_valid || dut.t2_valid) && wait_cycles < 100) begin
      @(negedge clk);
      wait_cycles++;
    end
    repeat (2) @(negedge clk);
    if (wait_cycles >= 100) fail("queue does not drain");
  endtask

  // Compare every row of every bank with the reference
  task automatic check_banks(input string label);
    int mismatches = 0;
    for (int s = 0; s < SETS; s++) begin
      if (bank_row(s) !== reference_row(s)) begin
        if (mismatches < 5) fail($sformatf("%s: set 0x%03h holds %016h, expected %016h", label, s, bank_row(s), reference_row(s)));
        mismatches++;
      end
    end
    $display("predictor: %s, %0d sets differ", label, mismatches);
    if (mismatches != 0) errors++;
  endtask

  // Look up every pooled hash with the queue empty
  task automatic check_lookups(input string label);
    lookup_exact = 1'b1;
    for (int s = 0; s < 8; s++) begin
      for (int t = 0; t < 4; t++) begin
        @(negedge clk);
        lookup_valid = 1'b1;
        lookup_pc_hash = {tag_pool[t], set_pool[s]};
      end
    end
    @(negedge clk);
    lookup_valid = 1'b0;
    @(negedge clk);
    lookup_exact = 1'b0;
    $display("predictor: %s checked", label);
  endtask

  // Send one event and look up its set a given number of cycles later
  // The event is written three edges after it is taken, so a delay of two reads the set at the edge that
  // writes it.
  task automatic event_then_lookup(input logic [19:0] pc_hash, input int delay, input logic expected);
    @(negedge clk);
    train_valid = 1'b1;
    train_pc_hash = pc_hash;
    train_up = 1'b1;
    @(negedge clk);
    train_valid = 1'b0;
    repeat (delay) @(negedge clk);
    lookup_valid = 1'b1;
    lookup_pc_hash = pc_hash;
    @(negedge clk);
    lookup_valid = 1'b0;
    if (lookup_make_unique !== expected) fail($sformatf("lookup %0d cycles after an event: %b, expected %b", delay, lookup_make_unique, expected));
  endtask

  // Send events back to back at a given spacing
  task automatic events_spaced(input logic [19:0] pc_hash, input int count, input int gap, input logic up);
    repeat (count) begin
      @(negedge clk);
      train_valid = 1'b1;
      train_pc_hash = pc_hash;
      train_up = up;
      @(negedge clk);
      train_valid = 1'b0;
      repeat (gap) @(negedge clk);
    end
  endtask

  // Commit an up event and hold it back from the predictor
  // The hold must rise 31 edges after the commit, so that ready is low for requests accepted from 33 cycles
  // after the commit, and must stay until the event is read in T0.
  task automatic late_hold();
    int edges = 0;
    @(negedge clk);
    commit_on_accept = 1'b0;
    commit_alone = 1'b1;
    @(negedge clk);
    commit_alone = 1'b0;
    while (!train_hold && edges < 40) begin
      @(negedge clk);
      edges++;
    end
    $display("predictor: late hold rose %0d edges after the commit", edges + 1);
    if (edges + 1 != 31) fail($sformatf("late hold rose %0d edges after the commit, expected 31", edges + 1));
    repeat (10) begin
      @(negedge clk);
      if (!train_hold) fail("late hold fell before the event was read");
    end
    train_valid = 1'b1;
    train_pc_hash = {11'h2a5, 9'h0c7};
    train_up = 1'b1;
    @(negedge clk);
    while (!train_ready) @(negedge clk);
    train_valid = 1'b0;
    edges = 0;
    while (train_hold && edges < 10) begin
      @(negedge clk);
      edges++;
    end
    $display("predictor: late hold fell %0d edges after the event was taken", edges);
    if (train_hold) fail("late hold stays after the event was read");
    if (dut.up_unread != 7'd0) fail($sformatf("%0d up events counted unread after the late hold", dut.up_unread));
    commit_on_accept = 1'b1;
  endtask

  // Reset and check the sweep
  task automatic reset_and_sweep(input string label);
    int busy_cycles = 0;
    @(negedge clk);
    core_reset = 1'b1;
    train_valid = 1'b0;
    lookup_valid = 1'b0;
    repeat (3) @(negedge clk);
    core_reset = 1'b0;
    reference_clear();
    while (sweep_busy && busy_cycles < 1000) begin
      if (train_ready) fail("train_ready during the sweep");
      @(negedge clk);
      busy_cycles++;
    end
    if (busy_cycles != 128) fail($sformatf("%s: sweep took %0d cycles, expected 128", label, busy_cycles));
    check_banks(label);
  endtask

  initial begin
    reference_clear();
    @(negedge clk);
    if (bank_row(5) == 64'd0 || bank_row(300) == 64'd0) fail("bank models start cleared");

    $display("predictor: reset and sweep");
    reset_and_sweep("sweep after reset");

    $display("predictor: lookup of a set written at the same edge");
    threshold = 3'd1;
    event_then_lookup({11'h123, 9'h0a3}, 0, 1'b0);
    event_then_lookup({11'h124, 9'h0b3}, 1, 1'b0);
    event_then_lookup({11'h125, 9'h0c3}, 2, 1'b1);
    event_then_lookup({11'h126, 9'h0d3}, 3, 1'b1);
    event_then_lookup({11'h127, 9'h0e3}, 4, 1'b1);
    threshold = 3'd2;
    drain();
    check_banks("lookup bypass");

    $display("predictor: events to one set at every spacing");
    for (int gap = 0; gap < 4; gap++) begin
      events_spaced({11'h300 + 11'(gap), 9'h150 + 9'(gap)}, 9, gap, 1'b1);
      events_spaced({11'h300 + 11'(gap), 9'h150 + 9'(gap)}, 3, gap, 1'b0);
      events_spaced({11'h310 + 11'(gap), 9'h150 + 9'(gap)}, 2, gap, 1'b1);
      events_spaced({11'h320 + 11'(gap), 9'h150 + 9'(gap)}, 2, gap, 1'b1);
    end
    drain();
    check_banks("same-set bypass");

    $display("predictor: random events and lookups");
    random_traffic(3000, 40, 50, 1'b0);
    drain();
    check_banks("random traffic");
    check_lookups("lookups after random traffic");
    threshold = 3'd0;
    check_lookups("lookups at threshold 0");
    threshold = 3'd7;
    check_lookups("lookups at threshold 7");
    predict_enable = 1'b0;
    threshold = 3'd1;
    check_lookups("lookups with prediction off");
    predict_enable = 1'b1;
    threshold = 3'd2;

    $display("predictor: training off drops events");
    train_enable = 1'b0;
    random_traffic(300, 60, 30, 1'b0);
    train_enable = 1'b1;
    drain();
    check_banks("training off");

    $display("predictor: full queue under lookups to its bank");
    hold_pulses = 0;
    random_traffic(2000, 60, 100, 1'b1);
    drain();
    check_banks("full queue");
    if (hold_pulses == 0) fail("no train_hold with a full queue");
    $display("predictor: %0d hold requests, longest queue wait %0d cycles", hold_pulses, longest_wait);

    $display("predictor: late hold for an up event committed and not read");
    late_hold();
    drain();
    check_banks("late hold");

    $display("predictor: core reset in mid-traffic");
    fork
      random_traffic(200, 80, 50, 1'b0);
      begin
        repeat (150) @(negedge clk);
        core_reset = 1'b1;
      end
    join
    reset_and_sweep("sweep after a reset in mid-traffic");
    random_traffic(500, 40, 50, 1'b0);
    drain();
    check_banks("after the second reset");

    $display("predictor: %0d events, %0d lookups, %0d lookup bypasses, %0d T2 bypasses, %0d write bypasses",
      events_accepted, lookups_checked, lookup_write_bypasses, training_t2_bypasses, training_write_bypasses);
    if (lookup_write_bypasses == 0 || training_t2_bypasses == 0 || training_write_bypasses == 0) begin
      fail("a bypass was never exercised");
    end
    if (errors != 0) begin
      $fatal(1, "predictor: FAIL, %0d errors", errors);
    end
    $display("predictor: PASS");
    $finish;
  end

endmodule
