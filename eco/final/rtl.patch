diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -10,6 +10,7 @@
     "rtl/makalu_slice.sv",
     "rtl/makalu_request_stage.sv",
     "rtl/makalu_tag_store.sv",
+    "rtl/makalu_held_lines.sv",
     "rtl/makalu_fill_control.sv",
     "rtl/makalu_scheduler.sv",
     "rtl/makalu_access_pipeline.sv",
diff -ruN a/rtl/makalu_access_pipeline.sv b/rtl/makalu_access_pipeline.sv
--- a/rtl/makalu_access_pipeline.sv
+++ b/rtl/makalu_access_pipeline.sv
@@ -1,7 +1,8 @@
-// Pipeline registers P2 to P4 behind the scheduler. A store hit applies its dirty flag and E to
-// M change at the end of P2, a buffer-served load snapshots its bytes at the end of P2, an
-// array load compares the tag macros' output in P3, and every hit touches the pseudo-LRU bits
-// at the end of P3. In P4 the slices select the load data that enters the return queue.
+// Pipeline registers P2 to P4 behind the scheduler. A store applies its dirty flag at the end of
+// P2, and a store hit its E to M change. A buffer-served load snapshots its bytes at the end of
+// P2, an array load compares the tag macros' output in P3 or takes the held-line hit found in P1,
+// and every hit touches the pseudo-LRU bits at the end of P3. In P4 the slices select the load
+// data that enters the return queue.
 module makalu_access_pipeline #(
   parameter int WAYS = 4
 ) (
@@ -12,6 +13,8 @@
   input  logic            load_issue,
   input  logic            load_from_buffer,
   input  logic [WAYS-1:0] readable_way,
+  input  logic [WAYS-1:0] writable_way,
+  input  logic [WAYS-1:0] held_hit_way,
   input  logic [WAYS-1:0] merge_way,
   input  logic [WAYS-1:0] differs_way,
   input  logic [25:0]     request_tag,
@@ -19,6 +22,7 @@
   input  logic [1:0]      request_chunk,
 
   // P2
+  output logic            store_changed,
   output logic [WAYS-1:0] changed_way,
   output logic            silent_store,
   output logic            snap_capture,
@@ -54,14 +58,18 @@
   logic            p2_store;
   logic            p2_buffer;
   logic            p2_hit;
+  logic            p2_held;
+  logic            p2_exclusive;
   logic [1:0]      p2_way;
   logic [WAYS-1:0] p2_changed;
   logic [1:0]      p2_chunk;
   logic [25:0]     p2_tag;
   logic [5:0]      p2_set;
   logic            store_issue;
+  logic [WAYS-1:0] load_way;
 
   assign store_issue = |merge_way;
+  assign load_way = readable_way | held_hit_way;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -75,16 +83,20 @@
 
   always_ff @(posedge clk) begin
     p2_buffer <= load_from_buffer | store_issue;
-    p2_hit <= store_issue | (|readable_way);
-    p2_way <= way_index(store_issue ? merge_way : readable_way);
+    p2_hit <= store_issue | (|load_way);
+    p2_held <= |held_hit_way;
+    p2_exclusive <= |writable_way;
+    p2_way <= way_index(store_issue ? merge_way : load_way);
     p2_changed <= merge_way & differs_way;
     p2_chunk <= request_chunk;
     p2_tag <= request_tag;
     p2_set <= request_set;
   end
 
-  assign changed_way = {WAYS{p2_store}} & p2_changed;
-  assign silent_store = p2_store & ~|p2_changed;
+  // Only a tag-copy hit in E or M turns M, so a held way stays I while its record is open.
+  assign store_changed = p2_store & (|p2_changed);
+  assign changed_way = {WAYS{p2_store & p2_exclusive}} & p2_changed;
+  assign silent_store = p2_store & p2_exclusive & ~|p2_changed;
   assign snap_capture = p2_load & p2_buffer;
   assign snap_way = p2_way;
   assign snap_chunk = p2_chunk;
@@ -94,6 +106,7 @@
   logic       p3_store;
   logic       p3_buffer;
   logic       p3_hit;
+  logic       p3_held;
   logic [1:0] p3_way;
   logic [1:0] p3_chunk;
   logic [5:0] p3_set;
@@ -113,14 +126,16 @@
   always_ff @(posedge clk) begin
     p3_buffer <= p2_buffer;
     p3_hit <= p2_hit;
+    p3_held <= p2_held;
     p3_way <= p2_way;
     p3_chunk <= p2_chunk;
     read_tag <= p2_tag;
     p3_set <= p2_set;
   end
 
-  assign hit_now = p3_buffer ? p3_hit : |read_hit_way;
-  assign way_now = p3_buffer ? p3_way : way_index(read_hit_way);
+  // A held way is I in the tag macros, so an array load of a held line hits only through P1.
+  assign hit_now = p3_buffer ? p3_hit : (|read_hit_way) | p3_held;
+  assign way_now = (p3_buffer | p3_held) ? p3_way : way_index(read_hit_way);
 
   assign touch = (p3_load | p3_store) & hit_now;
   assign touch_set = p3_set;
diff -ruN a/rtl/makalu_counters.sv b/rtl/makalu_counters.sv
--- a/rtl/makalu_counters.sv
+++ b/rtl/makalu_counters.sv
@@ -1,15 +1,15 @@
 // Event counters, 32 bits each, wrapping
 module makalu_counters (
-  input  logic             clk,
-  input  logic             rst_n,
-  input  logic             enable,
-  input  logic [9:0]       events,
-  output logic [9:0][31:0] counter_values
+  input  logic              clk,
+  input  logic              rst_n,
+  input  logic              enable,
+  input  logic [10:0]       events,
+  output logic [10:0][31:0] counter_values
 );
 
   // The events are registered first, so that the request pins do not reach the incrementers.
   // A counter therefore lags its event by one cycle.
-  logic [9:0] events_seen;
+  logic [10:0] events_seen;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -19,7 +19,7 @@
     end
   end
 
-  for (genvar i = 0; i < 10; i++) begin : counter
+  for (genvar i = 0; i < 11; i++) begin : counter
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         counter_values[i] <= '0;
diff -ruN a/rtl/makalu_fill_control.sv b/rtl/makalu_fill_control.sv
--- a/rtl/makalu_fill_control.sv
+++ b/rtl/makalu_fill_control.sv
@@ -1,7 +1,9 @@
 // Fill register, line tracking on the fill port, the fill's way and the eviction register. A
 // beat is taken whenever the fill register is empty, and the scheduler frees the register as it
 // merges the beat into the set buffer. An M victim leaves the buffer in two eviction beats
-// before the fill's first beat merges over it.
+// before the fill's first beat merges over it. A line whose first beat arrives while an eviction
+// of that same line is starting or in flight, or waits in the fill register when one starts, is
+// marked stale, and the scheduler drops it.
 module makalu_fill_control #(
   parameter int WAYS = 4
 ) (
@@ -31,6 +33,7 @@
   output logic [5:0]      line_set,
   output logic [1:0]      line_state,
   output logic [255:0]    beat_data,
+  output logic            line_stale,
   input  logic            fill_release,
 
   // victim
@@ -104,6 +107,24 @@
     end
   end
 
+  // The eviction address is loaded at the end of the start cycle, so the window is registered
+  // with the beat and the address compared afterwards. It stays put until the next eviction,
+  // which a stale fill never starts. A store's take can start an eviction while a first beat
+  // waits, and that beat is in the window too.
+  logic line_window;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      line_window <= 1'b0;
+    end else if (line_start) begin
+      line_window <= evict_start | evict_valid;
+    end else if (evict_start && fill_full) begin
+      line_window <= 1'b1;
+    end
+  end
+
+  assign line_stale = line_window & ({line_tag, line_set} == evict_addr);
+
   // fill way and eviction address
   logic [25:0] victim_line_tag;
 
diff -ruN a/rtl/makalu_held_lines.sv b/rtl/makalu_held_lines.sv
--- a/rtl/makalu_held_lines.sv
+++ b/rtl/makalu_held_lines.sv
@@ -0,0 +1,186 @@
+// Held-line records for store-miss merging. A store whose line is neither in E nor in M takes a
+// way, which stays I in the tag copy, and a record keeps the line's tag, set and one-hot way
+// with a valid bit for every byte that stores have written since. The bytes themselves stay in
+// the data row. Requests and fills compare with all four records in parallel, and the line's own
+// fill in E or M merges around the valid bytes and closes its record.
+module makalu_held_lines #(
+  parameter int WAYS = 4
+) (
+  input  logic            clk,
+  input  logic            rst_n,
+  input  logic            scan_en,
+
+  // request compare in P1
+  input  logic [25:0]     request_tag,
+  input  logic [5:0]      request_set,
+  input  logic [1:0]      request_chunk,
+  input  logic [15:0]     request_be,
+  output logic            request_held,
+  output logic [WAYS-1:0] request_held_way,
+  output logic            request_chunk_full,
+
+  // store that writes a held line, and store that takes its way
+  input  logic            store_merge,
+  input  logic            store_take,
+  input  logic [WAYS-1:0] take_way,
+  output logic            record_free,
+
+  // held ways of the buffered set
+  input  logic [5:0]      buffer_set,
+  output logic [WAYS-1:0] held_mask,
+  output logic            set_room,
+
+  // fill
+  input  logic [25:0]     fill_tag,
+  input  logic [5:0]      fill_set,
+  output logic            fill_held,
+  output logic [WAYS-1:0] fill_held_way,
+  input  logic            victim_take,
+  output logic            fill_closing,
+  input  logic            fill_keep,
+  input  logic            fill_done,
+  output logic [63:0]     fill_mask,
+
+  output logic            held_any
+);
+
+  localparam int RECORDS = 4;
+
+  logic [RECORDS-1:0]            held_open;
+  logic [RECORDS-1:0][25:0]      held_tag;
+  logic [RECORDS-1:0][5:0]       held_set;
+  logic [RECORDS-1:0][WAYS-1:0]  held_way;
+  logic [RECORDS-1:0][3:0][15:0] held_byte_valid;
+
+  // compares with every record
+  logic [RECORDS-1:0] request_match;
+  logic [RECORDS-1:0] chunk_full;
+  logic [RECORDS-1:0] set_held;
+  logic [RECORDS-1:0] fill_match;
+
+  for (genvar i = 0; i < RECORDS; i++) begin : compare
+    assign request_match[i] = held_open[i] & (held_tag[i] == request_tag) & (held_set[i] == request_set);
+    assign chunk_full[i] = &held_byte_valid[i][request_chunk];
+    assign set_held[i] = held_open[i] & (held_set[i] == buffer_set);
+    assign fill_match[i] = held_open[i] & (held_tag[i] == fill_tag) & (held_set[i] == fill_set);
+  end
+
+  always_comb begin
+    request_held_way = '0;
+    held_mask = '0;
+    fill_held_way = '0;
+    for (int i = 0; i < RECORDS; i++) begin
+      request_held_way = request_held_way | ({WAYS{request_match[i]}} & held_way[i]);
+      held_mask = held_mask | ({WAYS{set_held[i]}} & held_way[i]);
+      fill_held_way = fill_held_way | ({WAYS{fill_match[i]}} & held_way[i]);
+    end
+  end
+
+  assign request_held = |request_match;
+  assign request_chunk_full = |(request_match & chunk_full);
+  assign fill_held = |fill_match;
+  assign held_any = |held_open;
+
+  // room in the buffered set, at most WAYS - 1 held ways
+  logic [2:0] held_count;
+
+  always_comb begin
+    held_count = '0;
+    for (int w = 0; w < WAYS; w++) begin
+      held_count = held_count + 3'(held_mask[w]);
+    end
+  end
+
+  assign set_room = held_count < 3'(WAYS - 1);
+
+  // lowest free record
+  logic [RECORDS-1:0] first_free;
+  logic [RECORDS-1:0] record_load;
+
+  assign first_free = ~held_open & (held_open + RECORDS'(1));
+  assign record_free = ~&held_open;
+  assign record_load = {RECORDS{store_take}} & first_free;
+
+  // bytes of the store in P1, by chunk
+  logic [3:0][15:0] store_bytes;
+
+  for (genvar c = 0; c < 4; c++) begin : chunk
+    assign store_bytes[c] = request_be & {16{request_chunk == 2'(c)}};
+  end
+
+  // the fill's record, chosen when its way is taken
+  logic [RECORDS-1:0] fill_record;
+
+  always_ff @(posedge clk) begin
+    if (victim_take) begin
+      fill_record <= fill_match;
+    end
+  end
+
+  assign fill_closing = |fill_record;
+
+  // records, each on its own clock gates
+  for (genvar i = 0; i < RECORDS; i++) begin : record
+    logic             valid_update;
+    logic             line_clk;
+    logic             valid_clk;
+    logic [25:0]      tag;
+    logic [5:0]       set;
+    logic [WAYS-1:0]  way;
+    logic [3:0][15:0] byte_valid;
+
+    assign valid_update = record_load[i] | (store_merge & request_match[i]);
+
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        held_open[i] <= 1'b0;
+      end else if (record_load[i]) begin
+        held_open[i] <= 1'b1;
+      end else if (fill_done && fill_record[i] && !fill_keep) begin
+        held_open[i] <= 1'b0;
+      end
+    end
+
+    makalu_clock_gate line_gate (
+      .clk         (clk),
+      .enable      (record_load[i]),
+      .test_enable (scan_en),
+      .gated_clk   (line_clk)
+    );
+
+    always_ff @(posedge line_clk) begin
+      tag <= request_tag;
+      set <= request_set;
+      way <= take_way;
+    end
+
+    makalu_clock_gate valid_gate (
+      .clk         (clk),
+      .enable      (valid_update),
+      .test_enable (scan_en),
+      .gated_clk   (valid_clk)
+    );
+
+    always_ff @(posedge valid_clk) begin
+      if (record_load[i]) begin
+        byte_valid <= '0;
+      end else begin
+        byte_valid <= byte_valid | store_bytes;
+      end
+    end
+
+    assign held_tag[i] = tag;
+    assign held_set[i] = set;
+    assign held_way[i] = way;
+    assign held_byte_valid[i] = byte_valid;
+  end
+
+  // valid bits of the fill's record mask its merge
+  always_comb begin
+    fill_mask = '0;
+    for (int i = 0; i < RECORDS; i++) begin
+      fill_mask = fill_mask | ({64{fill_record[i]}} & held_byte_valid[i]);
+    end
+  end
+
+endmodule
diff -ruN a/rtl/makalu_l1d.sv b/rtl/makalu_l1d.sv
--- a/rtl/makalu_l1d.sv
+++ b/rtl/makalu_l1d.sv
@@ -124,8 +124,9 @@
   logic             write_grouping_enable;
   logic             load_bypass_enable;
   logic             counter_enable;
-  logic [9:0]       events;
-  logic [9:0][31:0] counter_values;
+  logic              held_any;
+  logic [10:0]       events;
+  logic [10:0][31:0] counter_values;
 
   makalu_regs #(
     .WAYS (WAYS)
@@ -153,6 +154,7 @@
     .axi_rresp             (axi_rresp),
     .rst_n                 (rst_n),
     .init_done             (init_done),
+    .held_any              (held_any),
     .counter_values        (counter_values),
     .write_grouping_enable (write_grouping_enable),
     .load_bypass_enable    (load_bypass_enable),
@@ -167,6 +169,33 @@
     .counter_values (counter_values)
   );
 
+  // held-line records, and the store that takes a way for one
+  logic            request_enables;
+  logic            request_held;
+  logic [WAYS-1:0] request_held_way;
+  logic            request_chunk_full;
+  logic [WAYS-1:0] held_hit_way;
+  logic            store_merge;
+  logic            store_pick;
+  logic            store_take;
+  logic            take_picked;
+  logic [WAYS-1:0] take_way;
+  logic [WAYS-1:0] store_way;
+  logic            store_way_free;
+  logic            taken_modified;
+  logic            record_free;
+  logic [WAYS-1:0] held_mask;
+  logic            set_room;
+  logic            fill_held;
+  logic [WAYS-1:0] fill_held_way;
+  logic            fill_closing;
+  logic [63:0]     fill_mask;
+  logic            line_stale;
+  logic            store_changed;
+
+  assign request_enables = |request_be;
+  assign held_hit_way = {WAYS{request_chunk_full}} & request_held_way;
+
   // tag store
   logic                  set_match;
   logic [WAYS-1:0]       readable_way;
@@ -208,8 +237,9 @@
   logic [1:0]            lru_way;
   logic [1:0]            fill_way_index;
 
-  // A completed fill touches its way. The pipeline is empty by then, so the two never meet.
-  assign lru_touch = touch | fill_done;
+  // A completed fill touches its way, a stale one nothing. The pipeline is empty by then, so the
+  // two touches never meet.
+  assign lru_touch = touch | (fill_done & ~line_stale);
   assign lru_set = fill_done ? buffer_set : touch_set;
   assign lru_way = fill_done ? fill_way_index : touch_way;
 
@@ -226,7 +256,15 @@
     .buffer_valid    (buffer_valid),
     .buffer_set      (buffer_set),
     .dirty_now       (dirty_now),
+    .store_changed   (store_changed),
     .changed_way     (changed_way),
+    .held_mask       (held_mask),
+    .store_pick      (store_pick),
+    .store_take      (store_take),
+    .take_way        (take_way),
+    .store_way       (store_way),
+    .store_way_free  (store_way_free),
+    .taken_modified  (taken_modified),
     .operation       (operation),
     .operation_write (operation_write),
     .tag_clear       (tag_clear),
@@ -244,6 +282,10 @@
     .read_hit_way    (read_hit_way),
     .fill_tag        (line_tag),
     .fill_state      (line_state),
+    .fill_held       (fill_held),
+    .fill_held_way   (fill_held_way),
+    .fill_closing    (fill_closing),
+    .fill_stale      (line_stale),
     .victim_take     (victim_take),
     .victim_way      (victim_way),
     .victim_modified (victim_modified),
@@ -268,6 +310,41 @@
     );
   end
 
+  // A full-set store takes the way that it picked a cycle earlier.
+  assign take_way = take_picked ? fill_way : store_way;
+
+  makalu_held_lines #(
+    .WAYS (WAYS)
+  ) held_lines (
+    .clk                (clk),
+    .rst_n              (rst_n),
+    .scan_en            (scan_en),
+    .request_tag        (request_tag),
+    .request_set        (request_set),
+    .request_chunk      (request_chunk),
+    .request_be         (request_be),
+    .request_held       (request_held),
+    .request_held_way   (request_held_way),
+    .request_chunk_full (request_chunk_full),
+    .store_merge        (store_merge),
+    .store_take         (store_take),
+    .take_way           (take_way),
+    .record_free        (record_free),
+    .buffer_set         (buffer_set),
+    .held_mask          (held_mask),
+    .set_room           (set_room),
+    .fill_tag           (line_tag),
+    .fill_set           (line_set),
+    .fill_held          (fill_held),
+    .fill_held_way      (fill_held_way),
+    .victim_take        (victim_take),
+    .fill_closing       (fill_closing),
+    .fill_keep          (fill_keep),
+    .fill_done          (fill_done),
+    .fill_mask          (fill_mask),
+    .held_any           (held_any)
+  );
+
   // scheduler
   logic [WAYS-1:0] merge_way;
   logic            store_response;
