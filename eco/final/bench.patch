--- a/tb/makalu_tb_pkg.sv
+++ b/tb/makalu_tb_pkg.sv
@@ -17,7 +17,8 @@
   localparam logic [11:0] REGISTER_STATUS = 12'h008;
   localparam logic [11:0] REGISTER_COUNTERS = 12'h100;
   localparam logic [31:0] ID_VALUE = 32'h4D4C_0100 + WAYS;
-  localparam int COUNTERS = 10;
+  localparam logic [31:0] FINAL_ID_VALUE = 32'h4D4C_0200 + WAYS;
+  localparam int COUNTERS = 11;
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
@@ -32,6 +33,7 @@
   localparam int COUNT_FILLS = 7;
   localparam int COUNT_EVICTIONS = 8;
   localparam int COUNT_STALLS = 9;
+  localparam int COUNT_STORE_MISSES = 10;
 
   // case file opcodes
   localparam logic [7:0] OP_END = 8'd0;
@@ -51,6 +53,11 @@
   localparam logic [7:0] OP_AXI_READ = 8'd14;
   localparam logic [7:0] OP_AXI_SYNC = 8'd15;
   localparam logic [7:0] OP_FILL_OPEN = 8'd16;
+  localparam logic [7:0] OP_WAIT_EVICT_OFFER = 8'd17;
+  localparam logic [7:0] OP_CORE_RESET = 8'd18;
+  localparam logic [7:0] OP_CORE_RESET_END = 8'd19;
+  localparam logic [7:0] OP_REG_RESET = 8'd20;
+  localparam logic [7:0] OP_FREE_ORDER = 8'd21;
   localparam int OP_BITS = 384;
   localparam int CASE_OPS = 4096;
 
@@ -64,6 +71,7 @@
   localparam logic [7:0] TIMING_AFTER_BEAT0 = 8'd1;
   localparam logic [7:0] TIMING_AFTER_REQUEST = 8'd2;
   localparam logic [7:0] TIMING_IN_GAP = 8'd3;
+  localparam logic [7:0] TIMING_AFTER_FILL = 8'd4;
 
   // expected outcome of a request
   localparam logic [1:0] EXPECT_MISS = 2'd0;
@@ -102,6 +110,9 @@
     logic         uncontended;
     logic         buffered;
     logic [31:0]  accepted;
+    logic         deferred;
+    logic [3:0]   answer_cycle;
+    logic         after_fill;
   } response_t;
 
   typedef struct packed {
@@ -126,8 +137,26 @@
     logic        timed;
     logic [7:0]  after_request;
     logic        tail;
+    logic [31:0] due;
   } fill_job_t;
 
