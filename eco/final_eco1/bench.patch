diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -61,7 +61,10 @@
       "+test=reset_reg",
       "+test=enables",
       "+test=registers",
-      "+test=workload"
+      "+test=workload",
+      "+test=random +seed=4 +merge_off",
+      "+test=random +seed=5 +merge_off",
+      "+test=switch"
     ]
   },
   "spec": "doc/plan.rst",
diff -ruN a/tb/makalu_l1d_tb.sv b/tb/makalu_l1d_tb.sv
--- a/tb/makalu_l1d_tb.sv
+++ b/tb/makalu_l1d_tb.sv
@@ -115,6 +115,8 @@
   string       test_name;
   string       revision_name;
   bit          final_drop = 1'b0;
+  bit          eco1 = 1'b0;
+  bit          merge_off_run = 1'b0;
   int          counter_count = 0;
   int unsigned seed;
   bit          ways_stress;
@@ -244,6 +246,25 @@
   bit           store_fetch = 1'b0;
   int           fetch_latency = 0;
 
+  // ECO 1: the CTRL[3] value that the bank decides stores with, and the core's own handling of
+  // st_miss = 1 (replay, or fetch with ownership)
+  logic         model_merge_off = 1'b0;
+  logic         core_replay = 1'b0;
+  logic         store_stop = 1'b0;
+  logic         safe_stores = 1'b0;
+  logic         replay_hold = 1'b0;
+  logic         gap_stores = 1'b0;
+  logic         behind_fill = 1'b0;
+  logic         last_bvalid = 1'b0;
+  int unsigned  bvalid_rise_cycle = 0;
+  int           write_age = 1000;
+  logic         wdata_inverted = 1'b0;
+  logic         track_misses = 1'b0;
+  request_t     store_replays[$];
+  logic [31:0]  missed_lines[$];
+  logic [1:0]   missed_chunks[$];
+  logic [31:0]  opening_victims[int unsigned];
+
   // A store whose order against a fill is free stays undecided until the bank shows the order. An
   // eviction or the store's response puts the store first, and the fill's last beat puts the fill first.
   logic         free_order = 1'b0;
@@ -729,6 +750,12 @@
       group_off_write_back();
       return STORE_HIT;
     end
+    // merging off: refused as in the base revision, a held line's way included, and nothing touched
+    if (model_merge_off) begin
+      count_event(COUNT_STORE_MISSES);
+      return STORE_REFUSED;
+    end
+
     index = record_index(line);
     if (index >= 0) begin
       merge_held(index, chunk, enables, wdata);
@@ -770,7 +797,11 @@
     store_decision_t decision;
     response_t       entry;
     int              position;
+    int              evictions;
+    evictions = evict_queue.size();
     decision = model_store_final(request.address, request.enables, request.wdata, retry);
+    if (eco1 && decision == STORE_OPEN_FULL && evict_queue.size() > evictions)
+      opening_victims[id] = evict_queue[$].line;
     position = find_response(store_queue, id);
     if (position < 0) begin
       fail($sformatf("model: store %h accepted in cycle %0d is not outstanding", line_of(request.address), id));
@@ -786,8 +817,9 @@
     end
     entry.deferred = (decision == STORE_WAIT);
     entry.hit = (decision == STORE_HIT);
+    entry.setting_dependent = eco1 && decision != STORE_HIT && request.enables != 0;
     case (decision)
-      STORE_HIT, STORE_HELD, STORE_ZERO: entry.answer_cycle = 4'd2;
+      STORE_HIT, STORE_HELD, STORE_ZERO, STORE_REFUSED: entry.answer_cycle = 4'd2;
       STORE_OPEN: entry.answer_cycle = 4'd3;
       default: entry.answer_cycle = 4'd0;
     endcase
@@ -848,7 +880,39 @@
   endfunction
 
   function automatic bit holding_requests();
-    return final_drop && (waiting_valid || free_store_valid || deferred_requests.size() != 0);
+    return final_drop && (waiting_valid || free_store_valid || behind_fill || deferred_requests.size() != 0);
+  endfunction
+
+  // ECO 1: a new CTRL[3] reaches the bank in the first cycle of axi_bvalid and at a register reset.
+  // A store decided before that and not yet answered could have taken either value, so the
+  // stimulus never leaves one whose outcome depends on it, apart from the stores that wait.
+  function automatic void apply_merge_setting(logic value);
+    if (value == model_merge_off)
+      return;
+    if (trace)
+      $display("%0d merging %s", cycle, value ? "off" : "on");
+    foreach (store_queue[i])
+      if (store_queue[i].setting_dependent && !store_queue[i].deferred && !(i == 0 && store_head_seen))
+        fail($sformatf("stimulus: store %h.%0d unanswered across a change of CTRL[3]", store_queue[i].line,
+                       store_queue[i].chunk));
+    model_merge_off = value;
+    if (value && waiting_valid) begin
+      decide_waiting();
+      waiting_released = 1'b0;
+    end
+  endfunction
+
+  // A store whose victim is on the eviction port has already picked its way, so from then on a
+  // change of CTRL[3] no longer changes how it is answered.
+  function automatic void mark_opening_started(logic [31:0] victim);
+    response_t entry;
+    foreach (store_queue[i])
+      if (opening_victims.exists(store_queue[i].accepted) && opening_victims[store_queue[i].accepted] == victim) begin
+        opening_victims.delete(store_queue[i].accepted);
+        entry = store_queue[i];
+        entry.setting_dependent = 1'b0;
+        store_queue[i] = entry;
+      end
   endfunction
 
   // A fill taken while the store is undecided goes into the model after the decision, in the order
