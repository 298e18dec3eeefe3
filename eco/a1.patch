--- a/rtl/lpm_walk_stage.sv
+++ b/rtl/lpm_walk_stage.sv
@@ -59,7 +59,9 @@
   logic [15:0]           below_slot;
   // slot_leaf and slot_child are kept as single nets that feed all their
   // loads, so that a metal-only change can turn them off.
+  (* keep *) logic       slot_leaf_map;
   (* keep *) logic       slot_leaf;
+  logic                  child_base_reserved;
   logic [4:0]            leaf_count;
   logic [4:0]            leaf_step;
   logic [8:0]            leaf_next_hop;
@@ -142,6 +144,10 @@
   assign leaf_base = node_word[49:41];
   assign node_bad  = ^node_word;
 
+  // A child base of all ones marks a node that ends every walk at its
+  // default, so it turns both slot bits off.
+  assign child_base_reserved = &node_word[40:32];
+
   // Slot
   assign slot = b_dest[DEST_WIDTH-1 -: 4];
 
@@ -156,7 +162,8 @@
   // so turning slot_leaf off alone selects the node's default. The count
   // leaves out the slot's own bit, so that no count bit can stand in for
   // slot_leaf and synthesis keeps every one of its masks.
-  assign slot_leaf     = leaf_map[slot];
+  assign slot_leaf_map = leaf_map[slot];
+  assign slot_leaf     = slot_leaf_map & ~child_base_reserved;
   assign leaf_count    = count_ones(leaf_map & below_slot);
   assign leaf_step     = (leaf_count + 5'd1) & {5{slot_leaf}};
   assign leaf_next_hop = leaf_base + {4'd0, leaf_step};
@@ -165,17 +172,19 @@
   if (LEVEL < 6) begin : g_child
     logic [15:0]     child_map;
     logic [8:0]      child_base;
+    (* keep *) logic slot_child_map;
     (* keep *) logic slot_child;
     logic [4:0]      child_count;
 
     assign child_map  = node_word[15:0];
     assign child_base = node_word[40:32];
 
-    assign slot_child  = child_map[slot];
-    assign child_count = count_ones(child_map & below_slot);
-    assign child_addr  = child_base + {4'd0, child_count};
-    assign out_walking = b_walking & slot_child;
-    assign out_dest    = b_dest[DEST_WIDTH-5:0];
+    assign slot_child_map = child_map[slot];
+    assign slot_child     = slot_child_map & ~child_base_reserved;
+    assign child_count    = count_ones(child_map & below_slot);
+    assign child_addr     = child_base + {4'd0, child_count};
+    assign out_walking    = b_walking & slot_child;
+    assign out_dest       = b_dest[DEST_WIDTH-5:0];
   end else begin : g_last
     // The child map is ignored at the last level, so every walk ends here.
     assign child_addr  = 9'd0;
--- a/rtl/lpm_cmd_core.sv
+++ b/rtl/lpm_cmd_core.sv
@@ -82,6 +82,7 @@
   logic             parity_seen;
   logic             miss_seen;
   logic             credit_over_seen;
+  logic             label_parity_seen;
   logic [31:0]      key_count;
   logic [31:0]      result_count;
   logic [31:0]      recirc_count;
@@ -238,7 +239,7 @@
     end
   end
 
-  assign status_value = {15'd0, 1'b0, 1'b0, credit_over_seen, miss_seen, parity_seen, 1'b0, queue_used, credits};
+  assign status_value = {15'd0, label_parity_seen, 1'b0, credit_over_seen, miss_seen, parity_seen, 1'b0, queue_used, credits};
 
   // LABEL_BASE (offset 0) is the default arm, because offsets 6, 7 and above
   // 16 never arrive here: the APB side answers them itself.
@@ -279,13 +280,15 @@
   // An event in the cycle of a clearing write stays set.
   always_ff @(posedge clk) begin
     if (srst) begin
-      parity_seen      <= 1'b0;
-      miss_seen        <= 1'b0;
-      credit_over_seen <= 1'b0;
+      parity_seen       <= 1'b0;
+      miss_seen         <= 1'b0;
+      credit_over_seen  <= 1'b0;
+      label_parity_seen <= 1'b0;
     end else begin
-      parity_seen      <= (|parity_error) | (parity_seen & ~(status_write & wr_data[12]));
-      miss_seen        <= label_miss | (miss_seen & ~(status_write & wr_data[13]));
-      credit_over_seen <= credit_over | (credit_over_seen & ~(status_write & wr_data[14]));
+      parity_seen       <= (|parity_error) | (parity_seen & ~(status_write & wr_data[12]));
+      miss_seen         <= label_miss | (miss_seen & ~(status_write & wr_data[13]));
+      credit_over_seen  <= credit_over | (credit_over_seen & ~(status_write & wr_data[14]));
+      label_parity_seen <= parity_error[0] | (label_parity_seen & ~(status_write & wr_data[16]));
     end
   end
 
--- a/rtl/lpm_apb_if.sv
+++ b/rtl/lpm_apb_if.sv
@@ -33,7 +33,7 @@
   input  logic        core_in_reset
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4C50_4D01;
+  localparam logic [31:0] ID_VALUE = 32'h4C50_4D11;
 
   // Reset of the core seen at the start of an access for this many cycles
   // ends it with an error. A shorter wait would fail an access made in the
