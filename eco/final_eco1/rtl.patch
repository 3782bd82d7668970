diff -ruN a/rtl/makalu_held_lines.sv b/rtl/makalu_held_lines.sv
--- a/rtl/makalu_held_lines.sv
+++ b/rtl/makalu_held_lines.sv
@@ -15,6 +15,7 @@
   input  logic [5:0]      request_set,
   input  logic [1:0]      request_chunk,
   input  logic [15:0]     request_be,
+  input  logic            request_unmerged,
   output logic            request_held,
   output logic [WAYS-1:0] request_held_way,
   output logic            request_chunk_full,
@@ -59,7 +60,7 @@
   logic [RECORDS-1:0] fill_match;
 
   for (genvar i = 0; i < RECORDS; i++) begin : compare
-    assign request_match[i] = held_open[i] & (held_tag[i] == request_tag) & (held_set[i] == request_set);
+    assign request_match[i] = held_open[i] & ~request_unmerged & (held_tag[i] == request_tag) & (held_set[i] == request_set);
     assign chunk_full[i] = &held_byte_valid[i][request_chunk];
     assign set_held[i] = held_open[i] & (held_set[i] == buffer_set);
     assign fill_match[i] = held_open[i] & (held_tag[i] == fill_tag) & (held_set[i] == fill_set);
diff -ruN a/rtl/makalu_l1d.sv b/rtl/makalu_l1d.sv
--- a/rtl/makalu_l1d.sv
+++ b/rtl/makalu_l1d.sv
@@ -124,6 +124,7 @@
   logic             write_grouping_enable;
   logic             load_bypass_enable;
   logic             counter_enable;
+  logic             merge_disable;
   logic              held_any;
   logic [10:0]       events;
   logic [10:0][31:0] counter_values;
@@ -158,7 +159,8 @@
     .counter_values        (counter_values),
     .write_grouping_enable (write_grouping_enable),
     .load_bypass_enable    (load_bypass_enable),
-    .counter_enable        (counter_enable)
+    .counter_enable        (counter_enable),
+    .merge_disable         (merge_disable)
   );
 
   makalu_counters counters (
@@ -171,6 +173,8 @@
 
   // held-line records, and the store that takes a way for one
   logic            request_enables;
+  logic            request_unmerged;
+  logic            merge_off;
   logic            request_held;
   logic [WAYS-1:0] request_held_way;
   logic            request_chunk_full;
@@ -194,6 +198,9 @@
   logic            store_changed;
 
   assign request_enables = |request_be;
+
+  // With merging off a store does not see its held line, so it is answered without a write.
+  assign request_unmerged = merge_off & request_write;
   assign held_hit_way = {WAYS{request_chunk_full}} & request_held_way;
 
   // tag store
@@ -323,6 +330,7 @@
     .request_set        (request_set),
     .request_chunk      (request_chunk),
     .request_be         (request_be),
+    .request_unmerged   (request_unmerged),
     .request_held       (request_held),
     .request_held_way   (request_held_way),
     .request_chunk_full (request_chunk_full),
@@ -367,6 +375,8 @@
     .rst_n                 (rst_n),
     .write_grouping_enable (write_grouping_enable),
     .load_bypass_enable    (load_bypass_enable),
+    .merge_disable         (merge_disable),
+    .merge_off             (merge_off),
     .init_done             (init_done),
     .request_valid         (request_valid),
     .request_write         (request_write),
diff -ruN a/rtl/makalu_regs.sv b/rtl/makalu_regs.sv
--- a/rtl/makalu_regs.sv
+++ b/rtl/makalu_regs.sv
@@ -44,14 +44,15 @@
   input  logic [10:0][31:0] counter_values,
   output logic             write_grouping_enable,
   output logic             load_bypass_enable,
-  output logic             counter_enable
+  output logic             counter_enable,
+  output logic             merge_disable
 );
 
   localparam logic [11:0] ID_ADDRESS = 12'h000;
   localparam logic [11:0] CTRL_ADDRESS = 12'h004;
   localparam logic [11:0] STATUS_ADDRESS = 12'h008;
   localparam logic [11:0] COUNTER_ADDRESS = 12'h100;