@@ -969,6 +1033,11 @@
   function automatic void check_request_timing(request_t request);
     int unsigned elapsed;
     string       reference;
+    if (request.timing == TIMING_IN_GAP_OF_SET && !fill_opened)
+      fail($sformatf("stimulus: store %h accepted outside the gap of a fill", line_of(request.address)));
+    if (request.timing == TIMING_AT_BVALID && (!axi_bvalid || cycle - bvalid_rise_cycle != int'(request.timing_cycles)))
+      fail($sformatf("stimulus: %h accepted %0d cycles after axi_bvalid rose, expected %0d", line_of(request.address),
+                     cycle - bvalid_rise_cycle, request.timing_cycles));
     case (request.timing)
       TIMING_AFTER_BEAT0: begin
         elapsed = cycle - beat0_cycle;
@@ -1004,6 +1073,8 @@
     check_request_timing(request);
     last_accept_cycle = cycle;
     head_offered = 1'b0;
+    if (eco1 && fill_opened && (gap_stores || request.timing == TIMING_IN_GAP_OF_SET))
+      behind_fill = 1'b1;
     behind = holding_requests() || (final_drop && waiting_released);
     entry = '0;
     entry.either = in_window(line) && !behind;
@@ -1023,6 +1094,10 @@
       fail($sformatf("stimulus: request to line %h while a fill to its set is open", line));
     if (!entry.either && either_line_pending(line))
       fail($sformatf("stimulus: request to line %h behind an unresolved store", line));
+    if (track_misses && request.write) begin
+      missed_lines.push_back(line);
+      missed_chunks.push_back(entry.chunk);
+    end
     if (enables_settle != 0) begin
       mark_uncertain(COUNT_BUFFER_LOADS);
       mark_uncertain(COUNT_WRITEBACKS);
@@ -1294,6 +1369,10 @@
     end
     if (free_store_valid && store_queue[0].accepted == free_store_id)
       resolve_free_store(1'b0);
+    if (waiting_valid && store_queue[0].accepted == waiting_id && model_merge_off) begin
+      decide_waiting();
+      waiting_released = 1'b0;
+    end
     entry = store_queue[0];
     if (entry.deferred) begin
       fail($sformatf("store %h.%0d answered before it could be decided", entry.line, entry.chunk));
@@ -1367,6 +1446,8 @@
     expected = evict_queue[0];
     if (evict_addr != expected.line)
       fail($sformatf("evict_addr %h, expected %h", evict_addr, expected.line));
+    if (eco1)
+      mark_opening_started(evict_addr);
     if (evict_last != evict_beat)
       fail($sformatf("evict_last %0d on beat %0d of %h", evict_last, evict_beat, expected.line));
     if (evict_data != expected.data[256*evict_beat +: 256])
@@ -1536,6 +1617,10 @@
       if (free_store_valid)
         resolve_free_store(1'b1);
       waiting_released = 1'b0;
+      if (behind_fill) begin
+        behind_fill = 1'b0;
+        decide_deferred();
+      end
       total_fills += !fill_job.tail;
       fill_opened = 1'b0;
       window_active = 1'b0;
@@ -1650,6 +1735,11 @@
   function automatic void request_fill(response_t entry, logic write);
     fill_job_t job;
     request_t  replay;
+    if (final_drop && write && core_replay) begin
+      replay_store(entry);
+      return;
+    end
+
     // the final drop performs the store, and the core must fetch the line with ownership
     if (final_drop && write) begin
       if (ownership_fill_pending(entry.line))
@@ -1687,6 +1777,61 @@
     replay_queue.push_back(replay);
   endfunction
 
+  // ECO 1 with merging off: the core fetches the line with ownership unless a fetch of it is
+  // outstanding, and offers the same store again once no fetch of the line is left
+  function automatic void replay_store(response_t entry);
+    fill_job_t job;
+    request_t  replay;
+    if (!line_has_fill(entry.line)) begin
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
+    end
+    replay = '0;
+    replay.write = 1'b1;
+    replay.address = {entry.line, 2'(random32()), entry.chunk, 4'(random32())};
+    replay.enables = entry.enables;
+    replay.wdata = entry.wdata;
+    store_replays.push_back(replay);
+  endfunction
+
+  // stores that cannot depend on CTRL[3]: hits on E or M with no fill of the set on its way
+  function automatic bit store_is_safe(logic [31:0] line);
+    logic [1:0] state;
+    state = line_state(line);
+    if (state != STATE_E && state != STATE_M)
+      return 1'b0;
+    foreach (fill_queue[i])
+      if (set_of_line(fill_queue[i].line) == set_of_line(line))
+        return 1'b0;
+    return !(fill_phase != FILL_IDLE && set_of_line(fill_job.line) == set_of_line(line));
+  endfunction
+
+  function automatic bit store_allowed(logic [31:0] line);
+    return !store_stop && (!safe_stores || store_is_safe(line));
+  endfunction
+
+  function automatic void issue_store_replay();
+    logic [31:0] line;
+    if (replay_hold || store_stop)
+      return;
+    foreach (store_replays[i]) begin
+      line = line_of(store_replays[i].address);
+      if (!line_has_fill(line) && !set_blocked(set_of_line(line)) && store_allowed(line)) begin
+        issue_queue.push_back(store_replays[i]);
+        store_replays.delete(i);
+        return;
+      end
+    end
+  endfunction
+
   // random traffic
 
   function automatic logic [31:0] pool_line(int set_pick, int tag_pick);
@@ -1728,7 +1873,7 @@
       if (!line_has_fill(line) && !set_blocked(set_of_line(line))) begin
         request = replay_queue[i];
         replay_queue.delete(i);
-        issue_queue.push_back(random_request(line, request.write));
+        issue_queue.push_back(random_request(line, request.write && store_allowed(line)));
         return;
       end
     end
@@ -1744,7 +1889,7 @@
       for (int i = 0; i < pool_set_count; i++)
         if (pool_sets[i] == model_buffer_set) begin
           line = pool_line(i, random_below(pool_tag_count));
-          issue_queue.push_back(random_request(line, !chance(load_percent)));
+          issue_queue.push_back(random_request(line, !chance(load_percent) && store_allowed(line)));
           return;
         end
     end
@@ -1752,7 +1897,7 @@
       set_pick = random_below(pool_set_count);
       if (!set_blocked(pool_sets[set_pick])) begin
         line = pool_line(set_pick, random_below(pool_tag_count));
-        issue_queue.push_back(random_request(line, !chance(load_percent)));
+        issue_queue.push_back(random_request(line, !chance(load_percent) && store_allowed(line)));
         return;
       end
     end
@@ -1787,6 +1932,17 @@
     logic reset_now;
     reset_now = !rst_n;
 
+    // the first cycle of a write response
+    if (write_age < 1000)
+      write_age++;
+    if (axi_bvalid && !last_bvalid) begin
+      bvalid_rise_cycle = cycle;
+      if (eco1 && axi_busy && axi_job.write && axi_job.address == REGISTER_CTRL && axi_job.strobes[0] &&
+          axi_bresp == RESP_OKAY)
+        apply_merge_setting(axi_job.data[3]);
+    end
+    last_bvalid = axi_bvalid;
+
     // readiness
     if (clk_checks_on) begin
       if (reset_now && req_ready)
@@ -1886,13 +2042,19 @@
     end
 
     // next inputs
+    if (eco1 && issue_queue.size() == 0)
+      issue_store_replay();
     if (random_traffic && issue_queue.size() == 0)
       generate_request();
     if (random_traffic)
       generate_prefetch();
     drive_req_valid = issue_queue.size() != 0;
+    if (drive_req_valid && !head_offered && issue_queue[0].timing == TIMING_AT_BVALID &&
+        write_age != 2 + int'(issue_queue[0].timing_cycles))
+      drive_req_valid = 1'b0;
     if (drive_req_valid) begin
-      if (!head_offered && issue_queue[0].timing == TIMING_IN_GAP && !fill_opened)
+      if (!head_offered && (issue_queue[0].timing == TIMING_IN_GAP || issue_queue[0].timing == TIMING_IN_GAP_OF_SET) &&
+          !fill_opened)
         fail($sformatf("stimulus: request to %h offered outside the gap between two fill beats",
                        line_of(issue_queue[0].address)));
       head_offered = 1'b1;
@@ -1939,6 +2101,8 @@
     quiet_cycles = 0;
     window_active = 1'b0;
     window_victim_valid = 1'b0;
+    behind_fill = 1'b0;
+    opening_victims.delete();
 
     // the L2 keeps offering what it has not handed over, so a second beat arrives alone and is dropped
     if (fill_phase == FILL_GAP || fill_phase == FILL_BEAT1) begin
@@ -1974,10 +2138,10 @@
     read_expect = '0;
     read_mask = '1;
     if (address == REGISTER_ID) begin
-      read_expect = final_drop ? FINAL_ID_VALUE : ID_VALUE;
+      read_expect = eco1 ? ECO1_ID_VALUE : final_drop ? FINAL_ID_VALUE : ID_VALUE;
     end else if (address == REGISTER_CTRL) begin
       read_expect = ctrl_value;
-      read_mask = 32'h7;
+      read_mask = eco1 ? 32'hF : 32'h7;
     end else if (address == REGISTER_STATUS) begin
       read_expect = {31'd0, init_done_seen && rst_n};
       read_mask = '0;
@@ -2024,7 +2188,9 @@
   function automatic void finish_register_write();
     if (axi_job.address != REGISTER_CTRL || !axi_job.strobes[0] || axi_bresp != RESP_OKAY)
       return;
-    ctrl_value = {29'd0, axi_job.data[2:0]};
+    ctrl_value = eco1 ? {28'd0, axi_job.data[3:0]} : {29'd0, axi_job.data[2:0]};
+    if (eco1)
+      apply_merge_setting(axi_job.data[3]);
     if (model_count_enable != ctrl_value[2])
       count_enable_settle = 16;
     model_group_enable = ctrl_value[0];
@@ -2118,6 +2284,8 @@
     end
     if (aw_fire || w_fire)
       b_samples = 0;
+    if ((aw_fire || w_fire) && aw_taken && w_taken)
+      write_age = 0;
     if (trace && (aw_fire || w_fire || ar_fire))
       $display("%0d register %s%s%s %h", cycle, aw_fire ? "address " : "", w_fire ? "data " : "",
                ar_fire ? "read " : "", axi_job.address);
@@ -2149,6 +2317,8 @@
       if (!ctrl_value[2] || (ctrl_write_in_flight && !axi_job.data[2]))
         count_enable_settle = 16;
       ctrl_value = 32'h7;
+      if (eco1)
+        apply_merge_setting(1'b0);
       model_group_enable = 1'b1;
       model_bypass_enable = 1'b1;
       model_count_enable = 1'b1;
@@ -2175,6 +2345,10 @@
     drive_awaddr = drive_awvalid ? axi_job.address : 12'(random32());
     drive_wdata = drive_wvalid ? axi_job.data : random32();
     drive_wstrb = drive_wvalid ? axi_job.strobes : 4'(random32());
+    if (!drive_wvalid && axi_busy && axi_job.write && (wdata_inverted || axi_job.flags[WRITE_OTHER_DATA])) begin
+      drive_wdata = ~axi_job.data;
+      drive_wstrb = ~axi_job.strobes;
+    end
     drive_araddr = drive_arvalid ? axi_job.address : 12'(random32());
     drive_awprot = 3'(random32());
     drive_arprot = 3'(random32());
@@ -2256,7 +2430,8 @@
     int n;
     n = 0;
     while (issue_queue.size() != 0 || drive_req_valid || quiet_cycles < cycles || axi_busy ||
-           axi_queue.size() != 0 || enables_settle != 0 || count_enable_settle != 0) begin
+           axi_queue.size() != 0 || enables_settle != 0 || count_enable_settle != 0 ||
+           (store_replays.size() != 0 && !replay_hold && !store_stop)) begin
       step();
       if (++n > limit) begin
         fail($sformatf("bank not quiet after %0d cycles", limit));
@@ -2497,7 +2672,7 @@
           job.expect_response = op[345:344];
           job.expect_data = op[247:216];
           job.mask = op[383:352];
-          job.flags = job.write ? 8'd0 : op[15:8];
+          job.flags = job.write ? (eco1 ? op[15:8] & 8'h04 : 8'd0) : op[15:8];
           axi_queue.push_back(job);
         end
         OP_AXI_SYNC:
@@ -2565,23 +2740,302 @@
     if (backpressure)
       request_percent = 65;
     start_up();
+    if (merge_off_run)
+      switch_merging(1'b1);
     random_traffic = 1'b1;
     wait_cycles(ways_stress ? 2600 : 2800);
     random_traffic = 1'b0;
     backpressure = 1'b0;
     wait_quiet(8);
     read_counters();
+    if (eco1) begin
+      push_register(1'b0, REGISTER_CTRL);
+      wait_registers();
+    end
   endtask
 
   task automatic run_directed();
     start_up();
-    run_case_file(final_drop ? "tests/cases/final/directed.hex" : "tests/cases/directed.hex");
+    // with CTRL[3] at 0 the ECO 1 revision behaves as the final drop, so it runs those cases too
+    if (eco1) begin
+      run_case_file("tests/cases/final/directed.hex");
+      read_counters();
+      fresh_start();
+      run_case_file("tests/cases/final_eco1/directed.hex");
+    end else begin
+      run_case_file(final_drop ? "tests/cases/final/directed.hex" : "tests/cases/directed.hex");
+    end
     read_counters();
   endtask
 
   task automatic run_registers();
     start_up();
-    run_case_file(final_drop ? "tests/cases/final/registers.hex" : "tests/cases/registers.hex");
+    run_case_file(eco1 ? "tests/cases/final_eco1/registers.hex" :
+                  final_drop ? "tests/cases/final/registers.hex" : "tests/cases/registers.hex");
+  endtask
+
+  // ECO 1 stimulus helpers
+
+  // Both domains reset and the L2 image back to its first contents, as a case file's model starts.
+  task automatic fresh_start();
+    wait_quiet(8);
+    drive_rst_n = 1'b0;
+    drive_reg_rst_n = 1'b0;
+    wait_cycles(4);
+    l2_memory.delete();
+    truth_memory.delete();
+    core_replay = 1'b0;
+    drive_rst_n = 1'b1;
+    drive_reg_rst_n = 1'b1;
+    wait_init();
+    wait_quiet(8);
+  endtask
+
+  function automatic bit dependent_store_pending();
+    foreach (store_queue[i])
+      if (store_queue[i].setting_dependent || store_queue[i].deferred)
+        return 1'b1;
+    foreach (issue_queue[i])
+      if (issue_queue[i].write && !store_is_safe(line_of(issue_queue[i].address)))
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic bit store_offered();
+    foreach (issue_queue[i])
+      if (issue_queue[i].write)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // a line of a set that random traffic does not use
+  function automatic logic [31:0] quiet_line(int pick);
+    logic [5:0] set_index;
+    bit         used;
+    set_index = 6'(pick);
+    for (int attempt = 0; attempt < 64; attempt++) begin
+      used = 1'b0;
+      for (int i = 0; i < pool_set_count; i++)
+        used |= pool_sets[i] == set_index;
+      if (!used)
+        break;
+      set_index++;
+    end
+    return make_line(26'(random32()) | 26'h100_0000, set_index);
+  endfunction
+
+  task automatic wait_stores_answered(int limit = 4000);
+    int n;
+    n = 0;
+    while (store_queue.size() != 0 || store_offered()) begin
+      step();
+      if (++n > limit) begin
+        fail("stores not answered");
+        return;
+      end
+    end
+  endtask
+
+  task automatic wait_held_lines(int count, int limit = 2000);
+    int n;
+    n = 0;
+    while (records.size() < count && n < limit) begin
+      step();
+      n++;
+    end
+  endtask
+
+  // The integration notes' order: stores stopped and their responses taken, CTRL[3] written and
+  // its response taken, then the core switched. With in_fill the write falls between the two beats
+  // of a fill that the L2 holds back.
+  task automatic switch_merging(logic value, logic in_fill = 1'b0, logic need_held = 1'b0);
+    logic [31:0] line;
+    fill_job_t   job;
+    int          held;
+    int          n;
+    store_stop = 1'b1;
+    wait_stores_answered();
+
+    // the held fill goes ahead of fills that have not started
+    if (in_fill) begin
+      n = 0;
+      while (fill_phase >= FILL_BEAT0 && n < 4000) begin
+        step();
+        n++;
+      end
+      line = quiet_line(random_below(64));
+      job = '0;
+      job.line = line;
+      job.state = STATE_E;
+      job.hold = 1'b1;
+      fill_queue.push_front(job);
+      fill_phase = FILL_IDLE;
+      n = 0;
+      while (!(fill_opened && fill_job.line == line) && n < 4000) begin
+        step();
+        n++;
+      end
+      if (n >= 4000)
+        fail("held fill for the switch not taken");
+    end
+    held = records.size();
+    if (need_held && held == 0)
+      fail("stimulus: no held line open at the switch");
+    push_register(1'b1, REGISTER_CTRL, {28'd0, value, ctrl_value[2:0]});
+    wait_registers();
+    core_replay = value;
+    store_stop = 1'b0;
+    $display("SWITCH cycle %0d merging %s, %0d held lines open%s", cycle, value ? "off" : "on", held,
+             in_fill ? ", between two fill beats" : "");
+    if (in_fill) begin
+      wait_cycles(6);
+      fill_release = 1'b1;
+    end
+  endtask
+
+  function automatic void push_timed_store(logic [31:0] line, logic [1:0] chunk, logic [15:0] enables,
+                                           logic [127:0] wdata, int after_bvalid);
+    request_t request;
+    request = '0;
+    request.write = 1'b1;
+    request.address = {line, 2'(random32()), chunk, 4'(random32())};
+    request.enables = enables;
+    request.wdata = wdata;
+    request.timing = TIMING_AT_BVALID;
+    request.timing_cycles = 8'(after_bvalid);
+    issue_queue.push_back(request);
+  endfunction
+
+  function automatic void push_chunk_loads(logic [31:0] line);
+    for (int chunk = 0; chunk < 4; chunk++)
+      push_request(1'b0, line, 2'(chunk), '0, '0);
+  endfunction
+
+  // ECO 1: switches in mid-traffic and between fill beats, stores taken in the first cycles of
+  // axi_bvalid, the counter freeze that leaves bit 3 at 0, and write data ahead of the address
+  task automatic run_switch();
+    logic [31:0] line;
+    logic [31:0] held_a;
+    logic [31:0] held_b;
+    logic [31:0] absent;
+    logic [31:0] value;
+    int          count;
+    configure_pools(4, 6);
+    request_percent = 80;
+    load_percent = 50;
+    fill_percent = 90;
+    start_up();
+
+    // W taken cycles ahead of AW, with the complement on the data pins when AW comes
+    begin_case("merge_disable_write_data_first");
+    wdata_inverted = 1'b1;
+    for (int i = 0; i < 4; i++) begin
+      value = i[0] ? 32'h7 : 32'hF;
+      push_register(1'b1, REGISTER_CTRL, value, 0, 2'd2, 3 + i);
+      push_register(1'b0, REGISTER_CTRL);
+      push_register(1'b0, REGISTER_ID);
+      wait_registers();
+      core_replay = value[3];
+      line = quiet_line(8 * i + 3);
+      push_request(1'b1, line, 2'(i), 16'hFFFF, random128());
+      push_request(1'b0, line, 2'(i), '0, '0);
+      wait_quiet(8);
+    end
+    wdata_inverted = 1'b0;
+    read_counters();
+
+    // the notes' sequence both ways in mid-traffic, with held lines open, and between fill beats
+    begin_case("merge_switch_mid_traffic");
+    fetch_latency = 120;
+    random_traffic = 1'b1;
+    for (int round = 0; round < 2; round++) begin
+      wait_cycles(200);
+      wait_held_lines(2);
+      switch_merging(1'b1, 1'b0, 1'b1);
+      wait_cycles(200);
+      switch_merging(1'b0);
+    end
+    begin_case("merge_switch_between_fill_beats");
+    wait_cycles(150);
+    wait_held_lines(2);
+    switch_merging(1'b1, 1'b1, 1'b1);
+    wait_cycles(200);
+    switch_merging(1'b0, 1'b1);
+    wait_cycles(150);
+    random_traffic = 1'b0;
+    fetch_latency = 0;
+    wait_quiet(8);
+    read_counters();
+
+    // stores taken in the first and second cycle of axi_bvalid are decided with the new value
+    begin_case("merge_switch_at_write_response");
+    fetch_latency = 150;
+    held_a = quiet_line(5);
+    held_b = quiet_line(21);
+    absent = quiet_line(37);
+    push_request(1'b1, held_a, 2'd0, 16'hFFFF, random128());
+    push_request(1'b1, held_b, 2'd0, 16'h00FF, random128());
+    wait_stores_answered();
+    push_timed_store(absent, 2'd1, 16'hFFFF, random128(), 0);
+    push_timed_store(held_a, 2'd1, 16'hFFFF, random128(), 1);
+    push_register(1'b1, REGISTER_CTRL, 32'hF);
+    wait_registers();
+    core_replay = 1'b1;
+    wait_issued();
+    replay_hold = 1'b1;
+    push_request(1'b0, absent, 2'd1, '0, '0);
+    push_chunk_loads(held_a);
+    wait_fills();
+    push_chunk_loads(absent);
+    push_chunk_loads(held_a);
+    push_chunk_loads(held_b);
+    wait_quiet(8);
+    replay_hold = 1'b0;
+    wait_quiet(8);
+    push_chunk_loads(absent);
+    push_chunk_loads(held_a);
+    wait_quiet(8);
+    line = quiet_line(53);
+    push_timed_store(line, 2'd2, 16'hF00F, random128(), 0);
+    push_timed_store(held_b, 2'd3, 16'hFFFF, random128(), 1);
+    push_register(1'b1, REGISTER_CTRL, 32'h7);
+    wait_registers();
+    core_replay = 1'b0;
+    wait_issued();
+    push_chunk_loads(held_b);
+    push_chunk_loads(line);
+    wait_fills();
+    fetch_latency = 0;
+    wait_quiet(8);
+    push_chunk_loads(held_b);
+    push_chunk_loads(line);
+    wait_quiet(8);
+    read_counters();
+
+    // a driver that freezes the counters with 0x3 and then 0x7 leaves merging on
+    begin_case("merge_counter_freeze_mid_traffic");
+    random_traffic = 1'b1;
+    wait_cycles(150);
+    track_misses = 1'b1;
+    push_register(1'b1, REGISTER_CTRL, 32'h3);
+    wait_registers();
+    wait_cycles(150);
+    push_register(1'b1, REGISTER_CTRL, 32'h7);
+    wait_registers();
+    wait_cycles(100);
+    track_misses = 1'b0;
+    random_traffic = 1'b0;
+    wait_quiet(8);
+    count = 0;
+    while (missed_lines.size() != 0 && count < 48) begin
+      push_request(1'b0, missed_lines.pop_front(), missed_chunks.pop_front(), '0, '0);
+      count++;
+    end
+    missed_lines.delete();
+    missed_chunks.delete();
+    push_register(1'b0, REGISTER_CTRL);
+    wait_quiet(8);
+    read_counters();
   endtask
 
   // core reset in mid-traffic with a request offered in the reset cycle and after it
@@ -2761,6 +3215,34 @@
     random_traffic = 1'b0;
     wait_quiet(8);
     read_counters();
+    if (eco1)
+      merge_off_core_reset();
+  endtask
+
+  // rst_n alone keeps CTRL[3], so a store offered through the reset is decided with 1 after it
+  task automatic merge_off_core_reset();
+    logic [31:0] line;
+    begin_case("merge_off_core_reset");
+    random_traffic = 1'b1;
+    wait_cycles(100);
+    switch_merging(1'b1);
+    wait_cycles(300);
+    line = pool_line(random_below(pool_set_count), random_below(pool_tag_count));
+    push_request(1'b1, line, 2'd2, 16'hFFFF, random128());
+    push_request(1'b0, line, 2'd2, '0, '0);
+    drive_rst_n = 1'b0;
+    wait_cycles(2);
+    push_register(1'b0, REGISTER_CTRL);
+    drive_rst_n = 1'b1;
+    wait_init();
+    wait_cycles(300);
+    random_traffic = 1'b0;
+    wait_quiet(8);
+    read_counters();
+    push_register(1'b0, REGISTER_CTRL);
+    push_register(1'b0, REGISTER_STATUS);
+    wait_registers();
+    switch_merging(1'b0);
   endtask
 
   task automatic reg_reset_pulse(int low_cycles);
@@ -2833,6 +3315,56 @@
     random_traffic = 1'b0;
     wait_quiet(8);
     read_counters();
+    if (eco1)
+      merge_off_reg_reset();
+  endtask
+
+  // reg_rst_n alone returns CTRL[3] to 0 under a core that still replays, so a store miss is then
+  // performed and replayed as well
+  task automatic merge_off_reg_reset();
+    logic [31:0] line;
+    int          n;
+    begin_case("merge_off_reg_reset");
+    random_traffic = 1'b1;
+    switch_merging(1'b1);
+    wait_cycles(250);
+
+    // only stores that hit E or M around the reset, whose outcome CTRL[3] does not change
+    safe_stores = 1'b1;
+    n = 0;
+    while (dependent_store_pending() && n < 2000) begin
+      step();
+      n++;
+    end
+    drive_reg_rst_n = 1'b0;
+    push_register(1'b0, REGISTER_CTRL);
+    wait_cycles(3);
+
+    // a store to an absent line offered in the first cycle after the reset
+    random_traffic = 1'b0;
+    replay_hold = 1'b1;
+    wait_issued();
+    while (!reg_clk)
+      step();
+    line = quiet_line(random_below(64));
+    push_request(1'b1, line, 2'd1, 16'hFFFF, random128());
+    step();
+    drive_reg_rst_n = 1'b1;
+    safe_stores = 1'b0;
+    replay_hold = 1'b0;
+    random_traffic = 1'b1;
+    wait_cycles(300);
+
+    // software sets the bit again, then clears it
+    switch_merging(1'b1);
+    wait_cycles(200);
+    switch_merging(1'b0);
+    wait_cycles(100);
+    random_traffic = 1'b0;
+    wait_quiet(8);
+    push_chunk_loads(line);
+    wait_quiet(8);
+    read_counters();
   endtask
 
   // each enable changed over AXI while the set buffer is dirty, with traffic running
@@ -2966,6 +3498,47 @@
     read_counters();
     if (final_drop)
       run_store_miss_stream();
+    if (eco1)
+      run_merge_off_workload(lines);
+  endtask
+
+  // With merging off, stores to an absent line of the buffered set are refused in cycle 2 and the
+  // bank still takes a request every cycle. Their replays follow the window.
+  task automatic run_merge_off_workload(logic [31:0] lines [20]);
+    logic [31:0] absent;
+    int unsigned window_start;
+    int unsigned accepted_start;
+    begin_case("workload_merge_off");
+    switch_merging(1'b1);
+    push_request(1'b1, lines[0], 2'd0, 16'hFFFF, changed_data(lines[0], 2'd0));
+    wait_quiet(16);
+    absent = make_line(26'(random32()) | 26'h100_0000, set_of_line(lines[0]));
+    fetch_latency = 1200;
+    stream_uncontended = 1'b1;
+    push_request(1'b0, lines[random_below(20)], 2'(random32()), '0, '0);
+    step();
+    window_start = cycle;
+    accepted_start = accepted_total;
+    for (int n = 0; n < 1000; n++) begin
+      if (!chance(35))
+        push_request(1'b0, lines[random_below(20)], 2'(random32()), '0, '0);
+      else if (chance(25))
+        push_request(1'b1, absent, 2'(random32()), 16'(random32()), random128());
+      else
+        push_request(1'b1, lines[random_below(4)], 2'(random32()), 16'(random32()), random128());
+      step();
+      if (!req_ready)
+        fail("req_ready dropped in the workload with merging off");
+    end
+    $display("FIGURE merge_off_accepted_per_kcycle %0d", (accepted_total - accepted_start) * 1000 / (cycle - window_start));
+    wait_issued();
+    stream_uncontended = 1'b0;
+    fetch_latency = 0;
+    wait_quiet(8);
+    push_chunk_loads(absent);
+    wait_quiet(8);
+    read_counters();
+    switch_merging(1'b0);
   endtask
 
   // A unit-stride store stream gives a bank four stores to a new line every 16 cycles. Each line
@@ -3331,9 +3904,11 @@
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("max_errors=%d", max_errors));
     ways_stress = $test$plusargs("ways_stress");
-    revision_name = "final";
+    revision_name = "final_eco1";
     void'($value$plusargs("revision=%s", revision_name));
     final_drop = (revision_name != "base");
+    eco1 = (revision_name == "final_eco1");
+    merge_off_run = $test$plusargs("merge_off");
     counter_count = final_drop ? COUNTERS : COUNTERS - 1;
     trace = $test$plusargs("trace");
     random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ 32'(test_name.len());
@@ -3492,7 +4067,7 @@
   // main
   initial begin
     wait (bench_ready);
-    $display("REVISION %s", final_drop ? "final" : "base");
+    $display("REVISION %s", revision_name);
     case (test_name)
       "directed": begin
         run_directed();
@@ -3508,6 +4083,7 @@
       "held_wait_own_fill": run_held_wait_own_fill();
       "held_wait_fill_stream": run_held_wait_fill_stream();
       "held_wait_stale_victim": run_held_wait_stale_victim();
+      "switch": run_switch();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
diff -ruN a/tb/makalu_tb_pkg.sv b/tb/makalu_tb_pkg.sv
--- a/tb/makalu_tb_pkg.sv
+++ b/tb/makalu_tb_pkg.sv
@@ -23,6 +23,7 @@
   localparam logic [11:0] REGISTER_COUNTERS = 12'h100;
   localparam logic [31:0] ID_VALUE = 32'h4D4C_0100 + WAYS;
   localparam logic [31:0] FINAL_ID_VALUE = 32'h4D4C_0200 + WAYS;
+  localparam logic [31:0] ECO1_ID_VALUE = 32'h4D4C_0300 + WAYS;
   localparam int COUNTERS = 11;
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
@@ -77,6 +78,10 @@
   localparam logic [7:0] TIMING_AFTER_REQUEST = 8'd2;
   localparam logic [7:0] TIMING_IN_GAP = 8'd3;
   localparam logic [7:0] TIMING_AFTER_FILL = 8'd4;
+  // ECO 1: offered in the gap of a fill to its own set and decided after that fill
+  localparam logic [7:0] TIMING_IN_GAP_OF_SET = 8'd5;
+  // ECO 1: taken in the cycle in which axi_bvalid rises, or that many cycles later
+  localparam logic [7:0] TIMING_AT_BVALID = 8'd6;
 
   // expected outcome of a request
   localparam logic [1:0] EXPECT_MISS = 2'd0;
@@ -94,6 +99,9 @@
   localparam int READ_DELTA = 1;
   localparam int READ_STALLS = 2;
 
+  // flags of register writes in case files: the complement of the data on the pins while W is idle
+  localparam int WRITE_OTHER_DATA = 2;
+
   typedef struct packed {
     logic         write;
     logic [39:0]  address;
@@ -124,6 +132,7 @@
     logic         deferred;
     logic [3:0]   answer_cycle;
     logic         after_fill;
+    logic         setting_dependent;
   } response_t;
 
   typedef struct packed {
@@ -166,7 +175,8 @@
     STORE_ZERO,
     STORE_OPEN,
     STORE_OPEN_FULL,
-    STORE_WAIT
+    STORE_WAIT,
+    STORE_REFUSED
   } store_decision_t;
 
   typedef struct packed {