@@ -294,12 +371,23 @@
     .request_valid         (request_valid),
     .request_write         (request_write),
     .request_set           (request_set),
+    .request_enables       (request_enables),
     .request_done          (request_done),
     .buffer_valid          (buffer_valid),
     .buffer_set            (buffer_set),
     .set_match             (set_match),
     .dirty_now             (dirty_now),
     .writable_way          (writable_way),
+    .request_held          (request_held),
+    .request_held_way      (request_held_way),
+    .record_free           (record_free),
+    .set_room              (set_room),
+    .store_way_free        (store_way_free),
+    .taken_modified        (taken_modified),
+    .store_merge           (store_merge),
+    .store_pick            (store_pick),
+    .store_take            (store_take),
+    .take_picked           (take_picked),
     .merge_way             (merge_way),
     .store_response        (store_response),
     .store_miss            (store_miss),
@@ -327,10 +415,13 @@
     .fill_done             (fill_done)
   );
 
-  // fill and eviction
+  // fill and eviction, with the way register also loaded by a full-set store's pick
   logic [255:0] beat_data;
   logic         evict_beat;
   logic [255:0] evict_beat_data;
+  logic         way_load;
+
+  assign way_load = victim_take | store_pick;
 
   makalu_fill_control #(
     .WAYS (WAYS)