-  localparam logic [31:0] ID_VALUE = 32'h4D4C_0200 + 32'(WAYS);
+  localparam logic [31:0] ID_VALUE = 32'h4D4C_0300 + 32'(WAYS);
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
@@ -59,7 +60,7 @@
   logic       address_held;
   logic       address_is_ctrl;
   logic       data_held;
-  logic [2:0] data_bits;
+  logic [3:0] data_bits;
   logic       data_strobe;
   logic       write_now;
 
@@ -95,7 +96,7 @@
 
   always_ff @(posedge reg_clk) begin
     if (axi_wvalid && axi_wready) begin
-      data_bits <= axi_wdata[2:0];
+      data_bits <= axi_wdata[3:0];
       data_strobe <= axi_wstrb[0];
     end
   end
@@ -113,6 +114,14 @@
     end
   end
 
+  always_ff @(posedge reg_clk) begin
+    if (!reg_rst_n) begin
+      merge_disable <= 1'b0;
+    end else if (write_now && address_is_ctrl && data_strobe) begin
+      merge_disable <= data_bits[3];
+    end
+  end
+
   // write response
   logic write_error;
 
@@ -139,7 +148,7 @@
     read_mapped = 1'b1;
     case (axi_araddr)
       ID_ADDRESS: read_value = ID_VALUE;
-      CTRL_ADDRESS: read_value = {29'b0, counter_enable, load_bypass_enable, write_grouping_enable};
+      CTRL_ADDRESS: read_value = {28'b0, merge_disable, counter_enable, load_bypass_enable, write_grouping_enable};
       STATUS_ADDRESS: read_value = {30'b0, held_any & rst_n, init_done & rst_n};
       default: read_mapped = 1'b0;
     endcase
diff -ruN a/rtl/makalu_scheduler.sv b/rtl/makalu_scheduler.sv
--- a/rtl/makalu_scheduler.sv
+++ b/rtl/makalu_scheduler.sv
@@ -2,9 +2,10 @@
 // write-back that write grouping off demands, and the request in P1: a store to another set
 // swaps the set buffer, a load to the buffered set is served from it, and any other load reads
 // the arrays. A store whose line is neither in E nor in M and not held takes a way for a new
-// held line, and merges into it in a later cycle. Swaps, fills, full-set takes and tag
-// initialization run as short sequences with at most one macro operation a cycle, loaded into
-// the macro input registers a cycle before the macros run.
+// held line, and merges into it in a later cycle. With merging off, every store that does
+// not hit is answered at once. Swaps, fills, full-set takes and tag initialization run as
+// short sequences with at most one macro operation a cycle, loaded into the macro input
+// registers a cycle before the macros run.
 module makalu_scheduler #(
   parameter int WAYS = 4
 ) (
@@ -14,6 +15,8 @@
   // enables from the register block
   input  logic            write_grouping_enable,
   input  logic            load_bypass_enable,
+  input  logic            merge_disable,
+  output logic            merge_off,
   output logic            init_done,
 
   // request in P1
@@ -138,7 +141,7 @@
 
   assign store_decide = store_turn & set_match;
   assign store_hit = |writable_way;
-  assign store_answer = store_hit | request_held | ~request_enables;
+  assign store_answer = store_hit | request_held | ~request_enables | merge_off;
   assign merge_way = {WAYS{store_turn}} & (writable_way | ({WAYS{set_match & request_held}} & request_held_way));
   assign store_response = store_decide & store_answer;
   assign store_miss = ~store_hit;
@@ -351,6 +354,19 @@
     end
   end
 
+  // The merge disable is taken in every cycle, so a store accepted once the write has been
+  // answered is decided with the new value. It is held from a store's pick or take of a way
+  // to its merge, so that store is performed with the value it was decided under.
+  logic merge_hold;
+
+  assign merge_hold = store_pick | (~request_done & (store_take | opening));
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || !merge_hold) begin
+      merge_off <= merge_disable;
+    end
+  end
+
   // Enables are taken only between requests, never inside a swap or a fill.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
