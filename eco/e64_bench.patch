64-entry derivative: testbench patch, applied after eco/revb_bench.patch and eco/b1_bench.patch
It adds five parts, each run after one of B1's runs: long_latency (the workload's stream with every
grant and fill 100 cycles after its request), fill_all (every entry busy, the highest transaction ID in
use), order_window (a down event's order-free window, by snoop and by eviction), age_order (each entry one
age step older than the entry below it, judged by the oldest-first check) and commit_every_entry (a store
that meets its line's commit, in every entry). The one change to an existing line moves the PCs of the
training pairs, which collided at 64 entries with those of the every-entry cases.

diff -ru a/tb/store_mshr_tb.sv b/tb/store_mshr_tb.sv
--- a/tb/store_mshr_tb.sv
+++ b/tb/store_mshr_tb.sv
@@ -4216,8 +4216,9 @@
     label = $sformatf("snoop in entry %0d and line write in entry %0d, shown %0d cycles apart", entries - 4,
                       entries - 3, gap);
     note($sformatf("training: %s", label));
-    snoop_pc = cause_pc(160 + 2 * index);
-    up_pc = cause_pc(161 + 2 * index);
+    // The pairs' PCs start above those of the every-entry cases, which reach index 163 at 64 entries
+    snoop_pc = cause_pc(200 + 2 * index);
+    up_pc = cause_pc(201 + 2 * index);
     pcs = '{snoop_pc, up_pc};
     set_delays(4, 4, 6, 6, 0);
     train_count(pcs, 4);
@@ -5256,6 +5257,565 @@
     $finish;
   endtask
 
+  // ------------------------------------------------------------------
+  // Runs of the 64-entry derivative
+
+  // Long L2 latency
+  // The workload's stream with every grant and fill a fixed time after its request. The rate is this
+  // part's own figure, which no other part prints, so it is printed as a figure in a second part too.
+  task automatic run_long_latency();
+    bit [19:0] pcs[$];
+    store_record stream[$];
+    bit [39:0] line;
+    longint first_beat;
+    longint last_beat;
+    longint bytes;
+    int latency;
+    int most_in_use;
+    int count;
+    real gbps;
+    if (!$value$plusargs("l2_latency=%d", latency))
+      latency = 100;
+    for (int i = 0; i < 4; i++)
+      pcs.push_back(hot_pc(i));
+    set_delays(6, 20, 6, 20, 2);
+    train_count(pcs, 2);
+
+    // Answer every request the same number of cycles after it
+    set_delays(latency - 1, latency - 1, latency - 1, latency - 1, 0);
+    note($sformatf("long latency: stream of 1500 full lines with every grant and fill %0d cycles after its request",
+                   latency));
+    for (int i = 0; i < 1500; i++) begin
+      line = fresh_line();
+      stream.push_back(push_store(line, 1'b0, pcs[i % 4], 32'hFFFF_FFFF));
+      stream.push_back(push_store(line, 1'b1, pcs[i % 4], 32'hFFFF_FFFF));
+    end
+
+    // Count the entries in use while the stream runs
+    most_in_use = 0;
+    count = 0;
+    while (!bench_quiet() && count < 20000) begin
+      tick();
+      count++;
+      if (live_entries > most_in_use)
+        most_in_use = live_entries;
+    end
+    drain();
+
+    first_beat = stream[0].beat_edge;
+    last_beat = stream[stream.size() - 1].beat_edge;
+    bytes = 0;
+    foreach (stream[i])
+      for (int b = 0; b < 32; b++)
+        bytes += stream[i].byte_en[b];
+    gbps = real'(bytes) / (real'(last_beat - first_beat + 1) * period_ns);
+    note($sformatf("long latency: beats from edge %0d to %0d, %0d bytes, %0d beats in %0d cycles", first_beat,
+                   last_beat, bytes, stream.size(), last_beat - first_beat + 1));
+    note($sformatf("long latency: at most %0d of %0d entries in use", most_in_use, entries));
+    $display("FIGURE store_gbps_long_latency %0.2f", gbps);
+    $display("FIGURE entries_in_use_long_latency %0d", most_in_use);
+    set_delays(2, 12, 4, 16, 3);
+  endtask
+
+  // Every entry in use
+  // Partial lines with their grants held take every entry; one more store must wait until an entry is freed,
+  // and the highest transaction ID must be in use.
+  task automatic run_fill_all();
+    bit [19:0] pcs[$];
+    bit [39:0] group[$];
+    bit [39:0] extra;
+    store_record waiting;
+    int count;
+    for (int i = 0; i < 4; i++)
+      pcs.push_back(hot_pc(40 + i));
+    train_count(pcs, 7);
+    set_register(ADDR_EVICT_AGE, 63);
+    set_register(ADDR_EVICT_RESERVE, 0);
+    note($sformatf("fill all: %0d partial lines with their grants held", entries));
+    occupy_entries(pcs, entries, group);
+    if (live_entries != entries)
+      error($sformatf("fill all: %0d entries in use, expected %0d", live_entries, entries));
+    if (!txn_used.exists(entries - 1))
+      error($sformatf("fill all: transaction ID %0d not used", entries - 1));
+    else
+      note($sformatf("fill all: every entry in use, transaction ID %0d among them", entries - 1));
+
+    // A store to another line must wait while every entry is busy
+    extra = fresh_line();
+    waiting = push_store(extra, 1'b0, pcs[0], byte_range(0, 8));
+    wait_cycles(60);
+    if (waiting.accept_edge != 0)
+      error($sformatf("fill all: a store to a new line was accepted at edge %0d with all %0d entries busy",
+                      waiting.accept_edge, entries));
+    if (line_requested(extra))
+      error("fill all: a new line was requested with every entry busy");
+
+    // Release the grants and evict every entry by age; the held store then allocates
+    hold_grants = 1'b0;
+    release_all_held(edge_now + 2);
+    set_register(ADDR_EVICT_AGE, 0);
+    count = 0;
+    while (waiting.accept_edge == 0 && count < 400) begin
+      tick();
+      count++;
+    end
+    if (waiting.accept_edge == 0)
+      error("fill all: the waiting store was never accepted after the grants were released");
+    else
+      note($sformatf("fill all: the waiting store was accepted %0d cycles after the grants were released", count));
+    drain();
+    set_register(ADDR_EVICT_AGE, 63);
+    foreach (group[i])
+      push_full_line(group[i], pcs[i % pcs.size()]);
+    push_full_line(extra, pcs[0]);
+    drain();
+  endtask
+
+  // Oldest pick one age step apart
+  // Every entry e is made one age step older than entry e - 1 while every other entry waits for a held
+  // grant, so that only the pair can be evicted. EVICT_RESERVE then rises to 1 with no entry free, in a
+  // step where the older entry's age is odd and the younger's even, so that the two differ in the lowest
+  // age bit alone and the lower index must not win. The scoreboard's oldest-first check judges the eviction.
+  function automatic bit [39:0] line_of_txn(int txn);
+    if (!by_txn.exists(txn))
+      return '0;
+    return by_txn[txn].line;
+  endfunction
+
+  // Free the entry of a transaction ID by a snoop after its grant
+  // With every entry busy the unit takes no store, so the line cannot be completed, and the entry must
+  // fall back and merge its fill instead.
+  task automatic free_txn(int txn, string label);
+    bit [39:0] line;
+    entry_record entry;
+    int count;
+    if (!by_txn.exists(txn)) begin
+      error($sformatf("%s: no entry holds txn %0d", label, txn));
+      return;
+    end
+    entry = by_txn[txn];
+    line = entry.line;
+    release_fills(line, edge_now + 1);
+    count = 0;
+    while (!entry.granted && count < 50) begin
+      tick();
+      count++;
+    end
+    push_snoop(line, edge_now + 1);
+    count = 0;
+    while (by_txn.exists(txn) && count < 200) begin
+      tick();
+      count++;
+    end
+    if (by_txn.exists(txn))
+      error($sformatf("%s: txn %0d not freed within 200 cycles of its snoop", label, txn));
+  endtask
+
+  // Fill every free entry with a partial line whose grant is held
+  task automatic refill_entries(bit [19:0] pc, string label);
+    int count;
+    for (int k = by_txn.size(); k < entries; k++)
+      void'(push_store(fresh_line(), 1'b0, pc, byte_range(0, 8)));
+    count = 0;
+    while (by_txn.size() < entries && count < 400) begin
+      tick();
+      count++;
+    end
+    if (by_txn.size() < entries)
+      error($sformatf("%s: only %0d of %0d entries busy", label, by_txn.size(), entries));
+  endtask
+
+  // A store that meets its line's commit, in every entry
+  // Every entry but two waits for a held grant. A partial line of an untrained PC takes entry e or the
+  // spare, and its data comes 7 and 8 cycles after its request. A second store to the line is sent 9 to 13
+  // cycles after the request, over the cycles around the pick of the entry for its commit, so that in one
+  // try it meets the pick and the commit must wait for it. The free entry on offer alternates between e
+  // and the spare, so each offset is tried until entry e has taken it.
+  localparam int COMMIT_FIRST_OFFSET = 5;
+  localparam int COMMIT_OFFSETS = 5;
+
+  task automatic run_commit_every_entry();
+    bit [19:0] pcs[$];
+    bit [19:0] cold;
+    bit [39:0] group[$];
+    bit [39:0] line;
+    entry_record entry;
+    int spare;
+    int count;
+    int tries;
+    string label;
+    for (int i = 0; i < 4; i++)
+      pcs.push_back(hot_pc(90 + i));
+    cold = cause_pc(490);
+    train_count(pcs, 7);
+    set_delays(2, 6, 6, 6, 0);
+    set_register(ADDR_EVICT_AGE, 63);
+    set_register(ADDR_EVICT_RESERVE, 0);
+    note($sformatf("commit in every entry: a store swept across the commit of a line in each of %0d entries",
+                   entries));
+    occupy_entries(pcs, entries, group);
+    tries = 0;
+    for (int e = 0; e < entries; e++) begin
+      label = $sformatf("commit in entry %0d", e);
+      spare = (e == entries - 1) ? entries - 2 : entries - 1;
+      free_txn(e, label);
+      free_txn(spare, label);
+      for (int offset = COMMIT_FIRST_OFFSET; offset < COMMIT_FIRST_OFFSET + COMMIT_OFFSETS; offset++) begin
+        for (int attempt = 0; attempt < 3; attempt++) begin
+          line = fresh_line();
+          void'(push_store(line, 1'b0, cold, byte_range(0, 8)));
+          wait_requested(line);
+          entry = newest_entry(line);
+          if (entry == null) begin
+            error($sformatf("%s: no entry for line %h", label, line));
+            break;
+          end
+          void'(push_store(line, 1'b1, cold, byte_range(8, 8), 0, entry.request_edge + 4 + offset));
+          wait_line_done(line);
+          if (entry.txn == e) begin
+            tries++;
+            break;
+          end
+        end
+      end
+      refill_entries(pcs[0], label);
+    end
+    note($sformatf("commit in every entry: %0d of %0d offsets tried in their entry", tries, entries * COMMIT_OFFSETS));
+    if (tries < entries * COMMIT_OFFSETS)
+      error($sformatf("commit in every entry: only %0d of %0d offsets were tried in their entry", tries,
+                      entries * COMMIT_OFFSETS));
+
+    // Let every entry go, completing the held lines before their grants come
+    free_txn(0, "commit in every entry, end");
+    free_txn(1, "commit in every entry, end");
+    foreach (by_txn[txn])
+      if (!by_txn[txn].fell_back)
+        push_full_line(by_txn[txn].line, pcs[0]);
+    count = 0;
+    while (req_queue.size() > 0 || req_drv || beat_queue.size() > 0 || unwritten_total > 0) begin
+      tick();
+      count++;
+      if (count >= 2000) begin
+        error("commit in every entry: the held lines were not all written within 2000 cycles");
+        break;
+      end
+    end
+    hold_grants = 1'b0;
+    release_all_held(edge_now + 2);
+    drain(8000);
+  endtask
+
+  task automatic run_age_order();
+    bit [19:0] pcs[$];
+    bit [39:0] group[$];
+    bit [39:0] older_line;
+    bit [39:0] younger_line;
+    entry_record older;
+    entry_record younger;
+    entry_record below;
+    store_record store;
+    longint step;
+    longint older_step;
+    longint younger_step;
+    int count;
+    int judged;
+    string label;
+    for (int i = 0; i < 4; i++)
+      pcs.push_back(hot_pc(80 + i));
+    train_count(pcs, 7);
+    set_delays(2, 6, 4, 4, 0);
+    set_register(ADDR_EVICT_AGE, 63);
+    set_register(ADDR_EVICT_RESERVE, 0);
+    note($sformatf("age order: entries 1 to %0d each one age step older than the entry below", entries - 1));
+    occupy_entries(pcs, entries, group);
+
+    // Keep every trained PC predicting MakeUnique, whatever the evictions take off
+    set_register(ADDR_THRESHOLD, 0);
+    judged = 0;
+    for (int e = 1; e < entries; e++) begin
+      label = $sformatf("age order, entries %0d and %0d", e, e - 1);
+
+      // Let entry e take a line early in a step, then entry e - 1 in the next step
+      free_txn(e, label);
+      below = by_txn[e - 1];
+      release_fills(below.line, edge_now + 1);
+      align_to_age_step();
+      step = edge_now;
+      older_line = fresh_line();
+      store = push_store(older_line, 1'b0, pcs[1], byte_range(0, 8), 0, step + 2);
+      count = 0;
+      while ((store.accept_edge == 0 || !below.granted) && count < 100) begin
+        tick();
+        count++;
+      end
+      push_snoop(below.line, edge_now + 1);
+      count = 0;
+      while (by_txn.exists(e - 1) && count < 200) begin
+        tick();
+        count++;
+      end
+      younger_line = fresh_line();
+      void'(push_store(younger_line, 1'b0, pcs[2], byte_range(0, 8), 0, store.accept_edge + 16));
+      count = 0;
+      while (!line_requested(younger_line) && count < 100) begin
+        tick();
+        count++;
+      end
+      older = newest_entry(older_line);
+      younger = newest_entry(younger_line);
+      if (older == null || younger == null || !older.requested || !younger.requested
+          || older.txn != e || younger.txn != e - 1) begin
+        error($sformatf("%s: the pair did not take entries %0d and %0d (%0d and %0d)", label, e, e - 1,
+                        older == null ? -1 : older.txn, younger == null ? -1 : younger.txn));
+        break;
+      end
+      older_step = (older.alloc_accept_edge - core_release_edge) / 16;
+      younger_step = (younger.alloc_accept_edge - core_release_edge) / 16;
+      release_fills(older_line, edge_now + 1);
+      release_fills(younger_line, edge_now + 1);
+
+      // Raise the reserve with no entry free, in the step where the older entry's age is 3
+      while (edge_now < step + 42)
+        tick();
+      void'(axi_write(ADDR_EVICT_RESERVE, 1));
+      count = 0;
+      while (!older.fell_back && !younger.fell_back && count < 200) begin
+        tick();
+        count++;
+      end
+      axi_wait();
+      set_register(ADDR_EVICT_RESERVE, 0);
+      if (!older.fell_back && !younger.fell_back)
+        error($sformatf("%s: neither entry was evicted for the reserve", label));
+      else if (younger_step - older_step == 1 && younger.alloc_accept_edge - older.alloc_accept_edge >= 16)
+        judged++;
+      else
+        note($sformatf("%s: allocated at edges %0d and %0d, not one step apart", label, older.alloc_accept_edge,
+                       younger.alloc_accept_edge));
+
+      // Free the pair's entries and fill every entry again
+      count = 0;
+      while (by_txn.exists(older.fell_back ? e : e - 1) && count < 200) begin
+        tick();
+        count++;
+      end
+      free_txn(older.fell_back ? e - 1 : e, label);
+      refill_entries(pcs[0], label);
+    end
+    note($sformatf("age order: %0d of %0d pairs one step apart", judged, entries - 1));
+    if (judged < entries - 1)
+      error($sformatf("age order: only %0d of %0d pairs were one age step apart", judged, entries - 1));
+
+    // Let every entry go
+    // The held lines are completed before their grants come, since an open line granted this late is old
+    // enough to be evicted at once, and sixty evictions in a row would outlast the scoreboard's bound.
+    set_register(ADDR_THRESHOLD, 2);
+    free_txn(0, "age order, end");
+    free_txn(1, "age order, end");
+    foreach (by_txn[txn])
+      if (!by_txn[txn].fell_back)
+        push_full_line(by_txn[txn].line, pcs[0]);
+    count = 0;
+    while (req_queue.size() > 0 || req_drv || beat_queue.size() > 0 || unwritten_total > 0) begin
+      tick();
+      count++;
+      if (count >= 2000) begin
+        error("age order: the held lines were not all written within 2000 cycles");
+        break;
+      end
+    end
+    hold_grants = 1'b0;
+    release_all_held(edge_now + 2);
+    drain(8000);
+  endtask
+
+  // Order-free window of a down event
+  // A down event's window opens 8 cycles before the decision's bound, the edge that accepted the snoop or
+  // the eviction bound, and closes 32 cycles after the fallback request launched. Lookups of the fallback's
+  // PC are accepted across that span, while ten other entries fall back just before, so that its request
+  // waits behind theirs, and its data comes 60 cycles after the request. The reference model ties the window
+  // to the request alone, so this part checks the lookups of its PC itself and takes that PC's set out of
+  // the model's check.
+  localparam int WINDOW_EVICT_AGE = 20;
+
+  task automatic order_window_case(bit by_snoop, int pc_index);
+    bit [19:0] probe_pc;
+    bit [19:0] fillers[$];
+    bit [19:0] decoy_pcs[$];
+    bit [39:0] decoys[$];
+    bit [39:0] victim;
+    bit [39:0] probes[$];
+    bit seen[$];
+    bit seen_opcode[$];
+    longint seen_accept[$];
+    entry_record victim_entry;
+    entry_record entry;
+    string label;
+    longint start;
+    longint bound_edge;
+    longint launch_edge;
+    longint earliest_down;
+    int lookups_before;
+    int lookups_after;
+    int lookups_inside;
+    int count;
+    int stream_length;
+    bit released;
+    bit [39:0] line;
+    label = by_snoop ? "order window, snoop" : "order window, eviction";
+    probe_pc = cause_pc(pc_index);
+    for (int i = 0; i < 8; i++)
+      fillers.push_back({11'(i * 97 + 301), 9'(probe_pc[8:0] + 64 + 16 * i)});
+    predictor.mark_uncertain(probe_pc);
+
+    // Bring the probe PC to the threshold, so that one down event drops it below
+    set_register(ADDR_CTRL, by_snoop ? 7 : 3);
+    set_register(ADDR_THRESHOLD, 2);
+    set_register(ADDR_EVICT_AGE, 63);
+    set_register(ADDR_EVICT_RESERVE, 0);
+    set_delays(2, 12, 4, 16, 3);
+    for (int k = 0; k < 2; k++)
+      push_full_line(fresh_line(), probe_pc);
+    drain();
+    wait_cycles(40);
+
+    // Open the entries that fall back just ahead, then the probed one
+    for (int i = 0; i < 4; i++)
+      decoy_pcs.push_back(hot_pc(60 + i));
+    train_count(decoy_pcs, 7);
+    for (int i = 0; i < 10; i++) begin
+      decoys.push_back(fresh_line());
+      open_granted(decoy_pcs[i % 4], decoys[i], {label, ", an entry that falls back ahead"});
+    end
+    victim = fresh_line();
+    open_granted(probe_pc, victim, {label, ", the entry that falls back"});
+    victim_entry = newest_entry(victim);
+    lines[victim].hold_fills = 1'b1;
+
+    // An eviction by age comes once EVICT_AGE drops to 20 at start + 86; the stream starts early enough
+    // that lookups come before its bound and late enough that no probe line is old enough itself
+    if (!by_snoop)
+      while (edge_now < victim_entry.alloc_accept_edge + 250)
+        tick();
+
+    // Misses every other cycle, with a lookup of the probe PC every sixth cycle
+    start = edge_now + 4;
+    stream_length = 270;
+    for (int i = 0; i < stream_length; i++) begin
+      line = fresh_line();
+      if (i % 6 == 3) begin
+        probes.push_back(line);
+        void'(push_store(line, 1'b0, probe_pc, byte_range(0, 8), 0, start + i));
+        seen.push_back(1'b0);
+        seen_opcode.push_back(1'b0);
+        seen_accept.push_back(0);
+      end else if (i % 2 == 0) begin
+        void'(push_store(line, 1'b0, fillers[i % 8], byte_range(8, 8), 0, start + i));
+      end
+    end
+    if (by_snoop) begin
+      foreach (decoys[i])
+        push_snoop(decoys[i], start + 38 + i);
+      push_snoop(victim, start + 48);
+    end
+
+    // Record each probe's opcode when its request leaves; the fallback's data comes 60 cycles after it
+    launch_edge = 0;
+    released = 1'b0;
+    count = 0;
+    while ((req_queue.size() > 0 || req_drv || !released || !seen[seen.size() - 1]) && count < 2000) begin
+      tick();
+      count++;
+      if (!by_snoop && edge_now == start + 86)
+        void'(axi_write(ADDR_EVICT_AGE, WINDOW_EVICT_AGE));
+      if (victim_entry.fell_back && !released) begin
+        launch_edge = victim_entry.fallback_edge;
+        foreach (fill_events[i])
+          if (fill_events[i].entry == victim_entry && fill_events[i].due_edge >= FAR)
+            released = 1'b1;
+        if (released)
+          release_fills(victim, launch_edge + 60);
+      end
+      foreach (probes[i])
+        if (!seen[i] && line_requested(probes[i])) begin
+          entry = newest_entry(probes[i]);
+          seen[i] = 1'b1;
+          seen_opcode[i] = entry.first_opcode;
+          seen_accept[i] = entry.alloc_accept_edge;
+        end
+    end
+    axi_wait();
+    set_register(ADDR_EVICT_AGE, 63);
+    if (!victim_entry.fell_back || victim_entry.released != by_snoop) begin
+      error($sformatf("%s: the probed entry did not fall back by its cause", label));
+      release_fills(victim, edge_now + 2);
+      drain();
+      return;
+    end
+
+    // Bound of the decision: the edge that accepted the snoop, or the later of the grant and the age limit
+    if (by_snoop)
+      bound_edge = victim_entry.release_snoop_edge;
+    else
+      bound_edge = max2(victim_entry.grant_edge, victim_entry.alloc_accept_edge + 16 * WINDOW_EVICT_AGE + 1);
+    note($sformatf("%s: decision bound at edge %0d, fallback request at edge %0d, %0d cycles later", label,
+                   bound_edge, launch_edge, launch_edge - bound_edge));
+    if (launch_edge - bound_edge < 16)
+      error($sformatf("%s: the fallback request left %0d cycles after the bound, too soon to probe the window",
+                      label, launch_edge - bound_edge));
+
+    // Judge each lookup by its acceptance edge
+    lookups_before = 0;
+    lookups_after = 0;
+    lookups_inside = 0;
+    earliest_down = 0;
+    foreach (probes[i]) begin
+      if (!seen[i]) begin
+        error($sformatf("%s: line %h of the probe PC was never requested", label, probes[i]));
+        continue;
+      end
+      trace($sformatf("%s: lookup accepted at %0d sent %s", label, seen_accept[i],
+                      seen_opcode[i] == MAKE_UNIQUE ? "MakeUnique" : "ReadUnique"));
+      if (seen_accept[i] < bound_edge - 8) begin
+        lookups_before++;
+        if (seen_opcode[i] != MAKE_UNIQUE)
+          error($sformatf("%s: a lookup accepted %0d cycles before the bound saw the down event", label,
+                          bound_edge - seen_accept[i]));
+      end else if (seen_accept[i] > launch_edge + 32) begin
+        lookups_after++;
+        if (seen_opcode[i] != READ_UNIQUE)
+          error($sformatf("%s: a lookup accepted %0d cycles after the fallback request missed the down event", label,
+                          seen_accept[i] - launch_edge));
+      end else begin
+        lookups_inside++;
+        if (seen_opcode[i] == READ_UNIQUE && earliest_down == 0)
+          earliest_down = seen_accept[i];
+      end
+    end
+    note($sformatf("%s: %0d lookups before the window, %0d inside, %0d after", label, lookups_before,
+                   lookups_inside, lookups_after));
+    if (lookups_before < 2 || lookups_after < 2)
+      error($sformatf("%s: %0d lookups before and %0d after the window, at least 2 each needed", label,
+                      lookups_before, lookups_after));
+    if (earliest_down != 0)
+      note($sformatf("%s: the first lookup to see the down event was accepted %0d cycles after the bound, %0d before the fallback request",
+                     label, earliest_down - bound_edge, launch_edge - earliest_down));
+
+    // Complete the open probe lines
+    foreach (probes[i])
+      if (seen_opcode[i] == MAKE_UNIQUE)
+        push_full_line(probes[i], probe_pc);
+    drain();
+    wait_cycles(40);
+  endtask
+
+  task automatic run_order_window();
+    require_base_rule();
+    order_window_case(1'b1, 480);
+    order_window_case(1'b0, 481);
+    set_register(ADDR_CTRL, 3);
+  endtask
+
   task automatic run_test();
     case (test_name)
       "workload": run_workload();
@@ -5289,6 +5849,11 @@
       "b1_write_midtraffic": run_b1_write_midtraffic();
       "b1_read_race": run_b1_read_race();
       "b1_resets": run_b1_resets();
+      "long_latency": run_long_latency();
+      "fill_all": run_fill_all();
+      "order_window": run_order_window();
+      "age_order": run_age_order();
+      "commit_every_entry": run_commit_every_entry();
       "traffic_base_rule": begin
         require_base_rule();
         figures_as_notes = "with CTRL.base_rule set";
