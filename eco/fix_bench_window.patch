diff -ru a/tb/store_mshr_tb.sv b/tb/store_mshr_tb.sv
--- a/tb/store_mshr_tb.sv
+++ b/tb/store_mshr_tb.sv
@@ -3977,2 +3977,3 @@
     case (test_name)
+      "window_under_load": run_window_under_load();
       "workload": run_workload();
@@ -3997,2 +3998,265 @@
 
+  // ------------------------------------------------------------------
+  // Down event's window under load
+
+  // PC of a given predictor bank, each index in a set of its own
+  function automatic bit [19:0] load_window_pc(int index, bit [1:0] bank);
+    return {11'(index * 89 + 613), 7'(index + 72), bank};
+  endfunction
+
+  // Request of a given entry's line, or null before the request
+  function automatic entry_record load_window_entry(bit [39:0] line);
+    if (!lines.exists(line))
+      return null;
+    if (lines[line].entries.size() == 0)
+      return null;
+    return lines[line].entries[lines[line].entries.size() - 1];
+  endfunction
+
+  // One case of the run
+  // Eight entries of one bank's PCs finish their lines with beats in eight consecutive cycles, so that eight up
+  // events are raised back to back, and the probed entry above them falls back by a snoop or an eviction
+  // a few cycles later. From the first of those beats on, a store that allocates in the same bank is
+  // offered in every cycle, and the last eight carry the probed PC. Every request of the probed PC accepted
+  // more than 32 cycles after the fallback request must see the down event.
+  task automatic load_window_case(bit by_snoop, int offset, bit [19:0] probe_pc, bit [19:0] pcs[$], bit [19:0] other_pc);
+    string label;
+    bit [39:0] leader;
+    bit [39:0] placeholders[$];
+    bit [39:0] group[$];
+    bit [39:0] probes[$];
+    bit [39:0] victim;
+    bit [19:0] filler_pc;
+    entry_record victim_entry;
+    entry_record entry;
+    store_record joins[$];
+    store_record stream[$];
+    longint start;
+    longint first_beat;
+    longint launch_edge;
+    longint write_edge;
+    longint effect_edge;
+    int age_limit;
+    int count;
+    int in_window;
+    int after;
+    int wrong;
+    longint first_wrong;
+    longint last_wrong;
+    int confidence;
+    bit probes_pushed;
+    bit probes_done;
+    bit age_written;
+    bit expect_read;
+    label = by_snoop ? $sformatf("window under load, snoop at offset %0d", offset)
+                     : $sformatf("window under load, eviction at offset %0d", offset);
+    note($sformatf("%s: probe PC %h, eight PCs of bank %0d", label, probe_pc, probe_pc[1:0]));
+    set_register(ADDR_CTRL, by_snoop ? 7 : 3);
+    set_delays(2, 2, 2, 2, 0);
+
+    // Bring the probe PC to the threshold, so that one down event drops it below at A0's rule
+    push_full_line(fresh_line(), probe_pc);
+    push_full_line(fresh_line(), probe_pc);
+    drain();
+    wait_cycles(40);
+
+    // Open the probed entry above eight entries that are then freed, so that it is older than the eight
+    // entries that reuse them. A line of an untrained PC whose data is held takes the entry on offer first,
+    // so that the entries that follow it are taken lowest first.
+    leader = fresh_line();
+    lines[leader].hold_fills = 1'b1;
+    void'(push_store(leader, 1'b0, other_pc, byte_range(0, 8)));
+    foreach (pcs[k]) begin
+      placeholders.push_back(fresh_line());
+      void'(push_store(placeholders[k], 1'b0, pcs[k], 32'hFFFF_FFFF));
+    end
+    victim = fresh_line();
+    void'(push_store(victim, 1'b0, probe_pc, byte_range(0, 8)));
+    foreach (placeholders[k])
+      void'(push_store(placeholders[k], 1'b1, pcs[k], 32'hFFFF_FFFF));
+    wait_granted(victim);
+    release_fills(leader, edge_now + 2);
+    victim_entry = load_window_entry(victim);
+    if (victim_entry == null) begin
+      error($sformatf("%s: the probed line was not requested", label));
+      drain();
+      return;
+    end
+    if (victim_entry.first_opcode != MAKE_UNIQUE) begin
+      error($sformatf("%s: the probed line was not sent as MakeUnique", label));
+      drain();
+      return;
+    end
+    count = 0;
+    while ((live_entries > 1 || edge_now < victim_entry.alloc_accept_edge + 80) && count < 800) begin
+      tick();
+      count++;
+    end
+
+    // Open the eight lines with half 0 written and their grants in
+    leader = fresh_line();
+    lines[leader].hold_fills = 1'b1;
+    void'(push_store(leader, 1'b0, other_pc, byte_range(0, 8)));
+    foreach (pcs[k]) begin
+      group.push_back(fresh_line());
+      void'(push_store(group[k], 1'b0, pcs[k], 32'hFFFF_FFFF));
+    end
+    foreach (group[k])
+      wait_granted(group[k]);
+    release_fills(leader, edge_now + 2);
+    wait_cycles(40);
+    foreach (group[k]) begin
+      entry = load_window_entry(group[k]);
+      if (entry == null)
+        error($sformatf("%s: line %0d of the eight was not requested", label, k));
+      else if (entry.first_opcode != MAKE_UNIQUE || entry.txn > victim_entry.txn)
+        error($sformatf("%s: line %0d of the eight is txn %0d (%s), the probed entry txn %0d; the case needs MakeUnique entries below it",
+                        label, k, entry.txn, entry.first_opcode == MAKE_UNIQUE ? "MakeUnique" : "ReadUnique",
+                        victim_entry.txn));
+      else if (k == 0)
+        note($sformatf("%s: the eight lines from txn %0d, the probed line in txn %0d, allocated %0d cycles before them",
+                       label, entry.txn, victim_entry.txn, entry.alloc_accept_edge - victim_entry.alloc_accept_edge));
+    end
+
+    // Finish the eight lines in consecutive cycles, with stores of the bank behind them
+    hold_data = 1'b1;
+    start = edge_now + 16;
+    foreach (group[k])
+      joins.push_back(push_store(group[k], 1'b1, pcs[k], 32'hFFFF_FFFF, 0, start));
+    if (by_snoop)
+      push_snoop(victim, start + offset);
+
+    // An eviction comes once EVICT_AGE drops below the probed entry's age and stays above the eight entries'
+    write_edge = start + offset - 10;
+    age_limit = int'((write_edge - victim_entry.alloc_accept_edge) / 16) - 1;
+    age_written = 1'b0;
+    effect_edge = 0;
+    launch_edge = 0;
+    probes_pushed = 1'b0;
+    probes_done = 1'b0;
+    count = 0;
+    while (!probes_done && count < 1200) begin
+      if (req_queue.size() < 2 && !probes_pushed) begin
+        if (launch_edge != 0 && edge_now >= launch_edge + 26) begin
+          for (int i = 0; i < 8; i++) begin
+            probes.push_back(fresh_line());
+            stream.push_back(push_store(probes[i], 1'b0, probe_pc, byte_range(0, 8)));
+          end
+          probes_pushed = 1'b1;
+        end else begin
+          filler_pc = cold_pc();
+          filler_pc[1:0] = probe_pc[1:0];
+          stream.push_back(push_store(fresh_line(), 1'b0, filler_pc, byte_range(8, 8), 0, start));
+        end
+      end
+      if (!by_snoop && !age_written && edge_now + 1 >= write_edge) begin
+        void'(axi_write(ADDR_EVICT_AGE, age_limit));
+        age_written = 1'b1;
+      end
+      tick();
+      count++;
+      if (age_written && effect_edge == 0 && registers.current.evict_age == 6'(age_limit))
+        effect_edge = edge_now;
+      if (launch_edge == 0 && victim_entry.fell_back) begin
+        launch_edge = victim_entry.fallback_edge;
+        if (!by_snoop)
+          void'(axi_write(ADDR_EVICT_AGE, 63));
+      end
+      if (probes_pushed) begin
+        probes_done = 1'b1;
+        foreach (probes[i]) begin
+          entry = load_window_entry(probes[i]);
+          if (entry == null)
+            probes_done = 1'b0;
+          else if (!entry.requested)
+            probes_done = 1'b0;
+        end
+      end
+    end
+    axi_wait();
+    first_beat = joins[0].accept_edge;
+    if (!probes_done) begin
+      error($sformatf("%s: the probe PC's stores were not all requested", label));
+    end else if (!victim_entry.fell_back || victim_entry.released != by_snoop) begin
+      error($sformatf("%s: the probed entry did not fall back by its cause", label));
+    end else begin
+      if (by_snoop)
+        note($sformatf("%s: up beats from edge %0d, snoop accepted at edge %0d, fallback request at edge %0d", label,
+                       first_beat, victim_entry.release_snoop_edge, launch_edge));
+      else
+        note($sformatf("%s: up beats from edge %0d, EVICT_AGE changed at edge %0d, fallback request at edge %0d",
+                       label, first_beat, effect_edge, launch_edge));
+      note($sformatf("%s: %0d stores of the bank accepted from edge %0d to %0d", label, stream.size(),
+                     stream[0].accept_edge, stream[stream.size() - 1].accept_edge));
+
+      // Judge the probe PC's requests by their acceptance edges
+      confidence = predictor.settled_confidence(probe_pc);
+      expect_read = confidence < 2;
+      in_window = 0;
+      after = 0;
+      wrong = 0;
+      first_wrong = 0;
+      last_wrong = 0;
+      foreach (probes[i]) begin
+        entry = load_window_entry(probes[i]);
+        if (entry.alloc_accept_edge <= launch_edge + 32) begin
+          in_window++;
+          continue;
+        end
+        after++;
+        if (entry.first_opcode != (expect_read ? READ_UNIQUE : MAKE_UNIQUE)) begin
+          if (wrong == 0)
+            first_wrong = entry.alloc_accept_edge - launch_edge;
+          last_wrong = entry.alloc_accept_edge - launch_edge;
+          wrong++;
+        end
+      end
+      if (wrong > 0)
+        error($sformatf("%s: %0d requests of the probe PC accepted %0d to %0d cycles after the fallback request were sent as %s, the settled confidence %0d asks for %s",
+                        label, wrong, first_wrong, last_wrong, expect_read ? "MakeUnique" : "ReadUnique", confidence,
+                        expect_read ? "ReadUnique" : "MakeUnique"));
+      note($sformatf("%s: probe PC at confidence %0d after the down event, %0d requests within the window and %0d after it, each after it to be sent as %s",
+                     label, confidence, in_window, after, expect_read ? "ReadUnique" : "MakeUnique"));
+      if (after < 2)
+        error($sformatf("%s: only %0d requests of the probe PC after the window, at least 2 needed", label, after));
+    end
+
+    // Let the held data in and finish the probe PC's open lines
+    hold_data = 1'b0;
+    release_all_held(edge_now + 2);
+    foreach (probes[i]) begin
+      entry = load_window_entry(probes[i]);
+      if (entry != null)
+        if (entry.first_opcode == MAKE_UNIQUE)
+          push_full_line(probes[i], probe_pc);
+    end
+    drain();
+    wait_cycles(40);
+  endtask
+
+  task automatic run_window_under_load();
+    bit [19:0] pcs[$];
+    bit [1:0] bank;
+    bank = 2'd1;
+    for (int i = 0; i < 8; i++)
+      pcs.push_back(load_window_pc(i, bank));
+
+    // A snoop takes one off at A0's rule and with CTRL.base_rule, and nothing at B0's, so the snoop cases set
+    // CTRL.base_rule where it exists. An eviction takes one or two off at every rule, so the eviction cases
+    // leave it clear. Bit 2 of CTRL reads 0 and ignores writes where it does not exist.
+    set_register(ADDR_THRESHOLD, 2);
+    set_register(ADDR_EVICT_AGE, 63);
+    set_register(ADDR_EVICT_RESERVE, 0);
+    note("window under load: eight PCs trained to confidence 2, each case adds two up events");
+    set_delays(2, 2, 2, 2, 0);
+    train_count(pcs, 2);
+    for (int offset = 2; offset <= 4; offset++) begin
+      load_window_case(1'b1, offset, load_window_pc(10 + offset, bank), pcs, load_window_pc(30, 2'd3));
+      load_window_case(1'b0, 2 * offset - 4, load_window_pc(20 + offset, bank), pcs, load_window_pc(30, 2'd3));
+    end
+    set_register(ADDR_EVICT_AGE, 8);
+    set_register(ADDR_EVICT_RESERVE, 4);
+    set_register(ADDR_CTRL, 3);
+  endtask
+
 endmodule
