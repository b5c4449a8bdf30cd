--- a/tb/store_mshr_tb.sv
+++ b/tb/store_mshr_tb.sv
@@ -3977,2 +3977,5 @@
     case (test_name)
+      "reset_read_edge": run_reset_read_edge();
+      "reset_short_pulse": run_reset_short_pulse();
+      "reset_glitch": run_reset_glitch();
       "workload": run_workload();
@@ -3997,2 +4000,149 @@
 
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
 endmodule