@@ -355,8 +446,9 @@
     .line_set        (line_set),
     .line_state      (line_state),
     .beat_data       (beat_data),
+    .line_stale      (line_stale),
     .fill_release    (fill_release),
-    .victim_take     (victim_take),
+    .victim_take     (way_load),
     .victim_way      (victim_way),
     .victim_tag      (victim_tag),
     .fill_way        (fill_way),
@@ -388,11 +480,14 @@
     .load_issue       (load_issue),
     .load_from_buffer (load_from_buffer),
     .readable_way     (readable_way),
+    .writable_way     (writable_way),
+    .held_hit_way     (held_hit_way),
     .merge_way        (merge_way),
     .differs_way      (differs_way),
     .request_tag      (request_tag),
     .request_set      (request_set),
     .request_chunk    (request_chunk),
+    .store_changed    (store_changed),
     .changed_way      (changed_way),
     .silent_store     (silent_store),
     .snap_capture     (snap_capture),
@@ -416,6 +511,7 @@
   logic [SLICES-1:0][15:0]     load_part;
   logic [SLICES-1:0][31:0]     evict_part;
   logic [WAYS-1:0]             fill_merge_way;
+  logic [SLICES-1:0][3:0][1:0] fill_mask_part;
   logic [127:0]                load_data;
 
   assign fill_merge_way = {WAYS{fill_merge & ~fill_keep}} & fill_way;
