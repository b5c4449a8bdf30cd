// Full-line store predictor

module store_predictor (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        predict_enable,
  input  logic        train_enable,
  input  logic [2:0]  threshold,
  output logic        sweep_busy,
  input  logic        lookup_valid,
  input  logic [19:0] lookup_pc_hash,
  output logic        lookup_make_unique,
  input  logic        train_up_commit,
  input  logic        train_valid,
  input  logic [19:0] train_pc_hash,
  input  logic        train_up,
  output logic        train_ready,
  output logic        train_hold
);

  localparam int BANKS = 4;
  localparam int QUEUE_DEPTH = 4;

  typedef struct packed {
    logic [19:0] pc_hash;
    logic        up;
  } training_event_t;

  // Step a way's confidence for one event
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [2:0] confidence_step(input logic [2:0] confidence, input training_event_t event_in);
    if (event_in.up) begin
      return (confidence == 3'd7) ? 3'd7 : confidence + 3'd1;
    end
    return (confidence == 3'd0) ? 3'd0 : confidence - 3'd1;
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  logic [6:0]              sweep_row;
  training_event_t         queue [QUEUE_DEPTH];
  logic [1:0]              queue_write_pointer;
  logic [1:0]              queue_read_pointer;
  logic [2:0]              queue_count;
  logic                    queue_full;
  logic                    queue_push;
  training_event_t         queue_event;
  training_event_t         head;
  logic                    lookup_request;
  logic                    lookup_written_conflict;
  logic                    t0_issue;
  logic                    t0_written_conflict;
  logic                    t0_after_t1;
  logic                    t1_valid;
  training_event_t         t1_event;
  logic                    t1_source_t2;
  logic                    t1_source_written;
  logic                    t2_valid;
  logic [8:0]              t2_set;
  logic [63:0]             t2_row;
  logic [63:0]             written_row;
  logic [BANKS-1:0]        bank_read_enable;
  logic [BANKS-1:0][6:0]   bank_read_address;
  logic [BANKS-1:0][63:0]  bank_read_data;
  logic [BANKS-1:0]        bank_write_enable;
  logic [6:0]              bank_write_address;
  // The zero bits of a row are never read.
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]             source_row;
  logic [63:0]             lookup_row;
  // verilator lint_on UNUSEDSIGNAL
  logic [63:0]             modified_row;
  logic                    lookup_active;
  logic [10:0]             lookup_tag;
  logic [1:0]              lookup_bank;
  logic                    lookup_source_written;
  logic                    lookup_hit_way0;
  logic                    lookup_hit_way1;
  logic                    hold_request;
  logic [3:0]              hold_history;
  logic [2:0]              holds_in_flight;
  logic                    backlog;
  logic [2:0]              head_wait;
  logic                    head_stalled;
  logic [6:0]              up_unread;
  logic [28:0]             up_recent_history;
  logic [4:0]              up_recent;
  logic                    up_read;
  logic                    up_dropped;
  logic                    late_hold_request;

  // Clear every set after reset
  always_ff @(posedge clk) begin
    if (core_reset) begin
      sweep_busy <= 1'b1;
      sweep_row <= 7'd0;
    end else if (sweep_busy) begin
      sweep_row <= sweep_row + 7'd1;
      sweep_busy <= (sweep_row != 7'd127);
    end
  end

  // Queue training events
  // An event that arrives while training is off is taken and dropped.
  assign queue_full = (queue_count == 3'(QUEUE_DEPTH));
  assign train_ready = !queue_full && !sweep_busy;
  assign queue_push = train_valid && train_ready && train_enable;
  assign queue_event = '{pc_hash: train_pc_hash, up: train_up};
  assign head = queue[queue_read_pointer];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue[i] <= '0;
      end
      queue_write_pointer <= 2'd0;
      queue_read_pointer <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push) begin
        queue[queue_write_pointer] <= queue_event;
        queue_write_pointer <= queue_write_pointer + 2'd1;
      end
      if (t0_issue) begin
        queue_read_pointer <= queue_read_pointer + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(t0_issue);
    end
  end

  // Count the cycles that the head of the queue has waited for its bank
  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_wait <= 3'd0;
    end else if (t0_issue || (queue_count == 3'd0)) begin
      head_wait <= 3'd0;
    end else if (!head_stalled) begin
      head_wait <= head_wait + 3'd1;
    end
  end

  assign head_stalled = (head_wait == 3'd6);

  // Request free lookup slots once the queue backs up
  // The queue backs up when it is full or its head has waited 6 cycles, and stays so until it is empty. A
  // hold frees the bank four cycles after it is requested, so a hold is requested whenever the queued events
  // and the one in front of the queue are not fewer than the holds of the last four cycles. The queue then
  // drains at one event a cycle, and a down event is read within 28 cycles of its fallback request.
  assign holds_in_flight = 3'(hold_history[0]) + 3'(hold_history[1])
                           + 3'(hold_history[2]) + 3'(hold_history[3]);
  assign hold_request = (backlog || queue_full || head_stalled) && (queue_count != 3'd0)
                        && ((queue_count + 3'(train_valid)) >= holds_in_flight);

  // Hold requests while an up event waits too long
  // Up events reach T0 in commit order, so while more of them are unread than were committed in the last 29
  // cycles, the oldest unread one was committed at least 30 cycles ago. Its line write left a cycle after the
  // commit, and a request accepted 33 cycles after that write must see it, so ready is held low from the
  // 33rd cycle after the commit until the event is read, and the free bank reads one queued event a cycle.
  // An event dropped while training is off counts as read.
  assign up_read = t0_issue && head.up;
  assign up_dropped = train_valid && train_ready && !train_enable && train_up;
  assign late_hold_request = (up_unread > 7'(up_recent));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      up_unread <= 7'd0;
      up_recent_history <= '0;
      up_recent <= 5'd0;
    end else begin
      up_unread <= up_unread + 7'(train_up_commit) - 7'(up_read) - 7'(up_dropped);
      up_recent_history <= {up_recent_history[27:0], train_up_commit};
      up_recent <= up_recent + 5'(train_up_commit) - 5'(up_recent_history[28]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      train_hold <= 1'b0;
      hold_history <= 4'd0;
      backlog <= 1'b0;
    end else begin
      train_hold <= hold_request || late_hold_request;
      hold_history <= {hold_history[2:0], hold_request || late_hold_request};
      backlog <= (backlog || queue_full || head_stalled) && (queue_count != 3'd0);
    end
  end

  // Give the bank to a lookup first
  // A read of the set that T2 writes at the same edge is skipped, and the written row is taken instead.
  assign lookup_request = lookup_valid && !sweep_busy;
  assign lookup_written_conflict = t2_valid && (t2_set == lookup_pc_hash[8:0]);
  assign t0_issue = (queue_count != 3'd0) && !(lookup_request && (lookup_pc_hash[1:0] == head.pc_hash[1:0]));
  assign t0_written_conflict = t2_valid && (t2_set == head.pc_hash[8:0]);
  assign t0_after_t1 = t1_valid && (t1_event.pc_hash[8:0] == head.pc_hash[8:0]);

  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic lookup_here;
    logic train_here;

    assign lookup_here = lookup_request && (lookup_pc_hash[1:0] == 2'(b));
    assign train_here = t0_issue && (head.pc_hash[1:0] == 2'(b));
    assign bank_read_enable[b] = (lookup_here && !lookup_written_conflict) || (train_here && !t0_written_conflict);
    assign bank_read_address[b] = lookup_here ? lookup_pc_hash[8:2] : head.pc_hash[8:2];
    assign bank_write_enable[b] = sweep_busy || (t2_valid && (t2_set[1:0] == 2'(b)));

    // Write the row whole
    // t2_row is zero from reset until the first event leaves T1, which cannot happen during the sweep, so the
    // sweep writes it without a mux.
    sram_1r1w_128x64 sram (
      .clock(clk),
      .reset(core_reset),
      .read_enable(bank_read_enable[b]),
      .read_address(bank_read_address[b]),
      .read_data(bank_read_data[b]),
      .write_enable(bank_write_enable[b]),
      .write_address(bank_write_address),
      .write_data(t2_row),
      .write_mask({64{1'b1}})
    );
  end

  assign bank_write_address = sweep_busy ? sweep_row : t2_set[8:2];

  // Advance T0 to T1
  always_ff @(posedge clk) begin
    if (core_reset) begin
      t1_valid <= 1'b0;
      t1_event <= '0;
      t1_source_t2 <= 1'b0;
      t1_source_written <= 1'b0;
    end else begin
      t1_valid <= t0_issue;
      if (t0_issue) begin
        t1_event <= head;
        t1_source_t2 <= t0_after_t1;
        t1_source_written <= t0_written_conflict;
      end
    end
  end

  // Take the newest copy of the set
  always_comb begin
    if (t1_source_t2) begin
      source_row = t2_row;
    end else if (t1_source_written) begin
      source_row = written_row;
    end else begin
      source_row = bank_read_data[t1_event.pc_hash[1:0]];
    end
  end

  // Modify the set in T1
  always_comb begin
    logic [10:0] tag;
    logic        valid0;
    logic [2:0]  confidence0;
    logic [10:0] tag0;
    logic        valid1;
    logic [2:0]  confidence1;
    logic [10:0] tag1;
    logic        replace;
    logic        match0;
    logic        match1;
    logic        victim;

    tag = t1_event.pc_hash[19:9];
    valid0 = source_row[0];
    confidence0 = source_row[3:1];
    tag0 = source_row[14:4];
    replace = source_row[15];
    valid1 = source_row[32];
    confidence1 = source_row[35:33];
    tag1 = source_row[46:36];

    match0 = valid0 && (tag0 == tag);
    match1 = valid1 && (tag1 == tag);

    // Take the invalid way when the named one is valid
    if (replace) begin
      victim = !(valid1 && !valid0);
    end else begin
      victim = valid0 && !valid1;
    end

    if (match0) begin
      confidence0 = confidence_step(confidence0, t1_event);
      replace = 1'b1;
    end else if (match1) begin
      confidence1 = confidence_step(confidence1, t1_event);
      replace = 1'b0;
    end else if (t1_event.up && victim) begin
      valid1 = 1'b1;
      tag1 = tag;
      confidence1 = 3'd1;
      replace = 1'b0;
    end else if (t1_event.up) begin
      valid0 = 1'b1;
      tag0 = tag;
      confidence0 = 3'd1;
      replace = 1'b1;
    end

    modified_row = {17'd0, tag1, confidence1, valid1, 16'd0, replace, tag0, confidence0, valid0};
  end

  // Advance T1 to T2 and keep the row written last
  always_ff @(posedge clk) begin
    if (core_reset) begin
      t2_valid <= 1'b0;
      t2_set <= 9'd0;
      t2_row <= 64'd0;
      written_row <= 64'd0;
    end else begin
      t2_valid <= t1_valid;
      if (t1_valid) begin
        t2_set <= t1_event.pc_hash[8:0];
        t2_row <= modified_row;
      end
      if (t2_valid) begin
        written_row <= t2_row;
      end
    end
  end

  // Register the lookup for M3
  always_ff @(posedge clk) begin
    if (core_reset) begin
      lookup_active <= 1'b0;
      lookup_tag <= 11'd0;
      lookup_bank <= 2'd0;
      lookup_source_written <= 1'b0;
    end else begin
      lookup_active <= lookup_request;
      lookup_tag <= lookup_pc_hash[19:9];
      lookup_bank <= lookup_pc_hash[1:0];
      lookup_source_written <= lookup_written_conflict;
    end
  end

  // Compare both ways in M3
  assign lookup_row = lookup_source_written ? written_row : bank_read_data[lookup_bank];
  assign lookup_hit_way0 = lookup_row[0] && (lookup_row[14:4] == lookup_tag) && (lookup_row[3:1] >= threshold);
  assign lookup_hit_way1 = lookup_row[32] && (lookup_row[46:36] == lookup_tag) && (lookup_row[35:33] >= threshold);
  assign lookup_make_unique = lookup_active && predict_enable && (lookup_hit_way0 || lookup_hit_way1);

endmodule
