Testbench patch of the defect runs, applied after the level's own testbench patches
It adds runs as parts of the existing runs, since sign-off allows twelve runs and every level has twelve.
Each composite run (EXISTING_and_PART) runs the existing run with the random stream that it has alone, checks
its end as finish_run does, asserts both resets, and runs the part from a cleared scoreboard. The run's
figures at its end cover both parts. The parts: full_after_fill (a store that completes a line around the
ReadUnique data of its entry, counted and trained as a full line), reset_short_pulse (core resets low over
one edge or none, in traffic), reset_read_edge (a counter read accepted at the cfg_clk edges around the fall
of rst_n), reset_glitch (core resets shorter than one cycle, then the sweep and the initial credits),
fill_stream_order (the store rate under 64 back-to-back fill data beats by the L2's order of fills, reported
as notes) and window_under_load (a down event's window closing while eight up events and a lookup in every
cycle keep the predictor's bank busy). Each part also runs alone with +test=PART.

diff -U1 a/tb/store_mshr_tb.sv b/tb/store_mshr_tb.sv
--- a/tb/store_mshr_tb.sv
+++ b/tb/store_mshr_tb.sv
@@ -3977,2 +3977,45 @@
     case (test_name)
+      "latency_and_full_after_fill": begin
+        start_first_part("latency");
+        run_latency();
+        start_next_part("full_after_fill");
+        run_full_after_fill();
+      end
+      "reset_core_and_reset_short_pulse": begin
+        start_first_part("reset_core");
+        run_reset_core();
+        start_next_part("reset_short_pulse");
+        run_reset_short_pulse();
+      end
+      "reset_cfg_and_reset_read_edge": begin
+        start_first_part("reset_cfg");
+        run_registers();
+        run_reset_cfg();
+        start_next_part("reset_read_edge");
+        run_reset_read_edge();
+      end
+      "snoop_stream_and_reset_glitch": begin
+        start_first_part("snoop_stream");
+        run_snoop_stream();
+        start_next_part("reset_glitch");
+        run_reset_glitch();
+      end
+      "random_and_fill_stream_order": begin
+        start_first_part("random");
+        run_random();
+        start_next_part("fill_stream_order");
+        run_fill_stream_order();
+      end
+      "protocol_and_window_under_load": begin
+        start_first_part("protocol");
+        run_protocol();
+        start_next_part("window_under_load");
+        run_window_under_load();
+      end
+      "full_after_fill": run_full_after_fill();
+      "reset_read_edge": run_reset_read_edge();
+      "reset_short_pulse": run_reset_short_pulse();
+      "reset_glitch": run_reset_glitch();
+      "fill_stream_order": run_fill_stream_order();
+      "window_under_load": run_window_under_load();
       "workload": run_workload();
@@ -3997,2 +4040,985 @@
 
+  // ------------------------------------------------------------------
+  // Two runs in one simulation
+
+  // Draws taken from the random source between its seeding and the first part
+  int draws_before_part = 0;
+
+  // Seed the random source as a run of this name has it when its own task starts
+  function automatic void seed_part(string name);
+    rng = new(seed * 7919 + name.len());
+    repeat (draws_before_part)
+      void'(rng.next());
+  endfunction
+
+  // Start the first part with the random stream that it has as a run of its own
+  // The source is seeded from the run's name, and start_bench draws from it for the idle inputs, so the
+  // draws are counted on a copy seeded from this run's name and taken again from the part's own seed.
+  function automatic void start_first_part(string name);
+    random_source copy;
+    copy = new(seed * 7919 + test_name.len());
+    draws_before_part = 0;
+    while (copy.state != rng.state && draws_before_part < 1000000) begin
+      void'(copy.next());
+      draws_before_part++;
+    end
+    if (copy.state != rng.state)
+      error("the draws before the first part were not found in the random source's sequence");
+    note($sformatf("run %s: first part %s, with the random stream of its own run (%0d draws before it)", test_name,
+                   name, draws_before_part));
+    test_name = name;
+    seed_part(name);
+  endfunction
+
+  // Check the end of a part as finish_run does, with its figures so far as a note
+  task automatic check_part_end();
+    line_record record;
+    int checked;
+    string figures;
+    drain();
+    if (credits != 8)
+      error($sformatf("the L1D holds %0d credits after the traffic drained, expected 8", credits));
+    foreach (lines[line])
+      foreach (lines[line].entries[i])
+        if (lines[line].entries[i].released && !(lines[line].entries[i].fell_back
+            && lines[line].entries[i].fallback_edge > lines[line].entries[i].release_snoop_edge))
+          error($sformatf("txn %0d (line %h) answered released and never fell back", lines[line].entries[i].txn, line));
+    check_counters();
+
+    // Compare the memory image with the visibility-ordered model
+    checked = 0;
+    foreach (lines[line]) begin
+      record = lines[line];
+      if (record.excluded)
+        continue;
+      checked++;
+      if (record.expected.first_difference(record.memory) >= 0)
+        error($sformatf("line %h: final L2 image differs from the visibility-ordered model at byte %0d", line,
+                        record.expected.first_difference(record.memory)));
+    end
+    note($sformatf("%0d lines checked, %0d allocating requests (%0d MakeUnique), %0d fallbacks, %0d predicted full lines, %0d beats later than planned",
+                   checked, allocating_requests, make_unique_requests, fallbacks, predicted_full_lines, late_beats));
+    note($sformatf("snoop answers: %0d not held, %0d released, %0d written, %0d cycles with snp_ready low", answers[0],
+                   answers[1], answers[2], snoop_stalls));
+
+    // Give the figures as notes, since the run prints its figures once, over both parts
+    figures = $sformatf("miss_to_request_cycles %0d", max_miss_to_request);
+    if (predicted_full_lines > 0)
+      figures = {figures, $sformatf(", full_line_write_cycles %0d", max_full_line_write)};
+    if (max_written_answer >= 0)
+      figures = {figures, $sformatf(", written_answer_cycles %0d", max_written_answer)};
+    note($sformatf("run %s figures: %s", test_name, figures));
+  endtask
+
+  // Clear the scoreboard, and take the neighbours' settings back to their start
+  // The figures and counts are kept, so that the run's figures at its end cover both parts.
+  function automatic void clear_part_state();
+    lines.delete();
+    txn_used.delete();
+    next_seq = 1;
+    next_line_number = 0;
+    next_tag = 0;
+    fill_sample_edges.delete();
+
+    // Restore the L2 and L1D settings
+    set_delays(2, 12, 4, 16, 3);
+    hold_grants = 1'b0;
+    hold_data = 1'b0;
+    snoop_on_request_percent = 0;
+    pressure_lines.delete();
+    pressure_half_first = 1'b0;
+    pressure_half = 1'b0;
+    offer_in_reset = 1'b0;
+  endfunction
+
+  // Check the part that ended, then start the next one from both resets
+  task automatic start_next_part(string name);
+    axi_operation op;
+    check_part_end();
+    note($sformatf("run %s finished with %0d errors; both resets, then run %s", test_name, error_count, name));
+
+    // Assert both resets, then release cfg_rst_n before rst_n as at the start
+    assert_core_reset();
+    tick();
+    assert_cfg_reset();
+    clear_part_state();
+    wait_cycles(8);
+    release_cfg_reset();
+    tick();
+    while (cfg_clk !== 1'b0)
+      tick();
+    release_core_reset();
+    wait_ready();
+
+    // Read the entry count again
+    op = axi_read(ADDR_ID);
+    axi_wait();
+    if (op.read_data != {24'h534D00, 8'(entries)})
+      error($sformatf("ID reads %h after both resets", op.read_data));
+    test_name = name;
+    note($sformatf("run %s: unit out of reset with %0d entries", test_name, entries));
+    seed_part(name);
+  endtask
+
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
+  // ------------------------------------------------------------------
+  // Core resets at sub-cycle offsets
+
+  // Pulse rst_n low from fall_ns to rise_ns after the next rising clk edge
+  // Call it right after tick(). The offsets are given for the 1.111 ns clock and scale with the period. The
+  // bench's reset tasks drive the port a quarter period after they are called and count edges from the last
+  // falling clk edge, so each is called early and its edge count is then taken from the offset.
+  task automatic pulse_core_reset(real fall_ns, real rise_ns);
+    longint next_edge;
+    next_edge = edge_now + 1;
+    fall_ns *= period_ns / 1.111;
+    rise_ns *= period_ns / 1.111;
+    fork
+      begin
+        #(low_ns + fall_ns - quarter_ns);
+        assert_core_reset();
+        core_assert_edge = next_edge + longint'($floor(fall_ns / period_ns));
+      end
+      begin
+        #(low_ns + rise_ns - quarter_ns);
+        release_core_reset();
+        core_release_edge = next_edge + longint'($floor(rise_ns / period_ns));
+      end
+    join
+  endtask
+
+  // Counter read at the cfg_clk edges around the fall of rst_n
+  task automatic run_reset_read_edge();
+    real offsets[$];
+    real fall_ns;
+    longint first_edge;
+    axi_operation read;
+    bit [31:0] expected;
+
+    // Fall of rst_n after the edge that first samples the read address, in ns
+    offsets = '{0.30, 0.80, 1.161, 1.361, 1.561, 1.761, 1.961, 2.111, 3.022, -2.555};
+    foreach (offsets[i]) begin
+      note($sformatf("read edge: 12 stores, then a CNT_STORES read with rst_n falling %0.3f ns after the edge that first samples its address",
+                     offsets[i]));
+      for (int k = 0; k < 6; k++)
+        push_full_line(fresh_line(), cold_pc());
+      drain();
+
+      // Offer the read at edge S, the second cfg_clk edge after this one
+      while (cfg_clk !== 1'b1)
+        tick();
+      first_edge = edge_now + 4;
+      read = axi_read(ADDR_COUNTER_BASE + 12'(4 * CNT_STORES));
+      fall_ns = 3.333 + offsets[i];
+      pulse_core_reset(fall_ns, fall_ns + 6.666);
+      axi_wait();
+      if (read.first_valid_clk_edge != first_edge)
+        error($sformatf("read address first offered at edge %0d, the run planned %0d", read.first_valid_clk_edge,
+                        first_edge));
+
+      // A read accepted at A1 or later returns the cleared value, and none is accepted from A5 to edge 4
+      expected = (read.address_edge > core_assert_edge) ? 32'd0 : 32'd12;
+      note($sformatf("read edge: accepted at edge %0d (A1 is %0d), read %0d", read.address_edge, core_assert_edge + 1,
+                     read.read_data));
+      if (read.read_data != expected)
+        error($sformatf("CNT_STORES read accepted at edge %0d, %0d edges after A1, returned %0d, expected %0d",
+                        read.address_edge, read.address_edge - core_assert_edge - 1, read.read_data, expected));
+      if (read.address_edge > core_assert_edge + 4 && read.address_edge <= core_release_edge + 4)
+        error($sformatf("counter read accepted at edge %0d, after A4 and before the core domain left reset",
+                        read.address_edge));
+      wait_ready();
+    end
+  endtask
+
+  // Core resets shorter than two clk edges in mid-traffic
+  task automatic run_reset_short_pulse();
+    bit [19:0] pcs[$];
+    real falls[$];
+    real rises[$];
+    pcs.push_back(hot_pc(34));
+    pcs.push_back(hot_pc(35));
+    set_delays(2, 10, 3, 12, 2);
+
+    // Low over one edge (falls 600 to 1,100 ps after an edge, rises 5 to 500 ps after the next), then with
+    // no edge while low
+    falls = '{0.60, 0.65, 0.75, 0.85, 0.90, 1.00, 1.05, 1.10,
+              0.05, 0.10, 0.20, 0.30, 0.509, 0.60, 0.70, 0.80};
+    rises = '{1.116, 1.411, 1.211, 1.161, 1.361, 1.511, 1.561, 1.611,
+              0.30, 1.10, 0.50, 0.95, 0.573, 0.70, 0.72, 1.05};
+    foreach (falls[i]) begin
+      queue_mixed_traffic(pcs, 40, edge_now + 2);
+      wait_cycles(30 + 7 * (i % 5));
+      note($sformatf("short pulse: rst_n low from %0.3f to %0.3f ns after an edge, in traffic", falls[i], rises[i]));
+      pulse_core_reset(falls[i], rises[i]);
+      #(0.010);
+      check_core_valids_low("as rst_n rises");
+
+      // Edges 1 to 3 are checked by the cycle loop, edge 4 here
+      while (edge_now < core_release_edge + 4)
+        tick();
+      check_core_valids_low("at edge 4 after rst_n");
+      wait_ready();
+    end
+    queue_mixed_traffic(pcs, 20, edge_now + 2);
+    drain();
+  endtask
+
+  // Core resets shorter than one clk cycle, then the predictor sweep and the initial credits
+  task automatic run_reset_glitch();
+    bit [19:0] pcs[$];
+    real falls[$];
+    real rises[$];
+    int credits_counted;
+    bit ready_seen;
+    pcs.push_back(hot_pc(36));
+    pcs.push_back(hot_pc(37));
+    set_delays(2, 10, 3, 12, 2);
+    falls = '{0.509, 0.05, 0.20, 0.52, 0.60, 0.75, 0.90, 0.35};
+    rises = '{0.573, 0.12, 0.45, 0.60, 0.66, 0.98, 1.10, 0.80};
+    foreach (falls[i]) begin
+      queue_mixed_traffic(pcs, 40, edge_now + 2);
+      wait_cycles(30 + 5 * (i % 4));
+      note($sformatf("glitch: rst_n low from %0.3f to %0.3f ns after an edge, in traffic", falls[i], rises[i]));
+      pulse_core_reset(falls[i], rises[i]);
+      #(0.010);
+      check_core_handshakes_low("as rst_n rises");
+
+      // Count credits from zero and watch ready through the sweep
+      // The cycle loop checks edges 1 to 3, this loop edge 4 on.
+      credits_counted = 0;
+      ready_seen = 1'b0;
+      while (edge_now < core_release_edge + 133 && !ready_seen) begin
+        tick();
+        if (st_credit === 1'b1)
+          credits_counted++;
+        if (edge_now - core_release_edge >= 4 && st_req_ready !== 1'b0)
+          ready_seen = 1'b1;
+        if (edge_now == core_release_edge + 4 && (st_req_ready !== 1'b0 || st_credit !== 1'b0))
+          error($sformatf("st_req_ready %b st_credit %b at edge 4 after rst_n", st_req_ready, st_credit));
+      end
+      if (edge_now != core_release_edge + 133 || !ready_seen)
+        error($sformatf("st_req_ready first launched high at edge %0d after rst_n, expected 133",
+                        ready_seen ? edge_now - core_release_edge : -1));
+      if (credits_counted != 8)
+        error($sformatf("%0d credits launched from the rise of rst_n to edge 133, expected 8", credits_counted));
+      note($sformatf("glitch: st_req_ready first high at edge %0d after rst_n, %0d credits before it",
+                     edge_now - core_release_edge, credits_counted));
+    end
+    queue_mixed_traffic(pcs, 20, edge_now + 2);
+    drain();
+  endtask
+
+  // Fill orders of the run fill_stream_order
+  // Orders 0 to 2 send the fill that is due earliest, as the L2 model does, with a line's two data beats
+  // one edge apart and every line's first beat of a random half, of half 0 or of half 1. Order 3 sends a
+  // random due fill and order 4 a due grant before any data beat. Orders 5 and 6 send the fill due
+  // earliest, with the half-0 or the half-1 beats of all 32 lines first.
+  function automatic string fill_order_name(int order);
+    case (order)
+      0: return "earliest due, first beats of random halves";
+      1: return "earliest due, first beats of half 0";
+      2: return "earliest due, first beats of half 1";
+      3: return "a random due fill, first beats of random halves";
+      4: return "grants first, first beats of random halves";
+      5: return "earliest due, every half-0 beat first";
+      default: return "earliest due, every half-1 beat first";
+    endcase
+  endfunction
+
+  // Due edge of a fill, also while order_fills parks it
+  function automatic longint own_due_edge(fill_event fill);
+    return fill.due_edge >= 2 * FAR ? fill.due_edge - 2 * FAR : fill.due_edge;
+  endfunction
+
+  // Choose the fill that the L2 sends at the next edge
+  // The other fills are parked at their own due edge plus 2 x FAR, so that the L2 model sends only the
+  // chosen one and every fill keeps its due edge for the next choice.
+  function automatic void order_fills(int order);
+    int pick;
+    int due_count;
+    longint own;
+    pick = -1;
+    due_count = 0;
+    foreach (fill_events[i]) begin
+      own = own_due_edge(fill_events[i]);
+      if (own > edge_now + 2)
+        continue;
+      due_count++;
+      if (pick < 0)
+        pick = i;
+      else if (order == 3) begin
+        if (rng.below(due_count) == 0)
+          pick = i;
+      end else if (order == 4 && fill_events[i].dataless != fill_events[pick].dataless) begin
+        if (fill_events[i].dataless)
+          pick = i;
+      end else if (own < own_due_edge(fill_events[pick])) begin
+        pick = i;
+      end
+    end
+    foreach (fill_events[i]) begin
+      own = own_due_edge(fill_events[i]);
+      if (own < FAR)
+        fill_events[i].due_edge = i == pick ? own : 2 * FAR + own;
+    end
+  endfunction
+
+  // One stream of predicted full lines against the 64 held data beats of 32 partial lines
+  task automatic fill_stream_trial(int order, bit fixed_bytes, bit [19:0] pcs[$], output real rate);
+    store_record stream[$];
+    bit [39:0] line;
+    bit first_half[$];
+    int held_index[bit [39:0]];
+    longint low_edges[$];
+    longint wait_edges[$];
+    longint span_first;
+    longint span_last;
+    bit released;
+    int line_number;
+    bit second;
+    int held_left;
+    int count;
+    int ready_low;
+    int credit_wait;
+    int busiest;
+
+    // Hold the data of 32 partial lines from untrained PCs
+    pressure_lines.delete();
+    for (int k = 0; k < 32; k++) begin
+      line = fresh_line();
+      pressure_lines.push_back(line);
+      held_index[line] = k;
+      lines[line].hold_fills = 1'b1;
+      if (fixed_bytes)
+        void'(push_store(line, 1'b1, cold_pc(), byte_range(8, 4)));
+      else
+        void'(push_store(line, rng.below(2), cold_pc(), random_byte_en()));
+      first_half.push_back(order == 1 || order == 5 ? 1'b0 : order == 2 || order == 6 ? 1'b1 : rng.below(2));
+    end
+    wait_all_requested(pressure_lines);
+    wait_cycles(8);
+
+    // Queue the stream, one request and one beat a cycle, each grant due 6 edges after its request
+    set_delays(5, 5, 5, 5, 0);
+    for (int k = 0; k < 140; k++) begin
+      line = fresh_line();
+      stream.push_back(push_store(line, 1'b0, pcs[k % 4], 32'hFFFF_FFFF));
+      stream.push_back(push_store(line, 1'b1, pcs[k % 4], 32'hFFFF_FFFF));
+    end
+
+    // Send one fill a cycle by the order until every held beat is sampled
+    released = 1'b0;
+    held_left = 64;
+    busiest = 0;
+    count = 0;
+    while ((!released || held_left > 0) && count < 4000) begin
+      tick();
+      count++;
+
+      // Date the held beats back after 100 beats of the stream, so that all are due before any grant
+      // and go back to back in the order's sequence
+      if (!released && stream[99].beat_edge != 0) begin
+        foreach (fill_events[i])
+          if (!fill_events[i].dataless && held_index.exists(fill_events[i].entry.line)) begin
+            line_number = held_index[fill_events[i].entry.line];
+            second = fill_events[i].half != first_half[line_number];
+            fill_events[i].due_edge = edge_now - 64
+                                      + (order >= 5 ? line_number + 32 * second : 2 * line_number + second);
+          end
+        foreach (pressure_lines[k])
+          lines[pressure_lines[k]].hold_fills = 1'b0;
+        released = 1'b1;
+      end
+      order_fills(order);
+
+      // Count the held beats not yet sampled
+      held_left = 0;
+      foreach (fill_events[i])
+        if (!fill_events[i].dataless && held_index.exists(fill_events[i].entry.line))
+          held_left++;
+      if (fill_sent != null)
+        if (!fill_sent.dataless && held_index.exists(fill_sent.entry.line))
+          held_left++;
+
+      // Record the edges that find ready low or a beat without a credit
+      if (st_req_ready !== 1'b1 && req_drv)
+        low_edges.push_back(edge_now + 1);
+      if (!beat_drv && beat_queue.size() > 0)
+        wait_edges.push_back(edge_now + 1);
+      if (by_txn.size() > busiest)
+        busiest = by_txn.size();
+    end
+    if (held_left > 0)
+      error($sformatf("fill stream: %0d held data beats not sent after 4000 cycles", held_left));
+
+    // Send the parked grants by their due edges
+    foreach (fill_events[i])
+      fill_events[i].due_edge = own_due_edge(fill_events[i]);
+    drain();
+    measure_fill_window(stream, rate);
+
+    // Count the stalls over the span of the data beats
+    span_first = FAR;
+    span_last = 0;
+    foreach (pressure_lines[k]) begin
+      if (lines[pressure_lines[k]].first_data_edge < span_first)
+        span_first = lines[pressure_lines[k]].first_data_edge;
+      span_last = max2(span_last, lines[pressure_lines[k]].last_data_edge);
+    end
+    ready_low = 0;
+    foreach (low_edges[i])
+      if (low_edges[i] >= span_first && low_edges[i] <= span_last)
+        ready_low++;
+    credit_wait = 0;
+    foreach (wait_edges[i])
+      if (wait_edges[i] >= span_first && wait_edges[i] <= span_last)
+        credit_wait++;
+    note($sformatf("in that span st_req_ready is low at %0d edges and a beat waits for a credit at %0d; up to %0d entries busy",
+                   ready_low, credit_wait, busiest));
+    pressure_lines.delete();
+  endtask
+
+  // Store rate under a 64-beat fill stream, by the L2's order of fills
+  // The rate is reported, not judged: the target holds only under some orders.
+  task automatic run_fill_stream_order();
+    bit [19:0] pcs[$];
+    real rate;
+    real worst;
+    real lowest;
+    real bound;
+    string lowest_order;
+    string held_orders;
+    string missed_orders;
+    for (int i = 0; i < 4; i++)
+      pcs.push_back(hot_pc(70 + i));
+    note("fill stream: four PCs trained to confidence 3");
+    train_count(pcs, 3);
+    bound = 30.0 / period_ns;
+    lowest = 1000.0;
+    lowest_order = "";
+    held_orders = "";
+    missed_orders = "";
+
+    // Four streams an order, two with partial lines of random halves and bytes, two of bytes 8 to 11 of half 1
+    for (int order = 0; order < 7; order++) begin
+      worst = 1000.0;
+      for (int stream_number = 0; stream_number < 4; stream_number++) begin
+        note($sformatf("fill stream %0d, order %s, partial lines %s", stream_number, fill_order_name(order),
+                       stream_number % 2 ? "of bytes 8 to 11 of half 1" : "of random halves and bytes"));
+        fill_stream_trial(order, stream_number % 2, pcs, rate);
+        if (rate < worst)
+          worst = rate;
+      end
+      note($sformatf("store_gbps_under_fill %0.2f, fill order %s, lowest of 4 streams", worst, fill_order_name(order)));
+      if (worst < lowest) begin
+        lowest = worst;
+        lowest_order = fill_order_name(order);
+      end
+      if (worst >= bound)
+        held_orders = {held_orders, held_orders == "" ? "" : "; ", fill_order_name(order)};
+      else
+        missed_orders = {missed_orders, missed_orders == "" ? "" : "; ", fill_order_name(order)};
+    end
+
+    // Report the lowest rate and the orders that keep 15 beats in 16 cycles
+    note($sformatf("store_gbps_under_fill %0.2f, lowest over the fill orders, under %s", lowest, lowest_order));
+    note($sformatf("%0.2f GB/s (15 beats in 16 cycles) held under: %s", bound, held_orders == "" ? "none" : held_orders));
+    note($sformatf("%0.2f GB/s (15 beats in 16 cycles) missed under: %s", bound, missed_orders == "" ? "none" : missed_orders));
+  endtask
+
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
