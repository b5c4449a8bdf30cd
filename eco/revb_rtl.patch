diff -ru a/rtl/mshr_file.sv b/rtl/mshr_file.sv
--- a/rtl/mshr_file.sv
+++ b/rtl/mshr_file.sv
@@ -78,6 +78,7 @@
   output logic                     train_valid,
   output logic [19:0]              train_pc_hash,
   output logic                     train_up,
+  output logic                     train_evict,
   input  logic                     train_ready,
 
   output logic                     event_fallback_snoop,
@@ -100,6 +101,7 @@
   logic [ENTRIES-1:0][6:0]  age;
   logic [ENTRIES-1:0]       train_down_flag;
   logic [ENTRIES-1:0]       train_up_flag;
+  logic [ENTRIES-1:0]       train_evict_flag;
   logic [ENTRIES-1:0]       evict_eligible;
   logic [ENTRIES-1:0]       train_take;
   logic [3:0]               tick_count;
@@ -121,6 +123,7 @@
   logic                     train_pick_valid;
   logic [19:0]              train_next_pc_hash;
   logic                     train_next_up;
+  logic                     train_next_evict;
   logic                     any_release;
 
   // Keep the candidates with the highest age in a range of bits
@@ -256,6 +259,7 @@
         age[e] <= 7'd0;
         train_down_flag[e] <= 1'b0;
         train_up_flag[e] <= 1'b0;
+        train_evict_flag[e] <= 1'b0;
       end else begin
         if (allocated[e]) begin
           valid_q[e] <= 1'b1;
@@ -274,6 +278,12 @@
         end else if (fallback_here) begin
           fallback_pending[e] <= 1'b0;
         end
+        // Mark an eviction as the down event's cause
+        // An entry falls back once, and a possible snoop release holds every eviction off in its cycle, so
+        // the flag is cleared only with the entry. The predictor reads it with down events alone.
+        if (evict_here) begin
+          train_evict_flag[e] <= 1'b1;
+        end
         if (arrival_here) begin
           fill_arrived[e][arrival_half] <= 1'b1;
         end
@@ -410,16 +420,19 @@
   end
 
   assign train_next_up = !(|(train_pick & train_down_flag));
+  assign train_next_evict = |(train_pick & train_evict_flag);
 
   always_ff @(posedge clk) begin
     if (core_reset) begin
       train_valid <= 1'b0;
       train_pc_hash <= 20'd0;
       train_up <= 1'b0;
+      train_evict <= 1'b0;
     end else if (train_load) begin
       train_valid <= 1'b1;
       train_pc_hash <= train_next_pc_hash;
       train_up <= train_next_up;
+      train_evict <= train_next_evict;
     end else if (train_ready) begin
       train_valid <= 1'b0;
     end
diff -ru a/rtl/store_mshr.sv b/rtl/store_mshr.sv
--- a/rtl/store_mshr.sv
+++ b/rtl/store_mshr.sv
@@ -101,6 +101,7 @@
   logic                     train_valid;
   logic [19:0]              train_pc_hash;
   logic                     train_up;
+  logic                     train_evict;
   logic                     train_ready;
   logic                     train_hold;
 
@@ -291,6 +292,7 @@
     .train_valid(train_valid),
     .train_pc_hash(train_pc_hash),
     .train_up(train_up),
+    .train_evict(train_evict),
     .train_ready(train_ready),
     .train_hold(train_hold)
   );
@@ -453,6 +455,7 @@
     .train_valid(train_valid),
     .train_pc_hash(train_pc_hash),
     .train_up(train_up),
+    .train_evict(train_evict),
     .train_ready(train_ready),
     .event_fallback_snoop(event_fallback_snoop),
     .event_fallback_evict(event_fallback_evict)
diff -ru a/rtl/store_predictor.sv b/rtl/store_predictor.sv
--- a/rtl/store_predictor.sv
+++ b/rtl/store_predictor.sv
@@ -13,6 +13,7 @@
   input  logic        train_valid,
   input  logic [19:0] train_pc_hash,
   input  logic        train_up,
+  input  logic        train_evict,
   output logic        train_ready,
   output logic        train_hold
 );
@@ -20,18 +21,24 @@
   localparam int BANKS = 4;
   localparam int QUEUE_DEPTH = 4;
 
+  // The cause leads the event, so that the bits of the A0 fields keep their numbers.
   typedef struct packed {
+    logic        evict;
     logic [19:0] pc_hash;
     logic        up;
   } training_event_t;
 
   // Step a way's confidence for one event
+  // A down event caused by a snoop still points the replacement bit away from its way.
   // verilator lint_off UNUSEDSIGNAL
   function automatic logic [2:0] confidence_step(input logic [2:0] confidence, input training_event_t event_in);
     if (event_in.up) begin
       return (confidence == 3'd7) ? 3'd7 : confidence + 3'd1;
     end
-    return (confidence == 3'd0) ? 3'd0 : confidence - 3'd1;
+    if (event_in.evict) begin
+      return (confidence < 3'd2) ? 3'd0 : confidence - 3'd2;
+    end
+    return confidence;
   endfunction
   // verilator lint_on UNUSEDSIGNAL
 
@@ -99,7 +106,7 @@
   assign queue_full = (queue_count == 3'(QUEUE_DEPTH));
   assign train_ready = !queue_full && !sweep_busy;
   assign queue_push = train_valid && train_ready && train_enable;
-  assign queue_event = '{pc_hash: train_pc_hash, up: train_up};
+  assign queue_event = '{evict: train_evict, pc_hash: train_pc_hash, up: train_up};
   assign head = queue[queue_read_pointer];
 
   always_ff @(posedge clk) begin