@@ -434,6 +530,7 @@
       .fill_way      (fill_merge_way),
       .fill_beat     (fill_beat),
       .fill_data     ({beat_data[128 + 16 * s +: 16], beat_data[16 * s +: 16]}),
+      .fill_mask     (fill_mask_part[s]),
       .buffer_load   (buffer_load),
       .row_capture   (row_capture),
       .macro_load    (operation & ~tag_clear),
@@ -452,6 +549,10 @@
       .evict_part    (evict_part[s])
     );
 
+    for (genvar c = 0; c < 4; c++) begin : mask
+      assign fill_mask_part[s][c] = fill_mask[16 * c + 2 * s +: 2];
+    end
+
     assign load_data[16 * s +: 16] = load_part[s];
     assign evict_beat_data[16 * s +: 16] = evict_part[s][15:0];
     assign evict_beat_data[128 + 16 * s +: 16] = evict_part[s][31:16];
@@ -514,5 +615,6 @@
   assign events[7] = fill_done;
   assign events[8] = evict_done;
   assign events[9] = stall;
+  assign events[10] = store_response & store_miss;
 
 endmodule
diff -ruN a/rtl/makalu_regs.sv b/rtl/makalu_regs.sv
--- a/rtl/makalu_regs.sv
+++ b/rtl/makalu_regs.sv
@@ -40,7 +40,8 @@
   // clk domain
   input  logic             rst_n,
   input  logic             init_done,
