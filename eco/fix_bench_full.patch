Testbench patch of the full_after_fill run, applied after the level's own testbench patches
The run sweeps a store that completes a line around the ReadUnique data of its entry, for a first ReadUnique
and for the fallback of a MakeUnique released by a snoop, and checks each line write full by its stores
against CNT_FULL_LINES and against a later request of the same PC.

diff -U1 a/tb/store_mshr_tb.sv b/tb/store_mshr_tb.sv
--- a/tb/store_mshr_tb.sv
+++ b/tb/store_mshr_tb.sv
@@ -3977,2 +3977,3 @@
     case (test_name)
+      "full_after_fill": run_full_after_fill();
       "workload": run_workload();
@@ -3997,2 +3998,235 @@
 
+  // Cases of the full_after_fill run
+  bit [19:0] fill_case_pcs[$];
+  string fill_case_names[$];
+  int fill_case_full_writes[$];
+  int fill_case_counted[$];
+
+  // Read CNT_FULL_LINES
+  task automatic read_full_lines(output longint value);
+    axi_operation op;
+    op = axi_read(ADDR_COUNTER_BASE + 12'(4 * CNT_FULL_LINES));
+    axi_wait();
+    value = op.read_data;
+  endtask
+
+  // One line that a store to one half completes around the ReadUnique data of its entry
+  // The entry's ReadUnique is its first request, or the fallback of a MakeUnique that a snoop released. Its two
+  // data beats arrive on consecutive edges, the first 2 edges after the ReadUnique. The completing store is
+  // accepted offset edges after the second data beat, or, where snoop_gap is not negative, snoop_gap edges after
+  // the snoop.
+  task automatic full_after_fill_case(bit fetch, bit half, bit first_data_half, int offset, int snoop_gap,
+                                      bit [19:0] pc, ref longint counted);
+    bit [39:0] line;
+    string name;
+    longint snoop_edge;
+    longint data_edge;
+    longint value;
+    int waited;
+    int writes;
+    int full_writes;
+    bit fetched;
+    store_record completing;
+    entry_record entry;
+    line = fresh_line();
+    if (fetch)
+      name = $sformatf("ReadUnique entry of line %h, data of half %0d first, store to half %0d", line, first_data_half,
+                       half);
+    else
+      name = $sformatf("snooped MakeUnique entry of line %h, data of half %0d first, store to half %0d", line,
+                       first_data_half, half);
+    if (snoop_gap >= 0)
+      name = $sformatf("%s %0d edges after the snoop", name, snoop_gap);
+    else
+      name = $sformatf("%s %0d edges after the second data beat", name, offset);
+
+    // Store to one half and bring the entry to its ReadUnique
+    // A snoop that meets the completing store may also find the line written, as the order is free, and then
+    // no ReadUnique follows.
+    completing = null;
+    if (fetch)
+      lines[line].hold_fills = 1'b1;
+    void'(push_store(line, !half, pc, 32'hFFFF_FFFF));
+    if (fetch) begin
+      wait_requested(line);
+    end else begin
+      wait_granted(line);
+      lines[line].hold_fills = 1'b1;
+      snoop_edge = edge_now + 2;
+      push_snoop(line, snoop_edge);
+      if (snoop_gap >= 0)
+        completing = push_store(line, half, pc, 32'hFFFF_FFFF, 0, snoop_edge + snoop_gap);
+      waited = 0;
+      while (!newest_entry_has(line, 1'b1) && line_busy(line) && waited < 300) begin
+        tick();
+        waited++;
+      end
+    end
+    entry = lines[line].entries[0];
+    fetched = fetch || entry.fell_back;
+    if (entry.first_opcode != (fetch ? READ_UNIQUE : MAKE_UNIQUE))
+      error($sformatf("%s: set-up, the first request of PC %h has the other opcode", name, pc));
+    if (!fetched && snoop_gap < 0)
+      error($sformatf("%s: set-up, the snoop did not make the entry fall back", name));
+
+    // Send both data beats and complete the line from the other half
+    data_edge = edge_now + 2;
+    if (fetched)
+      release_fills(line, data_edge, first_data_half);
+    if (completing == null)
+      completing = push_store(line, half, pc, 32'hFFFF_FFFF, 0, data_edge + 1 + offset);
+    wait_line_done(line);
+    if ((fetched && (entry.fill_edge[first_data_half] != data_edge || entry.fill_edge[!first_data_half] != data_edge + 1))
+        || completing.beat_edge != completing.accept_edge
+        || (snoop_gap < 0 && completing.accept_edge != data_edge + 1 + offset)
+        || (snoop_gap >= 0 && completing.accept_edge != snoop_edge + snoop_gap))
+      error($sformatf("%s: set-up, data beats at edges %0d and %0d planned at %0d and %0d, store at %0d with its beat at %0d",
+                      name, entry.fill_edge[first_data_half], entry.fill_edge[!first_data_half], data_edge,
+                      data_edge + 1, completing.accept_edge, completing.beat_edge));
+    if (!fetched)
+      name = {name, ", no fallback"};
+
+    // Count the line writes that carry all bytes from their stores
+    writes = 0;
+    full_writes = 0;
+    foreach (lines[line].entries[i])
+      if (lines[line].entries[i].written) begin
+        writes++;
+        if (lines[line].entries[i].cover_all)
+          full_writes++;
+      end
+    read_full_lines(value);
+    if (fetched && snoop_gap >= 0)
+      name = $sformatf("%s (%0d after the second data beat)", name, completing.accept_edge - data_edge - 1);
+    note($sformatf("%s: %0d line writes, %0d full by their stores, CNT_FULL_LINES up by %0d", name, writes, full_writes,
+                   value - counted));
+    fill_case_pcs.push_back(pc);
+    fill_case_names.push_back(name);
+    fill_case_full_writes.push_back(full_writes);
+    fill_case_counted.push_back(int'(value - counted));
+    counted = value;
+  endtask
+
+  // Lines that a store completes just after their ReadUnique data
+  // The completing store is swept from the first data beat to 8 edges after the second, over both
+  // halves and both orders of the data beats, for a ReadUnique from a PC at confidence 1 and for the fallback of
+  // a MakeUnique from a PC at confidence 2. A second sweep accepts the store 0 to 6 edges after the snoop, so
+  // that some lines are full before their fallback ReadUnique leaves. Every line write that carries all 64
+  // bytes from its entry's stores must be counted in CNT_FULL_LINES and must train its PC up, which a later
+  // request of the PC shows at a threshold taken from the model.
+  task automatic run_full_after_fill();
+    bit [19:0] fallback_pcs[$];
+    bit [19:0] fetch_pcs[$];
+    bit [39:0] probe_lines[$];
+    int probe_cases[$];
+    int thresholds[$];
+    int opcodes[$];
+    bit full;
+    int pending_probes;
+    int waited;
+    int confidence;
+    string problems;
+    string probe_problem;
+    longint counted;
+    for (int i = 0; i < 68; i++)
+      fallback_pcs.push_back(hot_pc(i));
+    for (int i = 0; i < 40; i++)
+      fetch_pcs.push_back(hot_pc(68 + i));
+    note("training 68 PCs to confidence 2 and 40 PCs to confidence 1");
+    train_count(fallback_pcs, 2);
+    train_count(fetch_pcs, 1);
+    set_delays(1, 1, 1, 1, 0);
+    fill_case_pcs.delete();
+    fill_case_names.delete();
+    fill_case_full_writes.delete();
+    fill_case_counted.delete();
+    read_full_lines(counted);
+
+    // Sweep the store around the data beats
+    for (int kind = 0; kind < 2; kind++)
+      for (int half = 0; half < 2; half++)
+        for (int order = 0; order < 2; order++)
+          for (int offset = -1; offset <= 8; offset++)
+            full_after_fill_case(kind[0], half[0], order[0] ? half[0] : !half[0], offset, -1,
+                                 kind[0] ? fetch_pcs[20 * half + 10 * order + offset + 1]
+                                         : fallback_pcs[20 * half + 10 * order + offset + 1], counted);
+
+    // Sweep the store after the snoop
+    for (int half = 0; half < 2; half++)
+      for (int order = 0; order < 2; order++)
+        for (int gap = 0; gap <= 6; gap++)
+          full_after_fill_case(1'b0, half[0], order[0] ? half[0] : !half[0], 0, gap,
+                               fallback_pcs[40 + 14 * half + 7 * order + gap], counted);
+
+    // Take each probe threshold from the model's confidence
+    // A PC whose line was full must reach its model confidence, and one whose line was not must stay below
+    // one more than it.
+    foreach (fill_case_pcs[i]) begin
+      confidence = predictor.settled_confidence(fill_case_pcs[i]);
+      thresholds.push_back(fill_case_full_writes[i] > 0 ? confidence : confidence + 1);
+      opcodes.push_back(-1);
+      if (confidence < 0 || thresholds[i] < 1 || thresholds[i] > 7)
+        error($sformatf("%s: the model gives confidence %0d, which no threshold probes", fill_case_names[i],
+                        confidence));
+    end
+
+    // Probe the PCs of each threshold with a new full line
+    // The probes are accepted well after the order-free window of every case's events has closed.
+    wait_cycles(40);
+    for (int threshold = 1; threshold <= 7; threshold++) begin
+      probe_lines.delete();
+      probe_cases.delete();
+      foreach (fill_case_pcs[i])
+        if (thresholds[i] == threshold)
+          probe_cases.push_back(i);
+      if (probe_cases.size() == 0)
+        continue;
+      note($sformatf("probing %0d PCs at PRED_THRESHOLD %0d", probe_cases.size(), threshold));
+      set_register(ADDR_THRESHOLD, threshold);
+      foreach (probe_cases[k]) begin
+        probe_lines.push_back(fresh_line());
+        push_full_line(probe_lines[k], fill_case_pcs[probe_cases[k]]);
+      end
+
+      // Take each probe's opcode from its request, before the scoreboard drops the freed entry
+      waited = 0;
+      pending_probes = probe_lines.size();
+      while (pending_probes > 0 && waited < 600) begin
+        tick();
+        waited++;
+        foreach (probe_lines[k])
+          if (opcodes[probe_cases[k]] < 0 && lines[probe_lines[k]].entries.size() > 0)
+            if (lines[probe_lines[k]].entries[0].requested) begin
+              opcodes[probe_cases[k]] = lines[probe_lines[k]].entries[0].first_opcode;
+              pending_probes--;
+            end
+      end
+      drain();
+    end
+    set_register(ADDR_THRESHOLD, 2);
+
+    // Judge each case by its counter and its probe
+    foreach (fill_case_pcs[i]) begin
+      full = fill_case_full_writes[i] > 0;
+      problems = "";
+      if (fill_case_counted[i] != fill_case_full_writes[i])
+        problems = $sformatf("CNT_FULL_LINES rose by %0d over %0d line writes full by their stores",
+                             fill_case_counted[i], fill_case_full_writes[i]);
+      probe_problem = "";
+      if (opcodes[i] < 0)
+        probe_problem = $sformatf("a later line of PC %h sent no request", fill_case_pcs[i]);
+      else if (full && opcodes[i] != MAKE_UNIQUE)
+        probe_problem = $sformatf("a later line of PC %h sent a ReadUnique at PRED_THRESHOLD %0d, so the full line did not train it up",
+                                  fill_case_pcs[i], thresholds[i]);
+      else if (!full && opcodes[i] != READ_UNIQUE)
+        probe_problem = $sformatf("a later line of PC %h sent a MakeUnique at PRED_THRESHOLD %0d, above the model's confidence",
+                                  fill_case_pcs[i], thresholds[i]);
+      if (problems != "" && probe_problem != "")
+        problems = {problems, ", and "};
+      problems = {problems, probe_problem};
+      if (problems != "")
+        error($sformatf("%s: %s", fill_case_names[i], problems));
+    end
+  endtask
+
 endmodule
