--- a/tb/store_mshr_tb.sv
+++ b/tb/store_mshr_tb.sv
@@ -3977,2 +3977,3 @@
     case (test_name)
+      "fill_stream_order": run_fill_stream_order();
       "workload": run_workload();
@@ -3997,2 +3998,220 @@
 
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
 endmodule
