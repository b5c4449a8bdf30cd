diff -ru a/rtl/config_regs.sv b/rtl/config_regs.sv
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -1,6 +1,7 @@
 // Configuration registers
 
 module config_regs (
+  input  logic        clk,
   input  logic        cfg_clk,
   input  logic        cfg_reset,
   input  logic        cfg_reset_sync_n,
@@ -29,6 +30,7 @@
 
   output logic        predict_enable,
   output logic        train_enable,
+  output logic        base_rule,
   output logic [2:0]  threshold,
   output logic [5:0]  evict_age,
   output logic [5:0]  evict_reserve,
@@ -77,6 +79,8 @@
   logic        read_is_counter;
   logic        read_mapped;
   logic [31:0] read_value;
+  logic        ctrl_write;
+  logic        ctrl_write_seen;
 
   // Gate the handshake outputs while the domain is in reset
   // The synchronized output falls with the reset port, and the logic reset covers the two edges after its
@@ -179,6 +183,24 @@
     end
   end
 
+  // CTRL.base_rule on clk
+  // The write term is high for one whole cfg_clk cycle, two clk cycles. The bit loads in the second of them,
+  // at the cfg_clk edge where bits 1 and 0 change, so that a read never returns old and new bits together.
+  // Like bits 1 and 0 it follows the configuration domain's reset alone.
+  assign ctrl_write = write_byte_zero && write_word == WORD_CTRL;
+
+  always_ff @(posedge clk) begin
+    if (cfg_reset) begin
+      ctrl_write_seen <= 1'b0;
+      base_rule <= 1'b0;
+    end else begin
+      ctrl_write_seen <= ctrl_write;
+      if (ctrl_write && ctrl_write_seen) begin
+        base_rule <= write_value[2];
+      end
+    end
+  end
+
   // Hold counter reads off while the core domain is in reset
   // The read address is seen one edge before it is taken, so arready is a register. A core reset that
   // starts between the two edges lets the read through, and it returns the cleared counter.
@@ -218,7 +240,7 @@
     read_value = 32'd0;
     case (read_word)
       WORD_ID: read_value = {24'h534d00, entries};
-      WORD_CTRL: read_value = {30'd0, train_enable, predict_enable};
+      WORD_CTRL: read_value = {29'd0, base_rule, train_enable, predict_enable};
       WORD_THRESHOLD: read_value = {29'd0, threshold};
       WORD_EVICT_AGE: read_value = {26'd0, evict_age};
       WORD_EVICT_RESERVE: read_value = {26'd0, evict_reserve};
diff -ru a/rtl/store_mshr.sv b/rtl/store_mshr.sv
--- a/rtl/store_mshr.sv
+++ b/rtl/store_mshr.sv
@@ -79,6 +79,7 @@
   // Configuration and counters
   logic                     predict_enable;
   logic                     train_enable;
+  logic                     base_rule;
   logic [2:0]               threshold;
   logic [5:0]               evict_age;
   logic [5:0]               evict_reserve;
@@ -227,6 +228,7 @@
 
   // Configuration slave
   config_regs config_slave (
+    .clk(clk),
     .cfg_clk(cfg_clk),
     .cfg_reset(cfg_reset),
     .cfg_reset_sync_n(cfg_reset_sync_n),
@@ -250,6 +252,7 @@
     .axi_rresp(axi_rresp),
     .predict_enable(predict_enable),
     .train_enable(train_enable),
+    .base_rule(base_rule),
     .threshold(threshold),
     .evict_age(evict_age),
     .evict_reserve(evict_reserve),
@@ -284,6 +287,7 @@
     .core_reset(core_reset),
     .predict_enable(predict_enable),
     .train_enable(train_enable),
+    .base_rule(base_rule),
     .threshold(threshold),
     .sweep_busy(sweep_busy),
     .lookup_valid(lookup_valid),
diff -ru a/rtl/store_predictor.sv b/rtl/store_predictor.sv
--- a/rtl/store_predictor.sv
+++ b/rtl/store_predictor.sv
@@ -5,6 +5,7 @@
   input  logic        core_reset,
   input  logic        predict_enable,
   input  logic        train_enable,
+  input  logic        base_rule,
   input  logic [2:0]  threshold,
   output logic        sweep_busy,
   input  logic        lookup_valid,
@@ -33,12 +34,17 @@
   } training_event_t;
 
   // Step a way's confidence for one event
-  // A down event caused by a snoop still points the replacement bit away from its way.
+  // A down event caused by a snoop still points the replacement bit away from its way. With the base rule
+  // every down event takes one off, whatever its cause.
   // verilator lint_off UNUSEDSIGNAL
-  function automatic logic [2:0] confidence_step(input logic [2:0] confidence, input training_event_t event_in);
+  function automatic logic [2:0] confidence_step(input logic [2:0] confidence, input training_event_t event_in,
+                                                 input logic base);
     if (event_in.up) begin
       return (confidence == 3'd7) ? 3'd7 : confidence + 3'd1;
     end
+    if (base) begin
+      return (confidence == 3'd0) ? 3'd0 : confidence - 3'd1;
+    end
     if (event_in.evict) begin
       return (confidence < 3'd2) ? 3'd0 : confidence - 3'd2;
     end
@@ -257,10 +263,10 @@
     end
 
     if (match0) begin
-      confidence0 = confidence_step(confidence0, t1_event);
+      confidence0 = confidence_step(confidence0, t1_event, base_rule);
       replace = 1'b1;
     end else if (match1) begin
-      confidence1 = confidence_step(confidence1, t1_event);
+      confidence1 = confidence_step(confidence1, t1_event, base_rule);
       replace = 1'b0;
     end else if (t1_event.up && victim) begin
       valid1 = 1'b1;