-  input  logic [9:0][31:0] counter_values,
+  input  logic             held_any,
+  input  logic [10:0][31:0] counter_values,
   output logic             write_grouping_enable,
   output logic             load_bypass_enable,
   output logic             counter_enable
@@ -50,7 +51,7 @@
   localparam logic [11:0] CTRL_ADDRESS = 12'h004;
   localparam logic [11:0] STATUS_ADDRESS = 12'h008;
   localparam logic [11:0] COUNTER_ADDRESS = 12'h100;
-  localparam logic [31:0] ID_VALUE = 32'h4D4C_0100 + 32'(WAYS);
+  localparam logic [31:0] ID_VALUE = 32'h4D4C_0200 + 32'(WAYS);
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
@@ -139,11 +140,11 @@
     case (axi_araddr)
       ID_ADDRESS: read_value = ID_VALUE;
       CTRL_ADDRESS: read_value = {29'b0, counter_enable, load_bypass_enable, write_grouping_enable};
-      STATUS_ADDRESS: read_value = {31'b0, init_done & rst_n};
+      STATUS_ADDRESS: read_value = {30'b0, held_any & rst_n, init_done & rst_n};
       default: read_mapped = 1'b0;
     endcase
 
-    for (int i = 0; i < 10; i++) begin
+    for (int i = 0; i < 11; i++) begin
       if (axi_araddr == COUNTER_ADDRESS + 12'(4 * i)) begin
         read_value = counter_values[i] & {32{rst_n}};
         read_mapped = 1'b1;
diff -ruN a/rtl/makalu_scheduler.sv b/rtl/makalu_scheduler.sv
--- a/rtl/makalu_scheduler.sv
+++ b/rtl/makalu_scheduler.sv
@@ -1,8 +1,10 @@
 // Access scheduler for P1. Whenever it is idle it serves, in this order, a waiting fill, the
 // write-back that write grouping off demands, and the request in P1: a store to another set
 // swaps the set buffer, a load to the buffered set is served from it, and any other load reads
-// the arrays. Swaps, fills and tag initialization run as short sequences with at most one
-// macro operation a cycle, loaded into the macro input registers a cycle before the macros run.
+// the arrays. A store whose line is neither in E nor in M and not held takes a way for a new
+// held line, and merges into it in a later cycle. Swaps, fills, full-set takes and tag
+// initialization run as short sequences with at most one macro operation a cycle, loaded into
+// the macro input registers a cycle before the macros run.
 module makalu_scheduler #(
   parameter int WAYS = 4
 ) (
@@ -18,6 +20,7 @@
   input  logic            request_valid,
   input  logic            request_write,
   input  logic [5:0]      request_set,
+  input  logic            request_enables,
   output logic            request_done,
 
   // buffer state and P1 compare
@@ -27,6 +30,18 @@
   input  logic            dirty_now,
   input  logic [WAYS-1:0] writable_way,
 
+  // held lines
+  input  logic            request_held,
+  input  logic [WAYS-1:0] request_held_way,
+  input  logic            record_free,
+  input  logic            set_room,
+  input  logic            store_way_free,
+  input  logic            taken_modified,
+  output logic            store_merge,
+  output logic            store_pick,
+  output logic            store_take,
+  output logic            take_picked,
+
   // P1 outcome
   output logic [WAYS-1:0] merge_way,
   output logic            store_response,
@@ -72,7 +87,9 @@
     FILL_EVICT,
     FILL_EVICT_WAIT,
     FILL_FIRST,
-    FILL_LAST
+    FILL_LAST,
+    STORE_TAKE,
+    STORE_EVICT_WAIT
   } state_t;
 
   state_t     state;
@@ -80,6 +97,8 @@
   logic [5:0] init_row;
   logic       fill_open;
   logic       request_first;
+  logic       opening;
+  logic       waiting;
   logic       write_grouping;
   logic       load_bypass;
 
@@ -97,9 +116,12 @@
   logic load_wait;
   logic load_array;
 
+  // A store that has taken its way merges ahead of fills and of write grouping off. The request
+  // after it has no priority, so a fill made stale by its eviction is dropped before any store
+  // to that line is decided, and the core's fetch rule depends on that order.
   assign idle = state == IDLE;
-  assign fill_first = fill_full & ~(request_valid & request_first);
-  assign writeback_first = ~write_grouping & dirty_now;
+  assign fill_first = fill_full & ~(request_valid & (request_first | opening));
+  assign writeback_first = ~write_grouping & dirty_now & ~opening;
   assign request_turn = idle & ~fill_first & ~writeback_first & request_valid;
   assign store_turn = request_turn & request_write;
   assign load_turn = request_turn & ~request_write;
@@ -107,11 +129,32 @@
   assign grant = idle & fill_first;
 
   // store in P1
-  assign merge_way = {WAYS{store_turn}} & writable_way;
-  assign store_response = store_turn & set_match;
-  assign store_miss = ~|writable_way;
+  logic store_decide;
+  logic store_hit;
+  logic store_answer;
+  logic store_open;
+  logic store_hold;
+  logic store_closed;
+
+  assign store_decide = store_turn & set_match;
+  assign store_hit = |writable_way;
+  assign store_answer = store_hit | request_held | ~request_enables;
+  assign merge_way = {WAYS{store_turn}} & (writable_way | ({WAYS{set_match & request_held}} & request_held_way));
+  assign store_response = store_decide & store_answer;
+  assign store_miss = ~store_hit;
+  assign store_merge = store_response & request_held;
   assign store_swap = store_turn & ~set_match;
 
+  // New held line. A full set waits for the drain, then picks its victim and takes it in the
+  // next cycle, also with a first beat waiting. The fill control marks such a fill stale if it
+  // is of the victim's line.
+  assign store_open = store_decide & ~store_answer & record_free & set_room;
+  assign store_pick = store_open & ~store_way_free & ~pipeline_busy;
+  assign store_hold = store_decide & ~store_answer & ~(store_open & store_way_free) & ~store_pick;
+  assign store_closed = store_decide & ~store_answer & ~store_open;
+  assign take_picked = state == STORE_TAKE;
+  assign store_take = (store_open & store_way_free) | take_picked;
+
   // load in P1
   assign load_from_buffer = load_turn & set_match & load_bypass;
   assign load_wait = load_turn & set_match & ~load_bypass & dirty_now;
@@ -170,7 +213,7 @@
   // sequence steps
   assign copy_capture = state == SWAP_CAPTURE;
   assign victim_take = (state == FILL_DRAIN) & ~pipeline_busy;
-  assign evict_start = state == FILL_EVICT;
+  assign evict_start = (state == FILL_EVICT) | (take_picked & taken_modified);
   assign fill_merge = (state == FILL_FIRST) | ((state == FILL_LAST) & fill_full);
   assign fill_beat = state == FILL_LAST;
   assign fill_release = fill_merge;
@@ -200,6 +243,8 @@
           state_next = SWAP_WAIT;
         end else if (grant) begin
           state_next = FILL_DRAIN;
+        end else if (store_pick) begin
+          state_next = STORE_TAKE;
         end
       end
       SWAP_READ: state_next = SWAP_WAIT;
@@ -231,6 +276,18 @@
           state_next = IDLE;
         end
       end
+      STORE_TAKE: begin
+        if (taken_modified) begin
+          state_next = STORE_EVICT_WAIT;
+        end else begin
+          state_next = IDLE;
+        end
+      end
+      STORE_EVICT_WAIT: begin
+        if (evict_done) begin
+          state_next = IDLE;
+        end
+      end
       default: state_next = IDLE;
     endcase
   end
@@ -242,6 +299,8 @@
       init_done <= 1'b0;
       fill_open <= 1'b0;
       request_first <= 1'b0;
+      opening <= 1'b0;
+      waiting <= 1'b0;
     end else begin
       state <= state_next;
 
@@ -259,10 +318,28 @@
         fill_open <= 1'b0;
       end
 
+      // A store that cannot open lets fills go first, and is decided again after each one.
+      // Keeping the priority then would hold off the fill that frees its record.
       if (request_done) begin
         request_first <= 1'b0;
       end else if (store_swap || load_wait) begin
         request_first <= 1'b1;
+      end else if (store_closed) begin
+        request_first <= 1'b0;
+      end else if (fill_done && waiting) begin
+        request_first <= 1'b1;
+      end
+
+      if (request_done) begin
+        opening <= 1'b0;
+      end else if (store_take) begin
+        opening <= 1'b1;
+      end
+
+      if (request_done || store_take) begin
+        waiting <= 1'b0;
+      end else if (store_hold) begin
+        waiting <= 1'b1;
       end
     end
   end
@@ -279,7 +356,7 @@
     if (!rst_n) begin
       write_grouping <= 1'b1;
       load_bypass <= 1'b1;
-    end else if (state == IDLE || state == INIT) begin
+    end else if ((state == IDLE && !opening) || state == INIT) begin
       write_grouping <= write_grouping_enable;
       load_bypass <= load_bypass_enable;
     end
diff -ruN a/rtl/makalu_slice.sv b/rtl/makalu_slice.sv
--- a/rtl/makalu_slice.sv
+++ b/rtl/makalu_slice.sv
@@ -1,7 +1,8 @@
 // One eighth of the datapath: data macro s with its input registers, the row read register, and
 // bytes 2s and 2s+1 of every chunk of every way of the set buffer. Store and fill bytes merge
 // into the buffer through one clock gate per byte, and a swap loads the whole slice from the row
-// read register. Loads take 16 bits from the row read register or from the buffer snapshot.
+// read register. A fill skips the bytes that stores wrote into a held line. Loads take 16 bits
+// from the row read register or from the buffer snapshot.
 module makalu_slice #(
   parameter int WAYS = 4
 ) (
@@ -19,6 +20,7 @@
   input  logic [WAYS-1:0]         fill_way,
   input  logic                    fill_beat,
   input  logic [31:0]             fill_data,
+  input  logic [3:0][1:0]         fill_mask,
 
   // swap
   input  logic                    buffer_load,
@@ -132,7 +134,7 @@
         logic [7:0] byte_in;
         logic [7:0] byte_value;
 
-        assign enable = (merge_way[w] & store_select[b]) | fill_merge | buffer_load;
+        assign enable = (merge_way[w] & store_select[b]) | (fill_merge & ~fill_mask[c][b]) | buffer_load;
 
         assign byte_in = buffer_load ? row_read[w][c][b]
                        : fill_merge ? fill_data[16 * (c % 2) + 8 * b +: 8]
diff -ruN a/rtl/makalu_tag_store.sv b/rtl/makalu_tag_store.sv
--- a/rtl/makalu_tag_store.sv
+++ b/rtl/makalu_tag_store.sv
@@ -1,8 +1,8 @@
 // Tag copy of the buffered set, the buffer's set, valid and dirty flags, the tag macros' input
 // registers and the pseudo-LRU bits. The copy takes every state change at once and goes back to
 // the tag macros only when the buffer is written back, so the macros see writes at write-back
-// and initialization alone. Victim choice for a fill is made here from the copy and the
-// pseudo-LRU bits of the buffered set.
+// and initialization alone. Way choice for a fill, and for a store that opens a held line, is
+// made here from the copy, the pseudo-LRU bits and the held ways of the buffered set.
 module makalu_tag_store #(
   parameter int WAYS = 4
 ) (
@@ -21,9 +21,19 @@
   output logic [5:0]            buffer_set,
   output logic                  dirty_now,
 
-  // store in P2 that changed a byte
+  // store in P2 that changed a byte, and its E to M change
+  input  logic                  store_changed,
   input  logic [WAYS-1:0]       changed_way,
 
+  // held lines of the buffered set, and a store that takes its way
+  input  logic [WAYS-1:0]       held_mask,
+  input  logic                  store_pick,
+  input  logic                  store_take,
+  input  logic [WAYS-1:0]       take_way,
+  output logic [WAYS-1:0]       store_way,
+  output logic                  store_way_free,
+  output logic                  taken_modified,
+
   // tag macro operation
   input  logic                  operation,
   input  logic                  operation_write,
@@ -48,6 +58,10 @@
   // fill
   input  logic [25:0]           fill_tag,
   input  logic [1:0]            fill_state,
+  input  logic                  fill_held,
+  input  logic [WAYS-1:0]       fill_held_way,
+  input  logic                  fill_closing,
+  input  logic                  fill_stale,
   input  logic                  victim_take,
   output logic [WAYS-1:0]       victim_way,
   output logic                  victim_modified,
@@ -82,7 +96,7 @@
   end
 
   // A store in P2 has merged already, so its change counts as dirty one cycle early.
-  assign dirty_now = dirty | (|changed_way);
+  assign dirty_now = dirty | store_changed;
 
   // tag copy
   for (genvar w = 0; w < WAYS; w++) begin : copy
@@ -92,7 +106,10 @@
         copy_state[w] <= tag_rdata[w][27:26];
       end else if (fill_done && fill_way[w] && !fill_keep) begin
         copy_tag[w] <= fill_tag;
-        copy_state[w] <= fill_state;
+        copy_state[w] <= fill_closing ? MODIFIED : fill_state;
+      end else if (store_take && take_way[w]) begin
+        copy_tag[w] <= request_tag;
+        copy_state[w] <= INVALID;
       end else if (victim_take && victim_way[w] && !keep_line) begin
         copy_state[w] <= INVALID;
       end else if (changed_way[w]) begin
@@ -116,7 +133,7 @@
 
       if (buffer_load || dirty_clear) begin
         dirty <= 1'b0;
-      end else if ((fill_done && !fill_keep) || (|changed_way)) begin
+      end else if ((fill_done && !fill_keep) || store_changed || store_take) begin
         dirty <= 1'b1;
       end
     end
@@ -183,50 +200,108 @@
   // with three ways the right pair holds way 2 alone
   assign lru_index = set_lru[0] ? {1'b1, set_lru[2] & (WAYS == 4)} : {1'b0, set_lru[1]};
 
-  // victim: the fill's own line, else the first invalid way, else pseudo-LRU
+  // pseudo-LRU order: the way the bits give, the choice in the other pair, then the other
+  // way of each of those pairs
+  logic [1:0] order_second;
+  logic [1:0] order_third;
+  logic [1:0] order_fourth;
+  logic [3:0] usable;
+  logic [1:0] lru_pick;
+
+  assign order_second = set_lru[0] ? {1'b0, set_lru[1]} : {1'b1, set_lru[2] & (WAYS == 4)};
+  assign order_third = lru_index ^ 2'b01;
+  assign order_fourth = order_second ^ 2'b01;
+
+  for (genvar w = 0; w < 4; w++) begin : usable_way
+    if (w < WAYS) begin : used
+      assign usable[w] = ~held_mask[w];
+    end else begin : absent
+      assign usable[w] = 1'b0;
+    end
+  end
+
+  always_comb begin
+    if (usable[lru_index]) begin
+      lru_pick = lru_index;
+    end else if (usable[order_second]) begin
+      lru_pick = order_second;
+    end else if (usable[order_third]) begin
+      lru_pick = order_third;
+    end else begin
+      lru_pick = order_fourth;
+    end
+  end
+
+  // fill: its held line, else its own line, else the first free way, else pseudo-LRU
   logic [WAYS-1:0] same_line;
   logic [WAYS-1:0] empty_way;
+  logic [WAYS-1:0] free_way;
   logic [WAYS-1:0] exclusive_way;
-  logic [WAYS-1:0] first_empty;
+  logic [WAYS-1:0] first_free;
   logic [WAYS-1:0] lru_way;
+  logic [WAYS-1:0] fill_victim;
   logic            in_place;
 
   for (genvar w = 0; w < WAYS; w++) begin : victim_compare
     assign same_line[w] = (copy_tag[w] == fill_tag) & (copy_state[w] != INVALID);
     assign empty_way[w] = copy_state[w] == INVALID;
     assign exclusive_way[w] = copy_state[w][1];
-    assign lru_way[w] = lru_index == 2'(w);
+    assign lru_way[w] = lru_pick == 2'(w);
   end
 
-  assign first_empty = empty_way & (~empty_way + WAYS'(1));
+  assign free_way = empty_way & ~held_mask;
+  assign first_free = free_way & (~free_way + WAYS'(1));
   assign in_place = |same_line;
 
   always_comb begin
-    if (in_place) begin
-      victim_way = same_line & (~same_line + WAYS'(1));
-    end else if (|empty_way) begin
-      victim_way = first_empty;
+    if (fill_held) begin
+      fill_victim = fill_held_way;
+    end else if (in_place) begin
+      fill_victim = same_line & (~same_line + WAYS'(1));
+    end else if (|free_way) begin
+      fill_victim = first_free;
     end else begin
-      victim_way = lru_way;
+      fill_victim = lru_way;
     end
   end
 
+  // store that opens a held line: its S copy, else the first free way, else pseudo-LRU
+  logic [WAYS-1:0] shared_way;
+
+  assign shared_way = readable_way & ~writable_way;
+  assign store_way_free = (|shared_way) | (|free_way);
+
+  always_comb begin
+    if (|shared_way) begin
+      store_way = shared_way;
+    end else if (|free_way) begin
+      store_way = first_free;
+    end else begin
+      store_way = lru_way;
+    end
+  end
+
+  assign victim_way = store_pick ? store_way : fill_victim;
+
   logic victim_state_modified;
 
   always_comb begin
     victim_state_modified = 1'b0;
+    taken_modified = 1'b0;
     victim_tag = '0;
     for (int w = 0; w < WAYS; w++) begin
       victim_state_modified = victim_state_modified | (victim_way[w] & (copy_state[w] == MODIFIED));
+      taken_modified = taken_modified | (fill_way[w] & (copy_state[w] == MODIFIED));
       victim_tag = victim_tag | ({26{victim_way[w]}} & copy_tag[w]);
     end
   end
 
-  assign victim_modified = victim_state_modified & ~in_place;
+  assign victim_modified = victim_state_modified & ~in_place & ~fill_held & ~fill_stale;
 
   // A fill of a line held in E or M is dropped. Stores may have changed the line since the
-  // L2 read its copy, so the bank keeps its own bytes and state.
-  assign keep_line = in_place & (|(same_line & exclusive_way));
+  // L2 read its copy, so the bank keeps its own bytes and state. A fill of a held line in S
+  // gives no right to the stored bytes and is dropped too, and so is a stale fill.
+  assign keep_line = fill_stale | (fill_held ? ~fill_state[1] : in_place & (|(same_line & exclusive_way)));
 
   always_ff @(posedge clk) begin
     if (victim_take) begin