+  // final drop: a line that stores wrote before its fill
+  typedef struct packed {
+    logic [31:0] line;
+    logic [1:0]  way;
+    logic [63:0] valid;
+  } held_line_t;
+
+  // how the final drop decides a store
+  typedef enum logic [2:0] {
+    STORE_HIT,
+    STORE_HELD,
+    STORE_ZERO,
+    STORE_OPEN,
+    STORE_OPEN_FULL,
+    STORE_WAIT
+  } store_decision_t;
+
   typedef struct packed {
     logic        write;
     logic [11:0] address;
--- a/tb/makalu_l1d_tb.sv
+++ b/tb/makalu_l1d_tb.sv
@@ -113,6 +113,9 @@
 
   // run settings
   string       test_name;
+  string       revision_name;
+  bit          final_drop = 1'b0;
+  int          counter_count = 0;
   int unsigned seed;
   bit          ways_stress;
   int          max_errors;
@@ -222,6 +225,34 @@
   logic [31:0] model_count [COUNTERS];
   logic        count_exact [COUNTERS];
 
+  // final drop: held lines, what each way's row holds, and a store waiting for room with the
+  // requests accepted behind it
+  held_line_t   records[$];
+  logic [511:0] row_bytes [SETS][WAYS];
+  logic [63:0]  row_known [SETS][WAYS];
+  logic         waiting_valid = 1'b0;
+  logic         waiting_released = 1'b0;
+  request_t     waiting_request;
+  int unsigned  waiting_id = 0;
+  request_t     deferred_requests[$];
+  int unsigned  deferred_ids[$];
+  int           deferred_per_set [SETS];
+  logic [31:0]  evicted_now_line = '0;
+  int unsigned  evicted_now_cycle = 0;
+  int unsigned  store_misses_seen = 0;
+  int unsigned  last_store_miss_cycle = 0;
+  bit           store_fetch = 1'b0;
+  int           fetch_latency = 0;
+
+  // A store whose order against a fill is free stays undecided until the bank shows the order. An
+  // eviction or the store's response puts the store first, and the fill's last beat puts the fill first.
+  logic         free_order = 1'b0;
+  logic         file_evictions_off = 1'b0;
+  logic         free_store_valid = 1'b0;
+  request_t     free_store_request;
+  int unsigned  free_store_id = 0;
+  logic         free_fill_pending = 1'b0;
+
   function automatic void count_event(int index);
     if (model_count_enable)
       model_count[index] = model_count[index] + 32'd1;
@@ -303,6 +334,8 @@
     else if (model_buffer_valid && model_buffer_set == set_index && model_dirty)
       write_back();
     way = find_way(line);
+    if (final_drop && way < 0)
+      way = held_hit_way(line, address[5:4]);
     hit = (way >= 0);
     data = '0;
     if (!hit)
@@ -361,6 +394,43 @@
       count_exact[i] = 1'b1;
     end
     truth_memory = l2_memory;
+    records.delete();
+    for (int s = 0; s < SETS; s++) begin
+      deferred_per_set[s] = 0;
+      for (int w = 0; w < WAYS; w++)
+        row_known[s][w] = '0;
+    end
+    waiting_valid = 1'b0;
+    waiting_released = 1'b0;
+    free_store_valid = 1'b0;
+    free_fill_pending = 1'b0;
+    deferred_requests.delete();
+    deferred_ids.delete();
+  endfunction
+
+  function automatic int record_index(logic [31:0] line);
+    foreach (records[i])
+      if (records[i].line == line)
+        return i;
+    return -1;
+  endfunction
+
+  // a load of a held line hits only when stores wrote its whole chunk
+  function automatic int held_hit_way(logic [31:0] line, logic [1:0] chunk);
+    int index;
+    index = record_index(line);
+    if (index < 0 || records[index].valid[16*chunk +: 16] != 16'hFFFF)
+      return -1;
+    return int'(records[index].way);
+  endfunction
+
+  function automatic logic [WAYS-1:0] held_mask(logic [5:0] set_index);
+    logic [WAYS-1:0] mask;
+    mask = '0;
+    foreach (records[i])
+      if (set_of_line(records[i].line) == set_index)
+        mask[records[i].way] = 1'b1;
+    return mask;
   endfunction
 
   // core side
@@ -511,6 +581,344 @@
   logic        ctrl_write_in_flight;
   logic [31:0] baseline [COUNTERS];
 
+  // final drop model
+
+  // the pseudo-LRU choice with bit 0 inverted, which is the choice in the other pair
+  function automatic int plru_other(logic [5:0] set_index);
+    if (model_plru[set_index][0])
+      return model_plru[set_index][1] ? 1 : 0;
+    return model_plru[set_index][2] ? 3 : 2;
+  endfunction
+
+  // fill rules 4 and 5, which skip the ways held in this set
+  function automatic int free_way(input logic [5:0] set_index, output logic full);
+    logic [WAYS-1:0] held;
+    int order [4];
+    held = held_mask(set_index);
+    full = 1'b0;
+    for (int w = 0; w < WAYS; w++)
+      if (model_state[set_index][w] == STATE_I && !held[w])
+        return w;
+    full = 1'b1;
+    order[0] = plru_victim(set_index);
+    order[1] = plru_other(set_index);
+    order[2] = order[0] ^ 1;
+    order[3] = order[1] ^ 1;
+    for (int i = 0; i < 4; i++)
+      if (order[i] < WAYS && !held[order[i]])
+        return order[i];
+    fail($sformatf("model: set %0d has no way for a new line", set_index));
+    return 0;
+  endfunction
+
+  function automatic void evict_way(logic [5:0] set_index, int way);
+    eviction_t eviction;
+    if (model_state[set_index][way] == STATE_M) begin
+      eviction.line = make_line(model_tag[set_index][way], set_index);
+      eviction.data = truth_line(eviction.line);
+      evict_queue.push_back(eviction);
+      count_event(COUNT_EVICTIONS);
+    end
+    model_state[set_index][way] = STATE_I;
+  endfunction
+
+  // store bytes into a way's row: 0 nothing changed, 1 a byte changed, 2 unknown
+  function automatic int write_row(logic [5:0] set_index, int way, logic [31:0] line, logic [1:0] chunk,
+                                   logic [15:0] enables, logic [127:0] wdata);
+    logic [511:0] bytes;
+    int result;
+    int b;
+    result = 0;
+    bytes = truth_line(line);
+    for (int i = 0; i < 16; i++) begin
+      if (!enables[i])
+        continue;
+      b = 16 * int'(chunk) + i;
+      if (!row_known[set_index][way][b])
+        result = (result == 1) ? 1 : 2;
+      else if (row_bytes[set_index][way][8*b +: 8] != wdata[8*i +: 8])
+        result = 1;
+      row_bytes[set_index][way][8*b +: 8] = wdata[8*i +: 8];
+      row_known[set_index][way][b] = 1'b1;
+      bytes[8*b +: 8] = wdata[8*i +: 8];
+    end
+    truth_memory[line] = bytes;
+    return result;
+  endfunction
+
+  function automatic void place_row(logic [5:0] set_index, int way, logic [511:0] bytes);
+    row_bytes[set_index][way] = bytes;
+    row_known[set_index][way] = '1;
+  endfunction
+
+  function automatic void group_off_write_back();
+    if (!model_group_enable && model_dirty)
+      write_back();
+  endfunction
+
+  function automatic void merge_held(int index, logic [1:0] chunk, logic [15:0] enables, logic [127:0] wdata);
+    held_line_t record;
+    int         changed;
+    record = records[index];
+    count_event(COUNT_STORE_MISSES);
+    touch(set_of_line(record.line), int'(record.way));
+    changed = write_row(set_of_line(record.line), int'(record.way), record.line, chunk, enables, wdata);
+    record.valid[16*chunk +: 16] = record.valid[16*chunk +: 16] | enables;
+    records[index] = record;
+    // a byte of a way left invalid since rst_n may or may not change
+    if (changed == 2 && !model_dirty)
+      mark_uncertain(COUNT_WRITEBACKS);
+    if (changed != 0)
+      model_dirty = 1'b1;
+    group_off_write_back();
+  endfunction
+
+  function automatic store_decision_t model_store_final(logic [39:0] address, logic [15:0] enables,
+                                                        logic [127:0] wdata, logic retry);
+    logic [31:0] line;
+    logic [5:0]  set_index;
+    logic [1:0]  chunk;
+    logic        full;
+    held_line_t  record;
+    int          way;
+    int          index;
+    line = line_of(address);
+    set_index = set_of_line(line);
+    chunk = address[5:4];
+    if (!retry) begin
+      count_event(COUNT_STORES);
+      group_off_write_back();
+    end
+    move_buffer(set_index);
+    way = find_way(line);
+    if (way >= 0 && (model_state[set_index][way] == STATE_E || model_state[set_index][way] == STATE_M)) begin
+      count_event(COUNT_STORE_HITS);
+      touch(set_index, way);
+      if (write_row(set_index, way, line, chunk, enables, wdata) != 1) begin
+        count_event(COUNT_SILENT_STORES);
+        return STORE_HIT;
+      end
+      model_state[set_index][way] = STATE_M;
+      last_change_cycle = cycle;
+      model_dirty = 1'b1;
+      group_off_write_back();
+      return STORE_HIT;
+    end
+    index = record_index(line);
+    if (index >= 0) begin
+      merge_held(index, chunk, enables, wdata);
+      return STORE_HELD;
+    end
+    if (enables == 0) begin
+      count_event(COUNT_STORE_MISSES);
+      return STORE_ZERO;
+    end
+    if (records.size() == 4 || $countones(held_mask(set_index)) >= WAYS - 1)
+      return STORE_WAIT;
+
+    // the way of the line's S copy, a free invalid way, or a victim
+    full = 1'b0;
+    if (way < 0) begin
+      way = free_way(set_index, full);
+      if (full)
+        evict_way(set_index, way);
+    end
+    model_state[set_index][way] = STATE_I;
+    model_tag[set_index][way] = tag_of_line(line);
+    record.line = line;
+    record.way = 2'(way);
+    record.valid = '0;
+    records.push_back(record);
+    model_dirty = 1'b1;
+    merge_held(records.size() - 1, chunk, enables, wdata);
+    return full ? STORE_OPEN_FULL : STORE_OPEN;
+  endfunction
+
+  function automatic int find_response(ref response_t queue[$], input int unsigned id);
+    foreach (queue[i])
+      if (queue[i].accepted == id)
+        return i;
+    return -1;
+  endfunction
+
+  function automatic void decide_store(request_t request, int unsigned id, logic retry);
+    store_decision_t decision;
+    response_t       entry;
+    int              position;
+    decision = model_store_final(request.address, request.enables, request.wdata, retry);
+    position = find_response(store_queue, id);
+    if (position < 0) begin
+      fail($sformatf("model: store %h accepted in cycle %0d is not outstanding", line_of(request.address), id));
+      return;
+    end
+    entry = store_queue[position];
+    if (decision == STORE_WAIT) begin
+      waiting_valid = 1'b1;
+      waiting_request = request;
+      waiting_id = id;
+      deferred_per_set[set_of_line(line_of(request.address))]++;
+      entry.uncontended = 1'b0;
+    end
+    entry.deferred = (decision == STORE_WAIT);
+    entry.hit = (decision == STORE_HIT);
+    case (decision)
+      STORE_HIT, STORE_HELD, STORE_ZERO: entry.answer_cycle = 4'd2;
+      STORE_OPEN: entry.answer_cycle = 4'd3;
+      default: entry.answer_cycle = 4'd0;
+    endcase
+    if (retry)
+      entry.uncontended = 1'b0;
+    store_queue[position] = entry;
+    if (trace)
+      $display("%0d decide store %h.%0d %s", cycle, entry.line, entry.chunk, decision.name());
+  endfunction
+
+  function automatic void decide_load(request_t request, int unsigned id, logic late);
+    response_t entry;
+    int        position;
+    logic      hit;
+    logic      buffered;
+    logic [127:0] data;
+    model_load(request.address, hit, data, buffered);
+    position = find_response(load_queue, id);
+    if (position < 0) begin
+      fail($sformatf("model: load %h accepted in cycle %0d is not outstanding", line_of(request.address), id));
+      return;
+    end
+    entry = load_queue[position];
+    entry.deferred = 1'b0;
+    entry.hit = hit;
+    entry.data = data;
+    entry.buffered = buffered;
+    if (late)
+      entry.uncontended = 1'b0;
+    load_queue[position] = entry;
+  endfunction
+
+  // after a fill the waiting store is decided again, and the requests behind it follow
+  function automatic void decide_waiting();
+    if (!waiting_valid)
+      return;
+    // The model decides the store at beat 0, but the bank only after the last beat, so requests
+    // accepted until then still queue behind it.
+    waiting_valid = 1'b0;
+    waiting_released = 1'b1;
+    deferred_per_set[set_of_line(line_of(waiting_request.address))]--;
+    decide_store(waiting_request, waiting_id, 1'b1);
+    decide_deferred();
+  endfunction
+
+  function automatic void decide_deferred();
+    request_t    request;
+    int unsigned id;
+    while (!waiting_valid && !free_store_valid && deferred_requests.size() != 0) begin
+      request = deferred_requests.pop_front();
+      id = deferred_ids.pop_front();
+      deferred_per_set[set_of_line(line_of(request.address))]--;
+      if (request.write)
+        decide_store(request, id, 1'b0);
+      else
+        decide_load(request, id, 1'b1);
+    end
+  endfunction
+
+  function automatic bit holding_requests();
+    return final_drop && (waiting_valid || free_store_valid || deferred_requests.size() != 0);
+  endfunction
+
+  // A fill taken while the store is undecided goes into the model after the decision, in the order
+  // the bank showed. Only a fill that is dropped fits, since a placed fill sends its victim first.
+  function automatic void resolve_free_store(logic fill_first);
+    if (trace)
+      $display("%0d store %h decided %s the fill", cycle, line_of(free_store_request.address),
+               fill_first ? "after" : "before");
+    free_store_valid = 1'b0;
+    if (fill_first && free_fill_pending) begin
+      free_fill_pending = 1'b0;
+      model_fill();
+    end
+    decide_store(free_store_request, free_store_id, 1'b0);
+    if (free_fill_pending) begin
+      free_fill_pending = 1'b0;
+      model_fill();
+    end
+    decide_deferred();
+  endfunction
+
+  // a fill taken while an eviction of its line is under way carries older bytes
+  function automatic bit fill_is_stale(logic [31:0] line);
+    foreach (evict_queue[i])
+      if (evict_queue[i].line == line)
+        return 1'b1;
+    return evicted_now_cycle == cycle && evicted_now_line == line;
+  endfunction
+
+  function automatic void model_fill_final();
+    logic [5:0]   set_index;
+    logic [511:0] bytes;
+    logic [511:0] fill_bytes;
+    logic         full;
+    held_line_t   record;
+    int           index;
+    int           way;
+    set_index = set_of_line(fill_job.line);
+    move_buffer(set_index);
+    window_victim_valid = 1'b0;
+    count_event(COUNT_FILLS);
+    if (fill_is_stale(fill_job.line)) begin
+      if (trace)
+        $display("%0d fill of %h is stale", cycle, fill_job.line);
+      return;
+    end
+
+    // a held line: dropped in S, else merged around the stored bytes and closed in M
+    index = record_index(fill_job.line);
+    if (index >= 0) begin
+      record = records[index];
+      touch(set_index, int'(record.way));
+      if (fill_job.state == STATE_S)
+        return;
+      bytes = truth_line(fill_job.line);
+      fill_bytes = l2_line(fill_job.line);
+      for (int b = 0; b < 64; b++)
+        if (!record.valid[b] && bytes[8*b +: 8] != fill_bytes[8*b +: 8])
+          fail($sformatf("stimulus: L2 copy of held line %h is stale", fill_job.line));
+      records.delete(index);
+      model_tag[set_index][record.way] = tag_of_line(fill_job.line);
+      model_state[set_index][record.way] = STATE_M;
+      place_row(set_index, int'(record.way), bytes);
+      model_dirty = 1'b1;
+      group_off_write_back();
+      if (!model_group_enable)
+        mark_uncertain(COUNT_WRITEBACKS);
+      return;
+    end
+
+    way = find_way(fill_job.line);
+    if (way >= 0 && (model_state[set_index][way] == STATE_E || model_state[set_index][way] == STATE_M)) begin
+      touch(set_index, way);
+      return;
+    end
+    if (way < 0) begin
+      way = free_way(set_index, full);
+      if (full) begin
+        window_victim_valid = 1'b1;
+        window_victim = make_line(model_tag[set_index][way], set_index);
+        evict_way(set_index, way);
+      end
+    end
+    model_tag[set_index][way] = tag_of_line(fill_job.line);
+    model_state[set_index][way] = fill_job.state;
+    place_row(set_index, way, l2_line(fill_job.line));
+    touch(set_index, way);
+    if (truth_line(fill_job.line) != l2_line(fill_job.line))
+      fail($sformatf("stimulus: L2 copy of %h is stale", fill_job.line));
+    model_dirty = 1'b1;
+    group_off_write_back();
+    if (!model_group_enable)
+      mark_uncertain(COUNT_WRITEBACKS);
+  endfunction
+
   // request handling
 
   function automatic bit set_blocked(logic [5:0] set_index);
@@ -564,14 +972,18 @@
     logic        hit;
     logic        buffered;
     logic [127:0] data;
+    logic        behind;
     request = issue_queue.pop_front();
     line = line_of(request.address);
     set_index = set_of_line(line);
     check_request_timing(request);
     last_accept_cycle = cycle;
     head_offered = 1'b0;
+    behind = holding_requests() || (final_drop && waiting_released);
     entry = '0;
-    entry.either = in_window(line);
+    entry.either = in_window(line) && !behind;
+    entry.answer_cycle = 4'd2;
+    entry.after_fill = request.timing == TIMING_AFTER_FILL;
     entry.line = line;
     entry.chunk = request.address[5:4];
     entry.enables = request.enables;
@@ -580,9 +992,9 @@
     entry.file_expect = request.file_expect;
     entry.file_data = request.file_data;
     entry.accepted = cycle;
-    entry.uncontended = (quiet_cycles >= 8 || stream_uncontended) && model_group_enable &&
-                        model_bypass_enable && enables_settle == 0;
-    if (window_active && set_index == window_set && !entry.either)
+    entry.uncontended = (quiet_cycles >= 8 || stream_uncontended) && enables_settle == 0 &&
+                        ((final_drop && request.write) || (model_group_enable && model_bypass_enable));
+    if (window_active && set_index == window_set && !entry.either && !behind)
       fail($sformatf("stimulus: request to line %h while a fill to its set is open", line));
     if (!entry.either && either_line_pending(line))
       fail($sformatf("stimulus: request to line %h behind an unresolved store", line));
@@ -590,7 +1002,29 @@
       mark_uncertain(COUNT_BUFFER_LOADS);
       mark_uncertain(COUNT_WRITEBACKS);
     end
-    if (!request.write) begin
+    if (final_drop && !entry.either) begin
+      // decided now, or after the store that waits ahead of it
+      entry.deferred = 1'b1;
+      if (request.write) begin
+        entry.uncontended = entry.uncontended && model_buffer_valid && model_buffer_set == set_index;
+        store_queue.push_back(entry);
+      end else begin
+        load_queue.push_back(entry);
+      end
+      if (holding_requests()) begin
+        deferred_requests.push_back(request);
+        deferred_ids.push_back(cycle);
+        deferred_per_set[set_index]++;
+      end else if (request.write && free_order) begin
+        free_store_valid = 1'b1;
+        free_store_request = request;
+        free_store_id = cycle;
+      end else if (request.write) begin
+        decide_store(request, cycle, 1'b0);
+      end else begin
+        decide_load(request, cycle, 1'b0);
+      end
+    end else if (!request.write) begin
       if (entry.either) begin
         count_event(COUNT_LOADS);
         mark_uncertain(COUNT_BUFFER_LOADS);
@@ -676,6 +1110,12 @@
       return;
     end
     entry = load_queue[0];
+    if (entry.deferred) begin
+      fail($sformatf("load %h.%0d answered before the store that waits ahead of it", entry.line, entry.chunk));
+      entry.deferred = 1'b0;
+      entry.either = 1'b1;
+      load_queue[0] = entry;
+    end
     if (trace && ld_ready)
       $display("%0d return load %h.%0d miss %0d data %h", cycle, entry.line, entry.chunk, ld_miss, ld_data);
     if (!load_head_seen) begin
@@ -723,15 +1163,26 @@
       fail("st_valid with no store outstanding");
       return;
     end
+    if (free_store_valid && store_queue[0].accepted == free_store_id)
+      resolve_free_store(1'b0);
     entry = store_queue[0];
+    if (entry.deferred) begin
+      fail($sformatf("store %h.%0d answered before it could be decided", entry.line, entry.chunk));
+      entry.deferred = 1'b0;
+      entry.either = 1'b1;
+      store_queue[0] = entry;
+    end
     if (trace && st_ready)
       $display("%0d return store %h.%0d miss %0d", cycle, entry.line, entry.chunk, st_miss);
     if (!store_head_seen) begin
       store_head_seen = 1'b1;
+      if (entry.after_fill && line_has_fill(entry.line))
+        fail($sformatf("store %h.%0d answered before the last beat of a fill of its line was taken", entry.line,
+                       entry.chunk));
       latency = cycle - entry.accepted;
-      if (entry.uncontended && latency != 2)
-        fail($sformatf("store %h.%0d answered after %0d cycles, uncontended stores take 2", entry.line,
-                       entry.chunk, latency));
+      if (entry.uncontended && entry.answer_cycle != 0 && latency != int'(entry.answer_cycle))
+        fail($sformatf("store %h.%0d answered after %0d cycles, uncontended it takes %0d", entry.line,
+                       entry.chunk, latency, entry.answer_cycle));
     end
     if (!entry.either && st_miss != !entry.hit)
       fail($sformatf("store %h.%0d: st_miss %0d, expected %0d", entry.line, entry.chunk, st_miss, !entry.hit));
@@ -740,6 +1191,10 @@
       return;
     void'(store_queue.pop_front());
     store_head_seen = 1'b0;
+    if (st_miss) begin
+      store_misses_seen++;
+      last_store_miss_cycle = cycle;
+    end
     total_stores++;
     total_store_hits += !st_miss;
     total_either += entry.either;
@@ -754,7 +1209,7 @@
       if (!st_miss)
         resolve_either_store(entry);
     end
-    if (random_traffic && !entry.either && st_miss)
+    if ((random_traffic || store_fetch) && !entry.either && st_miss)
       request_fill(entry, 1'b1);
   endfunction
 
@@ -764,10 +1219,22 @@
     evict_beat_t file_beat;
     if (!evict_valid)
       return;
+    if (free_store_valid)
+      resolve_free_store(1'b0);
     if (evict_queue.size() == 0) begin
       fail($sformatf("eviction of %h with none expected", evict_addr));
       return;
     end
+    // A fill that overtakes a store opening in another set sends its victim first, which the
+    // interface allows, so the final drop takes evictions of different lines in either order.
+    if (final_drop && !evict_beat && evict_addr != evict_queue[0].line)
+      foreach (evict_queue[i])
+        if (evict_queue[i].line == evict_addr) begin
+          expected = evict_queue[i];
+          evict_queue.delete(i);
+          evict_queue.push_front(expected);
+          break;
+        end
     expected = evict_queue[0];
     if (evict_addr != expected.line)
       fail($sformatf("evict_addr %h, expected %h", evict_addr, expected.line));
@@ -776,7 +1243,7 @@
     if (evict_data != expected.data[256*evict_beat +: 256])
       fail($sformatf("evict_data of %h beat %0d: %h, expected %h", expected.line, evict_beat, evict_data,
                      expected.data[256*evict_beat +: 256]));
-    if (case_file_active) begin
+    if (case_file_active && !file_evictions_off) begin
       if (file_evict_queue.size() == 0) begin
         fail($sformatf("eviction of %h that the case file does not expect", evict_addr));
       end else begin
@@ -790,7 +1257,7 @@
       return;
     if (trace)
       $display("%0d eviction beat %0d of %h", cycle, evict_beat, evict_addr);
-    if (case_file_active && file_evict_queue.size() != 0)
+    if (case_file_active && !file_evictions_off && file_evict_queue.size() != 0)
       void'(file_evict_queue.pop_front());
     if (!evict_beat) begin
       evict_first_beat = evict_data;
@@ -798,6 +1265,8 @@
     end else begin
       l2_memory[expected.line] = {evict_data, evict_first_beat};
       void'(evict_queue.pop_front());
+      evicted_now_line = expected.line;
+      evicted_now_cycle = cycle;
       evict_beat = 1'b0;
       evictions_done++;
     end
@@ -809,6 +1278,11 @@
     int          way;
     logic [31:0] victim;
     eviction_t   eviction;
+    if (final_drop) begin
+      model_fill_final();
+      decide_waiting();
+      return;
+    end
     set_index = set_of_line(fill_job.line);
     move_buffer(set_index);
     way = find_way(fill_job.line);
@@ -865,11 +1339,17 @@
         fail($sformatf("stimulus: beat 0 of %h taken %0d cycles after the last request, case file expects %0d",
                        fill_job.line, cycle - last_accept_cycle, fill_job.after_request));
       beat0_cycle = cycle;
-      model_fill();
+      if (free_store_valid)
+        free_fill_pending = 1'b1;
+      else
+        model_fill();
       fill_opened = 1'b1;
       fill_phase = FILL_GAP;
       fill_countdown = int'(fill_job.gap);
     end else if (fill_phase == FILL_BEAT1) begin
+      if (free_store_valid)
+        resolve_free_store(1'b1);
+      waiting_released = 1'b0;
       total_fills += !fill_job.tail;
       fill_opened = 1'b0;
       window_active = 1'b0;
@@ -908,10 +1388,17 @@
       return 1'b0;
     if (fill_job.race)
       return 1'b1;
-    if (set_outstanding[set_index] != 0 && !fill_job.early)
+    if (set_outstanding[set_index] - deferred_per_set[set_index] != 0 && !fill_job.early)
       return 1'b0;
-    if (drive_req_valid && issue_queue.size() != 0 && set_of_line(line_of(issue_queue[0].address)) == set_index)
+    if (drive_req_valid && issue_queue.size() != 0 && set_of_line(line_of(issue_queue[0].address)) == set_index &&
+        !holding_requests())
       return 1'b0;
+    // in the final drop a case orders a fill after every request queued ahead of it, except those
+    // that will wait behind a store
+    if (final_drop && !holding_requests())
+      foreach (issue_queue[i])
+        if (set_of_line(line_of(issue_queue[i].address)) == set_index)
+          return 1'b0;
     return 1'b1;
   endfunction
 
@@ -923,7 +1410,7 @@
       fill_phase = FILL_DELAY;
     end
     if (fill_phase == FILL_DELAY) begin
-      if (fill_countdown == 0)
+      if (fill_job.due != 0 ? cycle >= fill_job.due : fill_countdown == 0)
         fill_phase = FILL_WAIT;
       else
         fill_countdown--;
@@ -967,9 +1454,32 @@
   endfunction
 
   // the core fetches a line that missed and replays the request
+  function automatic bit ownership_fill_pending(logic [31:0] line);
+    foreach (fill_queue[i])
+      if (fill_queue[i].line == line && (fill_queue[i].state == STATE_E || fill_queue[i].state == STATE_M))
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
   function automatic void request_fill(response_t entry, logic write);
     fill_job_t job;
     request_t  replay;
+    // the final drop performs the store, and the core must fetch the line with ownership
+    if (final_drop && write) begin
+      if (ownership_fill_pending(entry.line))
+        return;
+      job = '0;
+      job.line = entry.line;
+      job.state = chance(60) ? STATE_E : STATE_M;
+      if (fetch_latency != 0)
+        job.due = cycle + fetch_latency;
+      if (backpressure) begin
+        job.delay = 8'(random_below(4));
+        job.gap = chance(50) ? 8'd0 : 8'(random_below(7));
+      end
+      fill_queue.push_back(job);
+      return;
+    end
     if (!chance(fill_percent) || fill_queue.size() >= 4 || line_has_fill(entry.line))
       return;
     job = '0;
@@ -1109,9 +1619,9 @@
         fail("req_ready with six loads outstanding");
       if (req_ready && store_queue.size() >= 4)
         fail("req_ready with four stores outstanding");
-      if (quiet_cycles >= 24 && !req_ready)
+      if (quiet_cycles >= 24 && !reset_now && !req_ready)
         fail("req_ready low in an idle bank");
-      if (quiet_cycles >= 24 && !fill_ready)
+      if (quiet_cycles >= 24 && !reset_now && !fill_ready)
         fail("fill_ready low in an idle bank");
     end
     if (!reset_now && req_ready && !init_done_seen) begin
@@ -1253,7 +1763,8 @@
   // register domain, before each rising edge of reg_clk
 
   function automatic logic is_counter(logic [11:0] address);
-    return address >= REGISTER_COUNTERS && address < REGISTER_COUNTERS + 12'(4 * COUNTERS) && address[1:0] == 2'b00;
+    return address >= REGISTER_COUNTERS && address < REGISTER_COUNTERS + 12'(4 * counter_count) &&
+           address[1:0] == 2'b00;
   endfunction
 
   function automatic int counter_index(logic [11:0] address);
@@ -1273,7 +1784,7 @@
     read_expect = '0;
     read_mask = '1;
     if (address == REGISTER_ID) begin
-      read_expect = ID_VALUE;
+      read_expect = final_drop ? FINAL_ID_VALUE : ID_VALUE;
     end else if (address == REGISTER_CTRL) begin
       read_expect = ctrl_value;
       read_mask = 32'h7;
@@ -1283,6 +1794,10 @@
       if ((init_done_seen && cycle - init_done_cycle >= 8) || (!rst_n && !last_rst_n) ||
           (!init_done_seen && rst_n && cycle - release_cycle >= 4 && cycle - release_cycle < 56))
         read_mask = 32'h1;
+      // STATUS[1] is exact once the bank is quiet
+      read_expect[1] = final_drop && rst_n && records.size() != 0;
+      if (final_drop && ((init_done_seen && rst_n && quiet_cycles >= 8) || (!rst_n && !last_rst_n)))
+        read_mask[1] = 1'b1;
     end else if (is_counter(address)) begin
       if (!rst_n && !last_rst_n) begin
         read_expect = '0;
@@ -1596,6 +2111,18 @@
     end
   endtask
 
+  task automatic wait_evict_offer(int limit = 2000);
+    int n;
+    n = 0;
+    while (!evict_valid) begin
+      step();
+      if (++n > limit) begin
+        fail("eviction not offered");
+        return;
+      end
+    end
+  endtask
+
   task automatic wait_registers(int limit = 2000);
     int n;
     n = 0;
@@ -1664,7 +2191,7 @@
   endfunction
 
   task automatic read_counters();
-    for (int i = 0; i < COUNTERS; i++)
+    for (int i = 0; i < counter_count; i++)
       push_register(1'b0, REGISTER_COUNTERS + 12'(4 * i));
     wait_registers();
   endtask
@@ -1711,6 +2238,9 @@
       case_ops[i] = '0;
     $readmemh(path, case_ops);
     case_file_active = 1'b1;
+    store_fetch = 1'b0;
+    free_order = 1'b0;
+    file_evictions_off = 1'b0;
     for (int index = 0; index < CASE_OPS; index++) begin
       op = case_ops[index];
       case (op[7:0])
@@ -1777,6 +2307,20 @@
           wait_registers();
         OP_FILL_OPEN:
           wait_fill_open();
+        OP_WAIT_EVICT_OFFER:
+          wait_evict_offer();
+        OP_CORE_RESET: begin
+          drive_rst_n = 1'b0;
+          wait_cycles(int'(op[31:16]));
+        end
+        OP_CORE_RESET_END:
+          drive_rst_n = 1'b1;
+        OP_FREE_ORDER: begin
+          free_order = op[16];
+          file_evictions_off = op[17];
+        end
+        OP_REG_RESET:
+          reg_reset_pulse(int'(op[31:16]));
         default:
           fail($sformatf("unknown opcode %0d at line %0d of %s", op[7:0], index, path));
       endcase
@@ -1785,6 +2329,7 @@
     if (file_evict_queue.size() != 0)
       fail($sformatf("%0d eviction beats of the case file never came", file_evict_queue.size()));
     case_file_active = 1'b0;
+    store_fetch = final_drop;
   endtask
 
   // runs
@@ -1833,13 +2378,13 @@
 
   task automatic run_directed();
     start_up();
-    run_case_file("tests/cases/directed.hex");
+    run_case_file(final_drop ? "tests/cases/final/directed.hex" : "tests/cases/directed.hex");
     read_counters();
   endtask
 
   task automatic run_registers();
     start_up();
-    run_case_file("tests/cases/registers.hex");
+    run_case_file(final_drop ? "tests/cases/final/registers.hex" : "tests/cases/registers.hex");
   endtask
 
   // core reset in mid-traffic with a request offered in the reset cycle and after it
@@ -2222,6 +2767,47 @@
     measure = 1'b0;
     wait_quiet(8);
     read_counters();
+    if (final_drop)
+      run_store_miss_stream();
+  endtask
+
+  // A unit-stride store stream gives a bank four stores to a new line every 16 cycles. Each line
+  // misses, the core fetches it with ownership on the first response, and the L2 answers in
+  // fetch_latency cycles.
+  task automatic run_store_miss_stream();
+    logic [31:0] stream [64];
+    int unsigned start_cycle;
+    int unsigned misses_start;
+    int unsigned misses;
+    begin_case("workload_store_misses");
+    store_fetch = 1'b1;
+    fetch_latency = 24;
+    for (int n = 0; n < 64; n++)
+      stream[n] = make_line(26'(random32()) | 26'h200_0000, 6'(n));
+    misses_start = store_misses_seen;
+    start_cycle = cycle + 1;
+    for (int n = 0; n < 64; n++) begin
+      for (int chunk = 0; chunk < 4; chunk++)
+        push_request(1'b1, stream[n], 2'(chunk), 16'hFFFF, random128());
+      wait_cycles(16);
+    end
+    wait_issued();
+    while (store_queue.size() != 0)
+      step();
+    misses = store_misses_seen - misses_start;
+    if (misses != 256)
+      fail($sformatf("store stream: %0d of 256 stores answered with st_miss", misses));
+    $display("FIGURE store_misses_per_kcycle %0d", misses * 1000 / (last_store_miss_cycle + 1 - start_cycle));
+    wait_fills(4000);
+    wait_quiet(8);
+    fetch_latency = 0;
+
+    // every line of the stream, now closed in M
+    for (int n = 0; n < 64; n += 5)
+      for (int chunk = 0; chunk < 4; chunk++)
+        push_request(1'b0, stream[n], 2'(chunk), '0, '0);
+    wait_quiet(8);
+    read_counters();
   endtask
 
   // Bench state is set here from time zero, whatever the simulator filled in. The test process must
@@ -2234,6 +2820,10 @@
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("max_errors=%d", max_errors));
     ways_stress = $test$plusargs("ways_stress");
+    revision_name = "final";
+    void'($value$plusargs("revision=%s", revision_name));
+    final_drop = (revision_name != "base");
+    counter_count = final_drop ? COUNTERS : COUNTERS - 1;
     trace = $test$plusargs("trace");
     random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ 32'(test_name.len());
     if (random_state == 0)
@@ -2325,6 +2915,12 @@
     last_rst_n = 1'b0;
     accepted_total = 0;
     last_change_cycle = 0;
+    evicted_now_line = '0;
+    evicted_now_cycle = 0;
+    store_misses_seen = 0;
+    last_store_miss_cycle = 0;
+    store_fetch = final_drop;
+    fetch_latency = 0;
     stream_uncontended = 1'b0;
     hold_mask = '0;
     enables_settle = 0;
@@ -2366,6 +2962,7 @@
   // main
   initial begin
     wait (bench_ready);
+    $display("REVISION %s", final_drop ? "final" : "base");
     case (test_name)
       "directed": run_directed();
       "random": run_random();
