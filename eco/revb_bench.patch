diff -ru a/tb/store_mshr_ref.sv b/tb/store_mshr_ref.sv
--- a/tb/store_mshr_ref.sv
+++ b/tb/store_mshr_ref.sv
@@ -205,10 +205,12 @@
   localparam int REORDER_CYCLES = 40;
 
   // One training event as seen at the ports
+  // A down event's cause is set once the snoop answers are known, before the event is folded in.
   class training_event;
     longint edge_number = 0;
     bit [19:0] pc = '0;
     bit up = 1'b0;
+    bit snoop = 1'b0;
     bit applied = 1'b0;
   endclass
 
@@ -217,11 +219,22 @@
     predictor_set sets[SETS];
     bit uncertain[SETS];
     training_event pending[$];
+    bit revision_b = 1'b0;
 
-    function new();
+    function new(bit revision_b_rule = 1'b0);
+      revision_b = revision_b_rule;
       clear();
     endfunction
 
+    // Confidence taken off by a down event
+    // Revision A takes one off for every fallback. Revision B keeps the confidence for a snoop and takes
+    // two off for an eviction.
+    function int down_step(training_event event_record);
+      if (!revision_b)
+        return 1;
+      return event_record.snoop ? 0 : 2;
+    endfunction
+
     function void clear();
       for (int s = 0; s < SETS; s++) begin
         sets[s] = '0;
@@ -234,7 +247,7 @@
       return earlier != 0 && edge_number - longint'(earlier) <= REORDER_CYCLES;
     endfunction
 
-    static function predictor_set apply(predictor_set state, bit [19:0] pc, bit up, longint edge_number);
+    static function predictor_set apply(predictor_set state, bit [19:0] pc, bit up, int step, longint edge_number);
       bit [10:0] tag;
       int hit;
       int way;
@@ -250,11 +263,10 @@
           if (state.low[hit] != 3'd7 && !near(state.last_down[hit], edge_number))
             state.low[hit] = state.low[hit] + 3'd1;
           state.last_up[hit] = 32'(edge_number);
-        end else begin
-          if (state.low[hit] != 3'd0)
-            state.low[hit] = state.low[hit] - 3'd1;
-          if (state.high[hit] != 3'd0 && !near(state.last_up[hit], edge_number))
-            state.high[hit] = state.high[hit] - 3'd1;
+        end else if (step > 0) begin
+          state.low[hit] = (int'(state.low[hit]) > step) ? state.low[hit] - 3'(step) : 3'd0;
+          if (!near(state.last_up[hit], edge_number))
+            state.high[hit] = (int'(state.high[hit]) > step) ? state.high[hit] - 3'(step) : 3'd0;
           state.last_down[hit] = 32'(edge_number);
         end
         state.replace = (hit == 0);
@@ -271,7 +283,7 @@
         state.last_up[way] = 32'(edge_number);
         state.last_down[way] = '0;
         state.replace = (way == 0);
-      end else begin
+      end else if (step > 0) begin
         state.miss_down = 32'(edge_number);
         state.miss_down_tag = tag;
       end
@@ -289,14 +301,16 @@
     endfunction
 
     // Log an event in launch order
-    function void add_event(longint edge_number, bit [19:0] pc, bit up, bit applied);
+    function training_event add_event(longint edge_number, bit [19:0] pc, bit up, bit snoop, bit applied);
       training_event event_record;
       event_record = new();
       event_record.edge_number = edge_number;
       event_record.pc = pc;
       event_record.up = up;
+      event_record.snoop = snoop;
       event_record.applied = applied;
       pending.push_back(event_record);
+      return event_record;
     endfunction
 
     function void mark_uncertain(bit [19:0] pc);
@@ -308,7 +322,7 @@
       while (pending.size() > 0 && pending[0].edge_number <= accept_edge - 33) begin
         if (pending[0].applied)
           sets[pending[0].pc[8:0]] = apply(sets[pending[0].pc[8:0]], pending[0].pc, pending[0].up,
-                                           pending[0].edge_number);
+                                           down_step(pending[0]), pending[0].edge_number);
         void'(pending.pop_front());
       end
     endfunction
@@ -336,7 +350,7 @@
         state = sets[set_index];
         foreach (window[i])
           if (subset[i])
-            state = apply(state, window[i].pc, window[i].up, window[i].edge_number);
+            state = apply(state, window[i].pc, window[i].up, down_step(window[i]), window[i].edge_number);
         if (state.ambiguous)
           return 2'b11;
         result |= predicts(state, pc, enable, threshold);
@@ -344,13 +358,29 @@
       return result;
     endfunction
 
+    // Lowest and highest confidence of a PC once every event is applied, or -1 for a PC without a way
+    function void settled_range(bit [19:0] pc, output int low, output int high);
+      predictor_set state;
+      state = sets[pc[8:0]];
+      foreach (pending[i])
+        if (pending[i].applied && pending[i].pc[8:0] == pc[8:0])
+          state = apply(state, pending[i].pc, pending[i].up, down_step(pending[i]), pending[i].edge_number);
+      low = -1;
+      high = -1;
+      for (int w = 0; w < 2; w++)
+        if (state.valid[w] && state.tag[w] == pc[19:9]) begin
+          low = state.low[w];
+          high = state.high[w];
+        end
+    endfunction
+
     // Highest confidence of a PC once every event is applied
     function int settled_confidence(bit [19:0] pc);
       predictor_set state;
       state = sets[pc[8:0]];
       foreach (pending[i])
         if (pending[i].applied && pending[i].pc[8:0] == pc[8:0])
-          state = apply(state, pending[i].pc, pending[i].up, pending[i].edge_number);
+          state = apply(state, pending[i].pc, pending[i].up, down_step(pending[i]), pending[i].edge_number);
       for (int w = 0; w < 2; w++)
         if (state.valid[w] && state.tag[w] == pc[19:9])
           return state.high[w];
@@ -569,6 +599,7 @@
     bit freed = 1'b0;
     longint freed_edge = 0;
     bit released = 1'b0;
+    training_event down_event = null;
     longint release_snoop_edge = 0;
     bit latency_pending = 1'b0;
     bit age_flagged = 1'b0;
diff -ru a/tb/store_mshr_tb.sv b/tb/store_mshr_tb.sv
--- a/tb/store_mshr_tb.sv
+++ b/tb/store_mshr_tb.sv
@@ -141,6 +141,7 @@
 
   // Run settings
   string test_name = "";
+  string training_rule = "";
   int seed = 0;
   real period_ns = 0.0;
   real high_ns = 0.0;
@@ -627,7 +628,7 @@
       error($sformatf("line %h (txn %0d): %0d edges from its last beat to wr_valid, bound 6", entry.line, entry.txn, latency));
   endfunction
 
-  function automatic void log_training(longint edge_number, bit [19:0] pc, bit up);
+  function automatic training_event log_training(longint edge_number, bit [19:0] pc, bit up, bit snoop = 1'b0);
     config_values values[$];
     bit any_on;
     bit any_off;
@@ -641,8 +642,8 @@
         any_off = 1'b1;
     if (any_on && any_off)
       predictor.mark_uncertain(pc);
-    predictor.add_event(edge_number, pc, up, any_on);
-    trace($sformatf("training %s pc %h set %0d", up ? "up" : "down", pc, pc[8:0]));
+    trace($sformatf("training %s pc %h set %0d", up ? "up" : (snoop ? "down, snoop" : "down"), pc, pc[8:0]));
+    return predictor.add_event(edge_number, pc, up, snoop, any_on);
   endfunction
 
   // Line write launched at this edge
@@ -745,7 +746,7 @@
       end else begin
         registers.count(CNT_FULL_LINES);
       end
-      log_training(edge_now, entry.stores[0].pc, 1'b1);
+      void'(log_training(edge_now, entry.stores[0].pc, 1'b1));
     end
 
     if (entry.requested)
@@ -773,7 +774,8 @@
   function automatic void run_opcode_checks();
     config_values values[$];
     bit [1:0] allowed;
-    while (check_accept.size() > 0 && check_accept[0] + 9 <= edge_now) begin
+    // A snoop answer that names a fallback's cause may come two edges after the fallback request.
+    while (check_accept.size() > 0 && check_accept[0] + 12 <= edge_now) begin
       registers.possible(check_accept[0], values);
       allowed = '0;
       foreach (values[i])
@@ -874,7 +876,7 @@
     registers.count(CNT_FALLBACK_EVICT);
     if (entry.released)
       registers.count(CNT_FALLBACK_EVICT, -1);
-    log_training(edge_now, entry.pc, 1'b0);
+    entry.down_event = log_training(edge_now, entry.pc, 1'b0, entry.released);
 
     // Check an eviction against its age and the reserve
     fallback_edges.push_back(edge_now);
@@ -1014,6 +1016,8 @@
         else begin
           target.released = 1'b1;
           target.release_snoop_edge = s;
+          if (target.down_event != null)
+            target.down_event.snoop = 1'b1;
           registers.count(CNT_FALLBACK_SNOOP);
           if (target.fell_back)
             registers.count(CNT_FALLBACK_EVICT, -1);
@@ -3795,6 +3799,560 @@
     set_register(ADDR_EVICT_AGE, 8);
   endtask
 
+
+  // ------------------------------------------------------------------
+  // Training by fallback cause
+
+  localparam int CAUSE_UP = 0;
+  localparam int CAUSE_SNOOP = 1;
+  localparam int CAUSE_EVICT = 2;
+
+  int trigger_latency[3];
+
+  function automatic string cause_name(int cause);
+    case (cause)
+      CAUSE_UP: return "line write";
+      CAUSE_SNOOP: return "snoop";
+      default: return "eviction";
+    endcase
+  endfunction
+
+  // Confidence after one event under the bench's rule
+  function automatic int stepped(int confidence, int cause);
+    int step;
+    if (cause == CAUSE_UP)
+      return (confidence == 7) ? 7 : confidence + 1;
+    step = predictor.revision_b ? ((cause == CAUSE_SNOOP) ? 0 : 2) : 1;
+    return (confidence > step) ? confidence - step : 0;
+  endfunction
+
+  function automatic entry_record newest_entry(bit [39:0] line);
+    if (!lines.exists(line) || lines[line].entries.size() == 0)
+      return null;
+    return lines[line].entries[lines[line].entries.size() - 1];
+  endfunction
+
+  // Cause of an entry's down event, or of its up event if it has no down event, or -1
+  function automatic int cause_of(entry_record entry);
+    if (entry == null)
+      return -1;
+    if (entry.fell_back)
+      return entry.released ? CAUSE_SNOOP : CAUSE_EVICT;
+    if (entry.written && entry.cover_all)
+      return CAUSE_UP;
+    return -1;
+  endfunction
+
+  // Apply an entry's events in their order: a fallen-back entry whose stores still covered the line gives
+  // an up event after its down event.
+  function automatic int trained_by(int confidence, entry_record entry);
+    if (entry.fell_back)
+      confidence = stepped(confidence, entry.released ? CAUSE_SNOOP : CAUSE_EVICT);
+    if (entry.written && entry.cover_all)
+      confidence = stepped(confidence, CAUSE_UP);
+    return confidence;
+  endfunction
+
+  // A PC in a set of its own that no other case trains
+  function automatic bit [19:0] cause_pc(int index);
+    return {11'(index * 53 + 700), 9'(index * 29 + 11)};
+  endfunction
+
+  // An untrained PC in the same bank as another and in a set of its own
+  function automatic bit [19:0] bank_pc(bit [19:0] pc);
+    bit [19:0] other;
+    other = cold_pc();
+    other[1:0] = pc[1:0];
+    if (other[8:0] == pc[8:0])
+      other[8:2] = ~other[8:2];
+    return other;
+  endfunction
+
+  // Check the opcode of a line's newest request
+  function automatic void expect_opcode(bit [39:0] line, bit opcode, string label);
+    entry_record entry;
+    entry = newest_entry(line);
+    if (entry == null || !entry.requested)
+      error($sformatf("%s: line %h has no L2 request", label, line));
+    else if (entry.first_opcode != opcode)
+      error($sformatf("%s: line %h requested %s, expected %s", label, line,
+                      entry.first_opcode == MAKE_UNIQUE ? "MakeUnique" : "ReadUnique",
+                      opcode == MAKE_UNIQUE ? "MakeUnique" : "ReadUnique"));
+  endfunction
+
+  // Send a full line of a PC and check its opcode; its write trains the PC up
+  task automatic probe_line(bit [19:0] pc, bit opcode, string label);
+    bit [39:0] line;
+    line = fresh_line();
+    push_full_line(line, pc);
+    wait_requested(line);
+    expect_opcode(line, opcode, label);
+    drain();
+    wait_cycles(40);
+  endtask
+
+  // Pin a PC's confidence with two probe lines
+  // The first probe must see ReadUnique at a threshold one above the value, and the second MakeUnique at
+  // the value that the first left, so a confidence one off in either direction fails. Both train up.
+  task automatic pin_confidence(bit [19:0] pc, int confidence, string label);
+    int low;
+    int high;
+    predictor.settled_range(pc, low, high);
+    note($sformatf("%s: PC %h expected at confidence %0d, model %0d to %0d", label, pc, confidence, low, high));
+    if (confidence < low || confidence > high)
+      error($sformatf("%s: the predictor model holds confidence %0d to %0d for PC %h, the case expects %0d", label,
+                      low, high, pc, confidence));
+    if (confidence < 7) begin
+      set_register(ADDR_THRESHOLD, confidence + 1);
+      probe_line(pc, READ_UNIQUE, $sformatf("%s, threshold %0d", label, confidence + 1));
+      confidence = stepped(confidence, CAUSE_UP);
+    end
+    set_register(ADDR_THRESHOLD, confidence);
+    probe_line(pc, MAKE_UNIQUE, $sformatf("%s, threshold %0d", label, confidence));
+    set_register(ADDR_THRESHOLD, 1);
+  endtask
+
+  // Confidence that the two probes of a pin leave
+  function automatic int pinned(int confidence);
+    return (confidence < 7) ? stepped(stepped(confidence, CAUSE_UP), CAUSE_UP) : 7;
+  endfunction
+
+  // Open a partial MakeUnique entry of a PC and wait for its grant
+  task automatic open_granted(bit [19:0] pc, bit [39:0] line, string label);
+    void'(push_store(line, 1'b0, pc, 32'hFFFF_FFFF));
+    wait_requested(line);
+    expect_opcode(line, MAKE_UNIQUE, label);
+    wait_granted(line);
+  endtask
+
+  // One fallback of a PC's partial line, by a snoop or by age
+  // The entry's record is kept, because the scoreboard lets go of it once the entry is freed.
+  task automatic fall_back(bit [19:0] pc, int cause, string label);
+    bit [39:0] line;
+    entry_record entry;
+    line = fresh_line();
+    open_granted(pc, line, label);
+    entry = newest_entry(line);
+    if (cause == CAUSE_SNOOP) begin
+      push_snoop(line, edge_now + 1);
+      wait_fell_back(line);
+    end else begin
+      set_register(ADDR_EVICT_AGE, 0);
+      wait_fell_back(line);
+      set_register(ADDR_EVICT_AGE, 63);
+    end
+    drain();
+    wait_cycles(40);
+    if (cause_of(entry) != cause)
+      error($sformatf("%s: line %h fell back by %s", label, line, cause_name(cause_of(entry))));
+  endtask
+
+  // Trigger one training event of a prepared entry
+  function automatic void trigger_cause(int cause, bit [39:0] line, bit [19:0] pc);
+    case (cause)
+      CAUSE_UP: void'(push_store(line, 1'b1, pc, 32'hFFFF_FFFF));
+      CAUSE_SNOOP: push_snoop(line, edge_now + 1);
+      default: void'(axi_write(ADDR_EVICT_AGE, 0));
+    endcase
+  endfunction
+
+  // Lines and entry records of the every-entry cases
+  // The records are kept, because the scoreboard lets go of an entry once it is freed.
+  bit [39:0] every_lines[$];
+  entry_record every_entries[$];
+
+  // Every kept entry is in the given state: 1 granted, 2 fallen back, 3 written
+  task automatic wait_every(int state, string label, int least = 0, int limit = 600);
+    int count;
+    int done;
+    count = 0;
+    done = 0;
+    if (least == 0)
+      least = every_entries.size();
+    while (done < least && count < limit) begin
+      tick();
+      count++;
+      done = 0;
+      foreach (every_entries[i])
+        if (state == 1 ? every_entries[i].granted : state == 2 ? every_entries[i].fell_back : every_entries[i].written)
+          done++;
+    end
+    if (done < least)
+      error($sformatf("%s: %0d of %0d entries reached state %0d within %0d cycles", label, done, least, state, limit));
+  endtask
+
+  // Send a line of each PC, with its fills held if asked, and keep its entry once requested
+  task automatic open_every_entry(bit [19:0] pcs[$], bit full, string label);
+    int count;
+    every_lines.delete();
+    every_entries.delete();
+    foreach (pcs[k]) begin
+      every_lines.push_back(fresh_line());
+      if (full) begin
+        lines[every_lines[k]].hold_fills = 1'b1;
+        push_full_line(every_lines[k], pcs[k]);
+      end else begin
+        void'(push_store(every_lines[k], k[0], pcs[k], byte_range(0, 8)));
+      end
+    end
+    foreach (every_lines[k]) begin
+      count = 0;
+      while (!line_requested(every_lines[k]) && count < 600) begin
+        tick();
+        count++;
+      end
+      every_entries.push_back(newest_entry(every_lines[k]));
+      if (every_entries[k] == null)
+        error($sformatf("%s: line %h has no entry", label, every_lines[k]));
+    end
+  endtask
+
+  // Check that every kept entry sent the given opcode
+  function automatic void expect_every(bit opcode, string label);
+    foreach (every_lines[k])
+      expect_opcode(every_lines[k], opcode, label);
+  endfunction
+
+  // Training from every entry
+  // Each entry in turn holds a line of each PC, so an entry whose cause or up flag is lost or inverted
+  // leaves its PC one step off, which the next probes at that PC's threshold show.
+  task automatic run_every_entry();
+    bit [19:0] pcs[$];
+    int confidence;
+    for (int k = 0; k < entries; k++)
+      pcs.push_back(cause_pc(100 + k));
+    set_delays(4, 4, 6, 6, 0);
+
+    // Hold all but the last line's fills until the last line is in, since a full unit takes no request
+    note("training: every entry writes full lines of each PC, four rounds with the fills held");
+    for (int round = 0; round < 4; round++) begin
+      open_every_entry(pcs, 1'b1, "line writes from every entry");
+      wait_every(3, "line writes from every entry", entries - 1);
+      release_all_held(edge_now + 2);
+      wait_every(3, "line writes from every entry");
+      drain();
+    end
+    wait_cycles(40);
+    confidence = 4;
+
+    note("training: every entry falls back by a snoop");
+    set_register(ADDR_THRESHOLD, confidence);
+    open_every_entry(pcs, 1'b0, "snoop from every entry");
+    expect_every(MAKE_UNIQUE, "snoop from every entry");
+    wait_every(1, "snoop from every entry");
+    foreach (every_lines[k])
+      push_snoop(every_lines[k], edge_now + 1 + k);
+    wait_every(2, "snoop from every entry");
+    drain();
+    wait_cycles(40);
+    confidence = stepped(confidence, CAUSE_SNOOP);
+
+    note("training: every entry falls back by an eviction");
+    set_register(ADDR_THRESHOLD, confidence);
+    open_every_entry(pcs, 1'b0, "eviction from every entry");
+    expect_every(MAKE_UNIQUE, "eviction from every entry");
+    wait_every(1, "eviction from every entry");
+    set_register(ADDR_EVICT_AGE, 0);
+    wait_every(2, "eviction from every entry");
+    set_register(ADDR_EVICT_AGE, 63);
+    drain();
+    wait_cycles(40);
+    confidence = stepped(confidence, CAUSE_EVICT);
+
+    note("training: every PC probed one step above its confidence");
+    set_register(ADDR_THRESHOLD, confidence + 1);
+    open_every_entry(pcs, 1'b0, "probe after the fallbacks");
+    expect_every(READ_UNIQUE, "probe after the fallbacks");
+    drain();
+    set_register(ADDR_THRESHOLD, 1);
+  endtask
+
+  // An up flag set in the cycle of a lower entry's snoop release
+  // Held lines fill every entry, and the lines of entries ENTRIES - 4, ENTRIES - 3 and ENTRIES - 1 are let
+  // go, so the pair takes the first two and a third stays free for the line's second half. The lower
+  // entry's down event is picked first, and the up flag must wait for the next pick. The snoop and the
+  // line write are placed by their measured delays, and one of the two gaps sets both flags in one cycle.
+  task automatic run_entry_pair(int gap, int index);
+    bit [19:0] pcs[$];
+    bit [19:0] snoop_pc;
+    bit [19:0] up_pc;
+    bit [39:0] snoop_line;
+    bit [39:0] up_line;
+    entry_record snoop_entry;
+    entry_record up_entry;
+    int delay;
+    string label;
+    label = $sformatf("snoop in entry %0d and line write in entry %0d, shown %0d cycles apart", entries - 4,
+                      entries - 3, gap);
+    note($sformatf("training: %s", label));
+    snoop_pc = cause_pc(160 + 2 * index);
+    up_pc = cause_pc(161 + 2 * index);
+    pcs = '{snoop_pc, up_pc};
+    set_delays(4, 4, 6, 6, 0);
+    train_count(pcs, 4);
+
+    // Fill every entry with a held line, then let three go
+    pcs.delete();
+    for (int k = 0; k < entries; k++)
+      pcs.push_back(cold_pc());
+    every_lines.delete();
+    every_entries.delete();
+    foreach (pcs[k]) begin
+      every_lines.push_back(fresh_line());
+      lines[every_lines[k]].hold_fills = 1'b1;
+      void'(push_store(every_lines[k], 1'b0, pcs[k], byte_range(0, 8)));
+    end
+    wait_all_requested(every_lines);
+    foreach (every_lines[k])
+      every_entries.push_back(newest_entry(every_lines[k]));
+    // Free the lower entry first, so that it is the one offered to the next request
+    foreach (every_entries[k])
+      if (every_entries[k].txn == entries - 4)
+        release_fills(every_lines[k], edge_now + 2);
+    wait_cycles(40);
+    foreach (every_entries[k])
+      if (every_entries[k].txn == entries - 3 || every_entries[k].txn == entries - 1)
+        release_fills(every_lines[k], edge_now + 2 + k % 2);
+    wait_cycles(40);
+
+    // Open the pair's entries
+    snoop_line = fresh_line();
+    open_granted(snoop_pc, snoop_line, label);
+    snoop_entry = newest_entry(snoop_line);
+    up_line = fresh_line();
+    open_granted(up_pc, up_line, label);
+    up_entry = newest_entry(up_line);
+    if (snoop_entry.txn != entries - 4 || up_entry.txn != entries - 3)
+      error($sformatf("%s: the pair took entries %0d and %0d", label, snoop_entry.txn, up_entry.txn));
+    wait_cycles(4);
+
+    // Trigger both, the line write shown the gap after the fallback request
+    delay = trigger_latency[CAUSE_SNOOP] - trigger_latency[CAUSE_UP] + gap;
+    if (delay >= 0) begin
+      trigger_cause(CAUSE_SNOOP, snoop_line, snoop_pc);
+      wait_cycles(delay);
+      trigger_cause(CAUSE_UP, up_line, up_pc);
+    end else begin
+      trigger_cause(CAUSE_UP, up_line, up_pc);
+      wait_cycles(-delay);
+      trigger_cause(CAUSE_SNOOP, snoop_line, snoop_pc);
+    end
+    wait_cycles(40);
+    release_all_held(edge_now + 2);
+    drain();
+    wait_cycles(40);
+    pin_confidence(snoop_pc, trained_by(4, snoop_entry), label);
+    pin_confidence(up_pc, trained_by(4, up_entry), label);
+  endtask
+
+  // Wait for the start of an age step
+  // The eviction search drops a pick that spans a step, and configuration writes cross to cfg_clk, so an
+  // eviction's delay after its trigger repeats only from the same phase of both.
+  task automatic align_to_age_step();
+    while ((edge_now - core_release_edge) % 16 != 0)
+      tick();
+  endtask
+
+  // Measure each trigger's delay to what the ports show of it
+  // The pairs below are placed by these delays, so that a change in the configuration, snoop or store path
+  // that moves a trigger does not move the pairs off their cases. An eviction and a snoop show as the
+  // fallback request, a line write as the write.
+  task automatic measure_triggers();
+    bit [19:0] pcs[$];
+    bit [19:0] pc;
+    bit [39:0] line;
+    entry_record entry;
+    longint start;
+    int count;
+    for (int cause = 0; cause < 3; cause++) begin
+      pc = cause_pc(30 + cause);
+      pcs = '{pc};
+      set_delays(4, 4, 6, 6, 0);
+      train_count(pcs, 4);
+      line = fresh_line();
+      open_granted(pc, line, "trigger delay");
+      entry = newest_entry(line);
+      wait_cycles(20);
+      align_to_age_step();
+      start = edge_now;
+      trigger_cause(cause, line, pc);
+      count = 0;
+      while (!(cause == CAUSE_UP ? entry.written : entry.fell_back) && count < 200) begin
+        tick();
+        count++;
+      end
+      if (count >= 200)
+        error($sformatf("trigger delay: no %s within 200 cycles", cause_name(cause)));
+      trigger_latency[cause] = int'((cause == CAUSE_UP ? entry.write_edge : entry.fallback_edge) - start);
+      note($sformatf("trigger delay: %s shows %0d cycles after its trigger", cause_name(cause),
+                     trigger_latency[cause]));
+      set_register(ADDR_EVICT_AGE, 63);
+      drain();
+      wait_cycles(40);
+    end
+  endtask
+
+  // Two entries of one PC give events of one set in cycles close together
+  // The PC starts at confidence 4, where no order of two events reaches a limit, so the pair must leave the
+  // value that the two events give far apart. The second trigger shows the given cycles after the first,
+  // and allocating requests of another PC in the same bank, from the given cycles around the first's
+  // showing, may hold the first event in T0 for a few cycles.
+  task automatic run_pair(int first, int second, int gap, int hold_start, int hold_cycles, int index);
+    bit [19:0] pc;
+    bit [19:0] other_pc;
+    bit [39:0] pair_lines[2];
+    entry_record pair_entries[2];
+    bit [19:0] pcs[$];
+    int confidence;
+    string label;
+    int delay;
+    pc = cause_pc(40 + index);
+    other_pc = bank_pc(pc);
+    delay = trigger_latency[first] - trigger_latency[second] + gap;
+    if (delay < 0)
+      error($sformatf("pair %0d: the second trigger would have to go first", index));
+    label = $sformatf("%s then %s, shown %0d cycles apart", cause_name(first), cause_name(second), gap);
+    note($sformatf("training: pair %0d, %s", index, label));
+    pcs.push_back(pc);
+    set_delays(4, 4, 6, 6, 0);
+    train_count(pcs, 4);
+    confidence = 4;
+
+    // Open both entries, the first an age step older, so that an eviction takes it first
+    for (int k = 0; k < 2; k++) begin
+      pair_lines[k] = fresh_line();
+      open_granted(pc, pair_lines[k], label);
+      pair_entries[k] = newest_entry(pair_lines[k]);
+      if (k == 0)
+        wait_cycles(16);
+    end
+
+    // Let both entries pass an age step, so that an age limit of zero evicts them at once
+    wait_cycles(20);
+
+    // Trigger both events, with allocating requests in the same bank around them
+    align_to_age_step();
+    for (int k = 0; k < hold_cycles; k++)
+      void'(push_store(fresh_line(), 1'b0, other_pc, byte_range(0, 8), 0,
+                       edge_now + trigger_latency[first] + hold_start + k));
+    trigger_cause(first, pair_lines[0], pc);
+    wait_cycles(delay);
+    trigger_cause(second, pair_lines[1], pc);
+    wait_cycles(40);
+    set_register(ADDR_EVICT_AGE, 63);
+    drain();
+    wait_cycles(40);
+
+    // Step the confidence by the causes seen, which an eviction may have taken from the second entry
+    for (int k = 0; k < 2; k++) begin
+      if (cause_of(pair_entries[k]) < 0)
+        error($sformatf("%s: line %h gave no training event", label, pair_lines[k]));
+      confidence = trained_by(confidence, pair_entries[k]);
+    end
+    if (cause_of(pair_entries[0]) != first || cause_of(pair_entries[1]) != second)
+      note($sformatf("%s: causes seen %s, %s", label, cause_name(cause_of(pair_entries[0])),
+                     cause_name(cause_of(pair_entries[1]))));
+    pin_confidence(pc, confidence, label);
+  endtask
+
+  typedef int pair_step[5];
+
+  task automatic run_training();
+    pair_step pair_plan[$];
+    bit [19:0] pcs[$];
+    bit [19:0] pc;
+    int confidence;
+    int index;
+    set_delays(2, 6, 2, 10, 2);
+    set_register(ADDR_EVICT_AGE, 63);
+    set_register(ADDR_EVICT_RESERVE, 0);
+    set_register(ADDR_THRESHOLD, 1);
+
+    note("training: snoop fallbacks alone");
+    pc = cause_pc(0);
+    pcs = '{pc};
+    train_count(pcs, 4);
+    confidence = 4;
+    for (int k = 0; k < 3; k++) begin
+      fall_back(pc, CAUSE_SNOOP, "snoop fallback");
+      confidence = stepped(confidence, CAUSE_SNOOP);
+    end
+    pin_confidence(pc, confidence, "after three snoop fallbacks");
+
+    note("training: eviction fallbacks alone");
+    pc = cause_pc(1);
+    pcs = '{pc};
+    train_count(pcs, 5);
+    confidence = 5;
+    for (int k = 0; k < 2; k++) begin
+      fall_back(pc, CAUSE_EVICT, "eviction");
+      confidence = stepped(confidence, CAUSE_EVICT);
+    end
+    pin_confidence(pc, confidence, "after two evictions");
+
+    note("training: saturation at zero");
+    pc = cause_pc(2);
+    pcs = '{pc};
+    train_count(pcs, 1);
+    confidence = 1;
+    fall_back(pc, CAUSE_EVICT, "eviction at confidence 1");
+    confidence = stepped(confidence, CAUSE_EVICT);
+    pin_confidence(pc, confidence, "after an eviction at confidence 1");
+    confidence = pinned(confidence);
+    fall_back(pc, CAUSE_EVICT, "eviction at confidence 2");
+    confidence = stepped(confidence, CAUSE_EVICT);
+    pin_confidence(pc, confidence, "after an eviction at confidence 2");
+    pc = cause_pc(3);
+    pcs = '{pc};
+    train_count(pcs, 1);
+    confidence = 1;
+    fall_back(pc, CAUSE_SNOOP, "snoop at confidence 1");
+    confidence = stepped(confidence, CAUSE_SNOOP);
+    pin_confidence(pc, confidence, "after a snoop at confidence 1");
+
+    note("training: saturation at seven");
+    pc = cause_pc(4);
+    pcs = '{pc};
+    train_count(pcs, 9);
+    confidence = 7;
+    pin_confidence(pc, confidence, "after nine line writes");
+    fall_back(pc, CAUSE_SNOOP, "snoop at confidence 7");
+    confidence = stepped(confidence, CAUSE_SNOOP);
+    fall_back(pc, CAUSE_EVICT, "eviction at confidence 7");
+    confidence = stepped(confidence, CAUSE_EVICT);
+    pin_confidence(pc, confidence, "after a snoop and an eviction at confidence 7");
+
+    run_every_entry();
+
+    // Each row is the first trigger, the second, the cycles from the first's showing to the second's, and
+    // the start and length of the same-bank requests. The rows send each ordered pair of causes through T0
+    // one cycle apart (the T1 bypass) and two cycles apart (the written-row bypass), and in the eviction and
+    // snoop row at 0 the snoop holds the eviction off in its cycle. The bench cannot see T0, so a change of
+    // the training pipeline's own timing can move a row off its case without failing.
+    note("training: two events of one set back to back, for every pair of causes");
+    measure_triggers();
+    for (int gap = -2; gap < 0; gap++)
+      run_entry_pair(gap, gap + 2);
+    pair_plan = '{
+      '{CAUSE_UP, CAUSE_UP, 0, 0, 0}, '{CAUSE_UP, CAUSE_UP, 2, 0, 0},
+      '{CAUSE_UP, CAUSE_SNOOP, 1, 0, 0}, '{CAUSE_UP, CAUSE_SNOOP, 3, 0, 0},
+      '{CAUSE_UP, CAUSE_SNOOP, 4, 0, 0}, '{CAUSE_UP, CAUSE_SNOOP, 0, 0, 0},
+      '{CAUSE_SNOOP, CAUSE_SNOOP, 0, 0, 0}, '{CAUSE_SNOOP, CAUSE_SNOOP, 2, 0, 0},
+      '{CAUSE_EVICT, CAUSE_UP, -4, 0, 0}, '{CAUSE_EVICT, CAUSE_UP, -3, 0, 0},
+      '{CAUSE_EVICT, CAUSE_UP, -1, 0, 0}, '{CAUSE_EVICT, CAUSE_UP, 0, 0, 0},
+      '{CAUSE_EVICT, CAUSE_SNOOP, -2, 0, 0}, '{CAUSE_EVICT, CAUSE_SNOOP, -1, 0, 0},
+      '{CAUSE_EVICT, CAUSE_SNOOP, 0, 0, 0}, '{CAUSE_EVICT, CAUSE_SNOOP, 1, 0, 0},
+      '{CAUSE_EVICT, CAUSE_SNOOP, 2, 0, 0},
+      '{CAUSE_EVICT, CAUSE_EVICT, 0, -4, 10}, '{CAUSE_EVICT, CAUSE_EVICT, 0, -3, 6},
+      '{CAUSE_EVICT, CAUSE_EVICT, 0, -5, 8}
+    };
+    index = 0;
+    foreach (pair_plan[i]) begin
+      run_pair(pair_plan[i][0], pair_plan[i][1], pair_plan[i][2], pair_plan[i][3], pair_plan[i][4], index);
+      index++;
+    end
+  endtask
+
   // ------------------------------------------------------------------
   // Start, run, finish
 
@@ -3896,9 +4454,13 @@
     quarter_ns = period_ns / 4.0;
     rng = new(seed * 7919 + test_name.len());
     flush_axi();
-    predictor = new();
+    if (!$value$plusargs("rule=%s", training_rule))
+      training_rule = "b0";
+    if (training_rule != "a0" && training_rule != "b0")
+      error($sformatf("unknown training rule %s", training_rule));
+    predictor = new(training_rule == "b0");
     registers = new(48);
-    $display("run %s seed %0d period %0.3f ns", test_name, seed, period_ns);
+    $display("run %s seed %0d period %0.3f ns, training rule %s", test_name, seed, period_ns, training_rule);
 
     // Stop a run whose cycle loop no longer advances
     fork
@@ -3926,6 +4488,17 @@
       "random": run_random();
       "protocol": run_protocol();
       "snoop_stream": run_snoop_stream();
+      "training": run_training();
+      "predictor_training": begin
+        run_predictor();
+        drain();
+        note("training: the core domain is reset, so the training cases start from a cleared predictor");
+        assert_core_reset();
+        wait_cycles(8);
+        release_core_reset();
+        wait_ready();
+        run_training();
+      end
       default: error($sformatf("unknown run %s", test_name));
     endcase
     finish_run();
