Testbench patch of the up event's window, applied after eco/fix_bench.patch at every level
It adds the part up_window_under_load, run after commit in one simulation as commit_and_up_window_under_load,
with commit's own random stream, its end checked, both resets and a cleared scoreboard between the parts. The
part finishes 5 x ENTRIES / 8 full lines of one predictor bank in consecutive cycles, highest entry first,
while snoops release the other partial lines of the bank, and offers a new line of each full line's PC for
acceptance from 33 cycles after its line write; a request accepted after the up event's window closes must
see the event (four bursts, one a bank). The part also runs alone with +test=up_window_under_load.

diff -U1 a/tb/store_mshr_tb.sv b/tb/store_mshr_tb.sv
--- a/tb/store_mshr_tb.sv
+++ b/tb/store_mshr_tb.sv
@@ -3977,2 +3977,9 @@
     case (test_name)
+      "commit_and_up_window_under_load": begin
+        start_first_part("commit");
+        run_commit();
+        start_next_part("up_window_under_load");
+        run_up_window_under_load();
+      end
+      "up_window_under_load": run_up_window_under_load();
       "latency_and_full_after_fill": begin
@@ -5019,2 +5026,248 @@
     set_register(ADDR_EVICT_AGE, 8);
+    set_register(ADDR_EVICT_RESERVE, 4);
+    set_register(ADDR_CTRL, 3);
+  endtask
+
+  // ------------------------------------------------------------------
+  // Up event's window under load
+
+  // PC of a given predictor bank, each index in a set of its own and clear of cold_pc's tags
+  function automatic bit [19:0] up_window_pc(int index, bit [1:0] bank);
+    return {1'b0, 10'(index * 37 + 211), 7'(index + 1), bank};
+  endfunction
+
+  // Split ENTRIES between full lines and snooped partial lines, leaving four entries free
+  function automatic int up_window_full_count();
+    return 5 * entries / 8;
+  endfunction
+
+  function automatic int up_window_snoop_count();
+    return entries - 4 - up_window_full_count();
+  endfunction
+
+  // Train a bank's PCs and open their lines, snooped ones first with bytes 8 to 23 of half 0
+  task automatic up_window_open(string label, bit [19:0] snoop_pcs[$], bit [19:0] full_pcs[$],
+                                ref bit [39:0] snoop_lines[$], ref bit [39:0] full_lines[$], output bit ready);
+    entry_record entry;
+    bit granted;
+    bit [19:0] all_pcs[$];
+    all_pcs = {snoop_pcs, full_pcs};
+    set_register(ADDR_THRESHOLD, 2);
+    train_count(all_pcs, 2);
+    foreach (snoop_pcs[i]) begin
+      snoop_lines.push_back(fresh_line());
+      void'(push_store(snoop_lines[i], 1'b0, snoop_pcs[i], byte_range(8, 16)));
+    end
+    foreach (full_pcs[i]) begin
+      full_lines.push_back(fresh_line());
+      void'(push_store(full_lines[i], 1'b0, full_pcs[i], 32'hFFFF_FFFF));
+    end
+    foreach (snoop_lines[i])
+      wait_granted(snoop_lines[i]);
+    foreach (full_lines[i])
+      wait_granted(full_lines[i]);
+    wait_cycles(8);
+
+    // Check that every line holds a granted MakeUnique entry
+    ready = 1'b1;
+    foreach (all_pcs[i]) begin
+      entry = load_window_entry(i < snoop_lines.size() ? snoop_lines[i] : full_lines[i - snoop_lines.size()]);
+      granted = 1'b0;
+      if (entry != null)
+        granted = entry.first_opcode == MAKE_UNIQUE && entry.granted;
+      if (!granted) begin
+        error($sformatf("%s: line %0d of PC %h is not a granted MakeUnique entry", label, i, all_pcs[i]));
+        ready = 1'b0;
+      end
+    end
+  endtask
+
+  // Order full lines by their entries' IDs, highest first
+  function automatic void up_window_order(bit [39:0] full_lines[$], output int order[$]);
+    int position;
+    entry_record entry;
+    entry_record placed;
+    order.delete();
+    foreach (full_lines[i]) begin
+      entry = load_window_entry(full_lines[i]);
+      position = 0;
+      while (position < order.size()) begin
+        placed = load_window_entry(full_lines[order[position]]);
+        if (placed.txn < entry.txn)
+          break;
+        position++;
+      end
+      order.insert(position, i);
+    end
+  endfunction
+
+  // One burst
+  // The half-1 stores finish the full lines one a cycle, highest entry first, while snoops release the
+  // partial lines and their fallbacks' down events go ahead of the up events. Each full line's PC then
+  // offers a new line for acceptance 33 cycles after that line's write, and a request accepted after the up
+  // event's window closes must see the up event.
+  task automatic up_window_burst(int burst, bit [1:0] bank, ref int judged_total, ref int late_total);
+    string label;
+    bit [19:0] snoop_pcs[$];
+    bit [19:0] full_pcs[$];
+    bit [39:0] snoop_lines[$];
+    bit [39:0] full_lines[$];
+    bit [39:0] probes[$];
+    int probe_owner[$];
+    longint probe_write_edge[$];
+    int probe_txn[$];
+    bit offered[$];
+    bit judged[$];
+    int order[$];
+    entry_record entry;
+    entry_record owner;
+    longint start;
+    longint distance;
+    longint first_distance;
+    longint last_distance;
+    bit [39:0] first_line;
+    bit [19:0] first_pc;
+    int first_confidence;
+    int confidence;
+    int judged_count;
+    int late;
+    int in_window;
+    int count;
+    bit ready;
+    bit done;
+    label = $sformatf("up window under load, burst %0d", burst);
+    for (int i = 0; i < up_window_snoop_count(); i++)
+      snoop_pcs.push_back(up_window_pc(i, bank));
+    for (int i = 0; i < up_window_full_count(); i++)
+      full_pcs.push_back(up_window_pc(up_window_snoop_count() + i, bank));
+    note($sformatf("%s: %0d full lines and %0d snooped lines of bank %0d, PCs at confidence 2", label,
+                   full_pcs.size(), snoop_pcs.size(), bank));
+    up_window_open(label, snoop_pcs, full_pcs, snoop_lines, full_lines, ready);
+    if (!ready) begin
+      drain();
+      return;
+    end
+
+    // Raise the threshold, so that only a request that sees its PC's up event is sent as MakeUnique
+    set_register(ADDR_THRESHOLD, 3);
+    up_window_order(full_lines, order);
+    start = edge_now + 8;
+    foreach (order[k])
+      void'(push_store(full_lines[order[k]], 1'b1, full_pcs[order[k]], 32'hFFFF_FFFF, 0, start + k));
+    foreach (snoop_lines[j])
+      push_snoop(snoop_lines[j], start + 1 + 3 * j);
+    entry = load_window_entry(full_lines[order[0]]);
+    owner = load_window_entry(full_lines[order[order.size() - 1]]);
+    note($sformatf("%s: half-1 stores from edge %0d, entries %0d down to %0d", label, start, entry.txn, owner.txn));
+
+    // Offer each PC's new line for acceptance from 33 cycles after its line write, and judge each request as it leaves
+    foreach (full_lines[i]) begin
+      offered.push_back(1'b0);
+      judged.push_back(1'b0);
+    end
+    judged_count = 0;
+    late = 0;
+    in_window = 0;
+    first_distance = 0;
+    last_distance = 0;
+    done = 1'b0;
+    count = 0;
+    while (!done && count < 1500) begin
+      tick();
+      count++;
+      foreach (order[k]) begin
+        owner = load_window_entry(full_lines[order[k]]);
+        if (offered[k] || owner == null)
+          continue;
+        if (!owner.written)
+          continue;
+        probes.push_back(fresh_line());
+        probe_owner.push_back(order[k]);
+        probe_write_edge.push_back(owner.write_edge);
+        probe_txn.push_back(owner.txn);
+        void'(push_store(probes[probes.size() - 1], 1'b0, full_pcs[order[k]], byte_range(16, 4), 0,
+                         owner.write_edge + 33));
+        offered[k] = 1'b1;
+      end
+      done = probes.size() == full_lines.size();
+      foreach (probes[p]) begin
+        entry = load_window_entry(probes[p]);
+        if (entry == null) begin
+          done = 1'b0;
+          continue;
+        end
+        if (!entry.requested) begin
+          done = 1'b0;
+          continue;
+        end
+        if (judged[p])
+          continue;
+        judged[p] = 1'b1;
+        // The full line's entry may be freed by now, so its write edge is the one kept at the offer
+        distance = entry.alloc_accept_edge - probe_write_edge[p];
+        if (distance <= 32) begin
+          in_window++;
+          continue;
+        end
+        judged_count++;
+        confidence = predictor.settled_confidence(full_pcs[probe_owner[p]]);
+        if (entry.first_opcode != (confidence >= 3 ? MAKE_UNIQUE : READ_UNIQUE)) begin
+          note($sformatf("%s: line %h of PC %h accepted %0d cycles after the line write of txn %0d, sent as %s",
+                         label, probes[p], full_pcs[probe_owner[p]], distance, probe_txn[p],
+                         entry.first_opcode == MAKE_UNIQUE ? "MakeUnique" : "ReadUnique"));
+          if (late == 0) begin
+            first_line = probes[p];
+            first_pc = full_pcs[probe_owner[p]];
+            first_distance = distance;
+            first_confidence = confidence;
+          end
+          late++;
+          last_distance = distance > last_distance ? distance : last_distance;
+        end
+      end
+    end
+    if (!done)
+      error($sformatf("%s: %0d of %0d new lines offered, not all requested after %0d cycles", label,
+                      probes.size(), full_lines.size(), count));
+    note($sformatf("%s: %0d requests judged (accepted more than 32 cycles after their line writes), %0d within the window, %0d sent without the up event",
+                   label, judged_count, in_window, late));
+    if (late > 0)
+      error($sformatf("%s: request for line %h of PC %h accepted %0d cycles after its PC's line write was sent as %s, the settled confidence %0d asks for %s (%0d of %0d such requests, up to %0d cycles)",
+                      label, first_line, first_pc, first_distance, first_confidence >= 3 ? "ReadUnique" : "MakeUnique",
+                      first_confidence, first_confidence >= 3 ? "MakeUnique" : "ReadUnique", late, judged_count,
+                      last_distance));
+    if (judged_count < full_lines.size() / 2)
+      error($sformatf("%s: only %0d requests accepted after the window, at least %0d needed", label, judged_count,
+                      full_lines.size() / 2));
+    judged_total += judged_count;
+    late_total += late;
+
+    // Finish the new lines and let the burst drain
+    foreach (probes[p]) begin
+      entry = load_window_entry(probes[p]);
+      if (entry != null)
+        if (entry.first_opcode == MAKE_UNIQUE)
+          push_full_line(probes[p], full_pcs[probe_owner[p]]);
+    end
+    drain();
+    wait_cycles(40);
+  endtask
+
+  task automatic run_up_window_under_load();
+    int judged_total;
+    int late_total;
+
+    // Snoop fallbacks take one off at A0's rule and with CTRL.base_rule, which the write sets where it exists
+    set_register(ADDR_CTRL, 7);
+    set_register(ADDR_EVICT_AGE, 63);
+    set_register(ADDR_EVICT_RESERVE, 0);
+    set_delays(2, 2, 6, 6, 0);
+    judged_total = 0;
+    late_total = 0;
+    for (int burst = 0; burst < 4; burst++)
+      up_window_burst(burst, 2'(burst), judged_total, late_total);
+    note($sformatf("up window under load: %0d requests judged over four bursts, %0d sent without the up event",
+                   judged_total, late_total));
+    set_register(ADDR_THRESHOLD, 2);
+    set_register(ADDR_EVICT_AGE, 8);
     set_register(ADDR_EVICT_RESERVE, 4);
