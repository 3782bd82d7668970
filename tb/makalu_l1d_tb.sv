// Self-checking top-level testbench of the Makalu-L1D bank
`timescale 1ns / 1ps

module makalu_l1d_tb;

  import makalu_tb_pkg::*;

  // pins
  logic         clk;
  logic         rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         req_valid;
  logic         req_ready;
  logic         req_write;
  logic [39:0]  req_addr;
  logic [127:0] req_wdata;
  logic [15:0]  req_be;
  logic         st_valid;
  logic         st_miss;
  logic         st_ready;
  logic         ld_valid;
  logic         ld_miss;
  logic [127:0] ld_data;
  logic         ld_ready;
  logic         fill_valid;
  logic         fill_ready;
  logic [39:8]  fill_addr;
  logic [1:0]   fill_state;
  logic         fill_last;
  logic [255:0] fill_data;
  logic         evict_valid;
  logic         evict_ready;
  logic [39:8]  evict_addr;
  logic         evict_last;
  logic [255:0] evict_data;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic [2:0]   axi_awprot;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_en;
  logic [15:0]  scan_in;
  // scan_out carries the chains in a netlist, so the bench leaves it unchecked
  logic [15:0]  scan_out;

  makalu_l1d dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_be      (req_be),
    .st_valid    (st_valid),
    .st_miss     (st_miss),
    .st_ready    (st_ready),
    .ld_valid    (ld_valid),
    .ld_miss     (ld_miss),
    .ld_data     (ld_data),
    .ld_ready    (ld_ready),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_addr   (fill_addr),
    .fill_state  (fill_state),
    .fill_last   (fill_last),
    .fill_data   (fill_data),
    .evict_valid (evict_valid),
    .evict_ready (evict_ready),
    .evict_addr  (evict_addr),
    .evict_last  (evict_last),
    .evict_data  (evict_data),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awprot  (axi_awprot),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arprot  (axi_arprot),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run settings
  string       test_name;
  int unsigned seed;
  bit          ways_stress;
  int          max_errors;
  bit          trace;
  int          errors = 0;
  bit          bench_ready = 1'b0;
  bit          run_complete = 1'b0;
  int unsigned cycle;
  string       current_case;

  // reg_clk rises with every other rising edge of clk
  real period_ns;

  initial begin
    real half;
    clk = 1'b0;
    reg_clk = 1'b0;
    period_ns = 1.0416;
    void'($value$plusargs("period_ns=%f", period_ns));
    half = period_ns / 2.0;
    forever begin
      #(half);
      clk = 1'b1;
      reg_clk = !reg_clk;
      #(half);
      clk = 1'b0;
    end
  end

  // reporting

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d case %s: %s", cycle, current_case, message);
    if (errors >= max_errors)
      $finish;
  endfunction

  function automatic void print_summary();
    $display("SUMMARY loads %0d (%0d hit) stores %0d (%0d hit) either %0d fills %0d evictions %0d stalls %0d",
             total_loads, total_load_hits, total_stores, total_store_hits, total_either, total_fills,
             evictions_done, total_stalls);
    $display("SUMMARY held cycles: load %0d store %0d eviction %0d fill gaps %0d; most outstanding: %0d loads %0d stores",
             held_cycles[0], held_cycles[1], held_cycles[2], held_cycles[3], most_loads, most_stores);
    $display("SUMMARY register reads %0d, counter values compared %0d, taken as new baseline %0d",
             register_reads, counters_compared, counters_adopted);
  endfunction

  function automatic void begin_case(string name);
    current_case = name;
    $display("CASE %s", name);
  endfunction

  // pseudo-random numbers, independent of the simulator's own generator
  logic [31:0] random_state;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  function automatic logic [255:0] random256();
    return {random128(), random128()};
  endfunction

  // truth holds the latest bytes of every store that hit, and l2 what the L2 holds
  logic [511:0] truth_memory [logic [31:0]];
  logic [511:0] l2_memory [logic [31:0]];

  function automatic logic [511:0] l2_line(logic [31:0] line);
    if (!l2_memory.exists(line))
      l2_memory[line] = initial_line(line);
    return l2_memory[line];
  endfunction

  function automatic logic [511:0] truth_line(logic [31:0] line);
    if (!truth_memory.exists(line))
      truth_memory[line] = l2_line(line);
    return truth_memory[line];
  endfunction

  // bank model, in the order the bank serves requests
  logic [25:0] model_tag [SETS][WAYS];
  logic [1:0]  model_state [SETS][WAYS];
  logic [2:0]  model_plru [SETS];
  logic        model_buffer_valid;
  logic [5:0]  model_buffer_set;
  logic        model_dirty;
  logic        model_group_enable;
  logic        model_bypass_enable;
  logic        model_count_enable;
  int unsigned last_change_cycle;
  logic [31:0] model_count [COUNTERS];
  logic        count_exact [COUNTERS];

  function automatic void count_event(int index);
    if (model_count_enable)
      model_count[index] = model_count[index] + 32'd1;
  endfunction

  function automatic void mark_uncertain(int index);
    count_exact[index] = 1'b0;
  endfunction

  function automatic int find_way(logic [31:0] line);
    logic [5:0] set_index;
    set_index = set_of_line(line);
    for (int way = 0; way < WAYS; way++)
      if (model_state[set_index][way] != STATE_I && model_tag[set_index][way] == tag_of_line(line))
        return way;
    return -1;
  endfunction

  function automatic logic [1:0] line_state(logic [31:0] line);
    int way;
    way = find_way(line);
    if (way < 0)
      return STATE_I;
    return model_state[set_of_line(line)][way];
  endfunction

  function automatic void touch(logic [5:0] set_index, int way);
    if (way < 2) begin
      model_plru[set_index][0] = 1'b1;
      model_plru[set_index][1] = (way == 0);
    end else begin
      model_plru[set_index][0] = 1'b0;
      model_plru[set_index][2] = (way == 2);
    end
  endfunction

  function automatic int plru_victim(logic [5:0] set_index);
    if (!model_plru[set_index][0])
      return model_plru[set_index][1] ? 1 : 0;
    return model_plru[set_index][2] ? 3 : 2;
  endfunction

  function automatic void write_back();
    count_event(COUNT_WRITEBACKS);
    model_dirty = 1'b0;
  endfunction

  function automatic void move_buffer(logic [5:0] set_index);
    if (model_buffer_valid && model_buffer_set == set_index)
      return;
    if (model_buffer_valid && model_dirty)
      write_back();
    model_buffer_valid = 1'b1;
    model_buffer_set = set_index;
    model_dirty = 1'b0;
  endfunction

  // With write grouping off the bank writes back before the next request, so we count it at once.
  function automatic void mark_dirty();
    model_dirty = 1'b1;
    if (!model_group_enable)
      write_back();
  endfunction

  function automatic void model_load(input logic [39:0] address, output logic hit,
                                     output logic [127:0] data, output logic buffered);
    logic [31:0] line;
    logic [5:0]  set_index;
    logic [511:0] bytes;
    int way;
    line = line_of(address);
    set_index = set_of_line(line);
    count_event(COUNT_LOADS);
    if (!model_group_enable && model_dirty)
      write_back();
    buffered = model_buffer_valid && model_buffer_set == set_index && model_bypass_enable;
    if (buffered)
      count_event(COUNT_BUFFER_LOADS);
    else if (model_buffer_valid && model_buffer_set == set_index && model_dirty)
      write_back();
    way = find_way(line);
    hit = (way >= 0);
    data = '0;
    if (!hit)
      return;
    count_event(COUNT_LOAD_HITS);
    touch(set_index, way);
    bytes = truth_line(line);
    data = bytes[128*address[5:4] +: 128];
  endfunction

  function automatic void model_store(input logic [39:0] address, input logic [15:0] enables,
                                      input logic [127:0] wdata, output logic hit);
    logic [31:0] line;
    logic [5:0]  set_index;
    logic [511:0] bytes;
    logic [127:0] merged;
    int way;
    line = line_of(address);
    set_index = set_of_line(line);
    count_event(COUNT_STORES);
    if (!model_group_enable && model_dirty)
      write_back();
    move_buffer(set_index);
    way = find_way(line);
    hit = (way >= 0) && (model_state[set_index][way] == STATE_E || model_state[set_index][way] == STATE_M);
    if (!hit)
      return;
    count_event(COUNT_STORE_HITS);
    touch(set_index, way);
    bytes = truth_line(line);
    merged = merge_bytes(bytes[128*address[5:4] +: 128], wdata, enables);
    if (merged == bytes[128*address[5:4] +: 128]) begin
      count_event(COUNT_SILENT_STORES);
      return;
    end
    bytes[128*address[5:4] +: 128] = merged;
    truth_memory[line] = bytes;
    model_state[set_index][way] = STATE_M;
    last_change_cycle = cycle;
    mark_dirty();
  endfunction

  function automatic void model_reset();
    for (int s = 0; s < SETS; s++) begin
      model_plru[s] = '0;
      for (int w = 0; w < WAYS; w++) begin
        model_tag[s][w] = '0;
        model_state[s][w] = STATE_I;
      end
    end
    model_buffer_valid = 1'b0;
    model_buffer_set = '0;
    model_dirty = 1'b0;
    for (int i = 0; i < COUNTERS; i++) begin
      model_count[i] = '0;
      count_exact[i] = 1'b1;
    end
    truth_memory = l2_memory;
  endfunction

  // core side
  request_t    issue_queue[$];
  request_t    replay_queue[$];
  response_t   load_queue[$];
  response_t   store_queue[$];
  int          set_outstanding [SETS];
  int          either_pending [SETS];
  logic [31:0] either_lines[$];
  logic        load_head_seen;
  logic        store_head_seen;
  int unsigned quiet_cycles;
  int unsigned accepted_total;
  int unsigned total_loads = 0;
  int unsigned total_load_hits = 0;
  int unsigned total_stores = 0;
  int unsigned total_store_hits = 0;
  int unsigned total_either = 0;
  int unsigned total_fills = 0;
  int unsigned total_stalls = 0;
  int unsigned held_cycles [4] = '{0, 0, 0, 0};
  int unsigned most_loads = 0;
  int unsigned most_stores = 0;
  int unsigned register_reads = 0;
  int unsigned counters_compared = 0;
  int unsigned counters_adopted = 0;
  logic        stream_uncontended;
  logic [2:0]  hold_mask;
  int          enables_settle;
  int          count_enable_settle;

  // L2 side
  localparam int FILL_IDLE = 0;
  localparam int FILL_DELAY = 1;
  localparam int FILL_WAIT = 2;
  localparam int FILL_BEAT0 = 3;
  localparam int FILL_GAP = 4;
  localparam int FILL_BEAT1 = 5;

  fill_job_t   fill_queue[$];
  fill_job_t   fill_job;
  int          fill_phase;
  int          fill_countdown;
  logic [511:0] fill_line_data;
  logic        fill_release;
  logic        fill_opened;
  int unsigned beat0_cycle;
  int unsigned last_accept_cycle;
  logic        head_offered;
  logic        window_active;
  logic [5:0]  window_set;
  logic [31:0] window_line;
  logic        window_victim_valid;
  logic [31:0] window_victim;
  eviction_t   evict_queue[$];
  evict_beat_t file_evict_queue[$];
  logic        evict_beat;
  logic [255:0] evict_first_beat;
  int unsigned evictions_done;
  logic        case_file_active;

  // reset tracking
  logic        clk_checks_on;
  logic        reg_checks_on;
  logic        init_done_seen;
  int unsigned init_done_cycle;
  int unsigned release_cycle;
  int unsigned rst_high_cycles;

  // previous cycle, for valid/ready holding
  logic        last_ld_wait;
  logic        last_ld_miss;
  logic [127:0] last_ld_data;
  logic        last_st_wait;
  logic        last_st_miss;
  logic        last_evict_wait;
  logic [31:0] last_evict_addr;
  logic        last_evict_last;
  logic [255:0] last_evict_data;
  logic        last_rst_n;

  // workload figures
  logic        measure;
  int unsigned latency_array;
  int unsigned latency_buffer;

  // random traffic
  bit          random_traffic;
  int          pool_set_count;
  int          pool_tag_count;
  logic [5:0]  pool_sets [8];
  logic [25:0] pool_tags [8][8];
  int          request_percent;
  int          load_percent;
  int          fill_percent;
  int          either_percent;
  int          buffer_bias_percent;
  bit          backpressure;
  int          hold_cycles [3];

  // values driven at the next rising edge
  logic         drive_rst_n;
  logic         drive_reg_rst_n;
  logic         drive_req_valid;
  logic         drive_req_write;
  logic [39:0]  drive_req_addr;
  logic [127:0] drive_req_wdata;
  logic [15:0]  drive_req_be;
  logic         drive_ld_ready;
  logic         drive_st_ready;
  logic         drive_fill_valid;
  logic [31:0]  drive_fill_addr;
  logic [1:0]   drive_fill_state;
  logic         drive_fill_last;
  logic [255:0] drive_fill_data;
  logic         drive_evict_ready;
  logic         drive_awvalid;
  logic [11:0]  drive_awaddr;
  logic [2:0]   drive_awprot;
  logic [2:0]   drive_arprot;
  logic         drive_wvalid;
  logic [31:0]  drive_wdata;
  logic [3:0]   drive_wstrb;
  logic         drive_bready;
  logic         drive_arvalid;
  logic [11:0]  drive_araddr;
  logic         drive_rready;

  // register master
  axi_job_t    axi_queue[$];
  axi_job_t    axi_job;
  logic        axi_busy;
  logic        aw_taken;
  logic        w_taken;
  logic        ar_taken;
  int          axi_skew;
  int          b_samples;
  int          response_wait;
  logic        last_b_wait;
  logic [1:0]  last_bresp;
  logic        last_r_wait;
  logic [31:0] last_rdata;
  logic [1:0]  last_rresp;
  logic [31:0] read_expect;
  logic [31:0] read_mask;
  logic [31:0] ctrl_value;
  logic        ctrl_write_in_flight;
  logic [31:0] baseline [COUNTERS];

  // request handling

  function automatic bit set_blocked(logic [5:0] set_index);
    if (either_pending[set_index] != 0)
      return 1'b1;
    return fill_phase != FILL_IDLE && set_of_line(fill_job.line) == set_index;
  endfunction

  function automatic bit either_line_pending(logic [31:0] line);
    foreach (either_lines[i])
      if (either_lines[i] == line)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit in_window(logic [31:0] line);
    if (!window_active || set_of_line(line) != window_set)
      return 1'b0;
    return line == window_line || (window_victim_valid && line == window_victim);
  endfunction

  // the case file's timing against the fill port and the previous request
  function automatic void check_request_timing(request_t request);
    int unsigned elapsed;
    string       reference;
    case (request.timing)
      TIMING_AFTER_BEAT0: begin
        elapsed = cycle - beat0_cycle;
        reference = "beat 0 was taken";
      end
      TIMING_AFTER_REQUEST: begin
        elapsed = cycle - last_accept_cycle;
        reference = "the previous request";
      end
      default:
        return;
    endcase
    if (elapsed != int'(request.timing_cycles))
      fail($sformatf("stimulus: %s %h accepted %0d cycles after %s, case file expects %0d",
                     request.write ? "store" : "load", line_of(request.address), elapsed, reference,
                     request.timing_cycles));
  endfunction

  function automatic void accept_request();
    request_t  request;
    response_t entry;
    logic [31:0] line;
    logic [5:0]  set_index;
    logic [511:0] bytes;
    logic        buffered_before;
    logic        hit;
    logic        buffered;
    logic [127:0] data;
    request = issue_queue.pop_front();
    line = line_of(request.address);
    set_index = set_of_line(line);
    check_request_timing(request);
    last_accept_cycle = cycle;
    head_offered = 1'b0;
    entry = '0;
    entry.either = in_window(line);
    entry.line = line;
    entry.chunk = request.address[5:4];
    entry.enables = request.enables;
    entry.wdata = request.wdata;
    entry.file_check = request.file_check;
    entry.file_expect = request.file_expect;
    entry.file_data = request.file_data;
    entry.accepted = cycle;
    entry.uncontended = (quiet_cycles >= 8 || stream_uncontended) && model_group_enable &&
                        model_bypass_enable && enables_settle == 0;
    if (window_active && set_index == window_set && !entry.either)
      fail($sformatf("stimulus: request to line %h while a fill to its set is open", line));
    if (!entry.either && either_line_pending(line))
      fail($sformatf("stimulus: request to line %h behind an unresolved store", line));
    if (enables_settle != 0) begin
      mark_uncertain(COUNT_BUFFER_LOADS);
      mark_uncertain(COUNT_WRITEBACKS);
    end
    if (!request.write) begin
      if (entry.either) begin
        count_event(COUNT_LOADS);
        mark_uncertain(COUNT_BUFFER_LOADS);
        bytes = truth_line(line);
        entry.data = bytes[128*entry.chunk +: 128];
      end else begin
        model_load(request.address, hit, data, buffered);
        entry.hit = hit;
        entry.data = data;
        entry.buffered = buffered;
      end
      load_queue.push_back(entry);
    end else begin
      buffered_before = model_buffer_valid && model_buffer_set == set_index;
      if (entry.either) begin
        count_event(COUNT_STORES);
        mark_uncertain(COUNT_WRITEBACKS);
        either_pending[set_index]++;
        either_lines.push_back(line);
      end else begin
        if (request.order[ORDER_FREE])
          hold_order(request);
        model_store(request.address, request.enables, request.wdata, hit);
        entry.hit = hit;
      end
      entry.uncontended = entry.uncontended && buffered_before;
      store_queue.push_back(entry);
    end
    set_outstanding[set_index]++;
    accepted_total++;
    if (trace)
      $display("%0d accept %s %h.%0d be %h data %h either %0d hit %0d buffer %0d at %h dirty %0d", cycle,
               request.write ? "store" : "load", line, entry.chunk, request.enables, request.wdata, entry.either,
               entry.hit, model_buffer_valid, model_buffer_set, model_dirty);
  endfunction

  // a store that hit on either side of a fill
  function automatic void resolve_either_store(response_t entry);
    logic [511:0] bytes;
    logic [127:0] merged;
    int way;
    count_event(COUNT_STORE_HITS);
    bytes = truth_line(entry.line);
    merged = merge_bytes(bytes[128*entry.chunk +: 128], entry.wdata, entry.enables);
    if (merged == bytes[128*entry.chunk +: 128]) begin
      count_event(COUNT_SILENT_STORES);
      return;
    end
    bytes[128*entry.chunk +: 128] = merged;
    truth_memory[entry.line] = bytes;
    way = find_way(entry.line);
    if (way >= 0)
      model_state[set_of_line(entry.line)][way] = STATE_M;
  endfunction

  // A store flagged free may fall on either side of the next fill to its set. The model takes it
  // first and keeps a copy from before it. The store's response or an eviction then shows the
  // order, and if the fill went first the copy is put back and the two run again in that order.
  logic         undecided_valid;
  request_t     undecided_request;
  int unsigned  undecided_id;
  logic         undecided_fill_taken;
  fill_job_t    undecided_fill;
  logic [1:0]   order_shown;
  logic [25:0]  saved_tag [SETS][WAYS];
  logic [1:0]   saved_state [SETS][WAYS];
  logic [2:0]   saved_plru [SETS];
  logic         saved_buffer_valid;
  logic [5:0]   saved_buffer_set;
  logic         saved_dirty;
  logic [31:0]  saved_count [COUNTERS];
  logic [511:0] saved_truth [logic [31:0]];

  function automatic void hold_order(request_t request);
    if (undecided_valid || evict_queue.size() != 0)
      fail($sformatf("stimulus: free store to %h with an eviction or another free store outstanding",
                     line_of(request.address)));
    undecided_valid = 1'b1;
    undecided_request = request;
    undecided_id = cycle;
    undecided_fill_taken = 1'b0;
    order_shown = '0;
    saved_tag = model_tag;
    saved_state = model_state;
    saved_plru = model_plru;
    saved_buffer_valid = model_buffer_valid;
    saved_buffer_set = model_buffer_set;
    saved_dirty = model_dirty;
    saved_count = model_count;
    saved_truth = truth_memory;
  endfunction

  function automatic void decide_order(logic fill_first);
    fill_job_t current;
    response_t entry;
    logic      hit;
    undecided_valid = 1'b0;
    order_shown = fill_first ? 2'b10 : 2'b01;
    if (trace && fill_first)
      $display("%0d store %h ordered after the fill", cycle, line_of(undecided_request.address));
    else if (trace)
      $display("%0d store %h ordered before the fill", cycle, line_of(undecided_request.address));
    if (fill_first) begin
      model_tag = saved_tag;
      model_state = saved_state;
      model_plru = saved_plru;
      model_buffer_valid = saved_buffer_valid;
      model_buffer_set = saved_buffer_set;
      model_dirty = saved_dirty;
      model_count = saved_count;
      truth_memory = saved_truth;
      evict_queue.delete();
      if (undecided_fill_taken) begin
        current = fill_job;
        fill_job = undecided_fill;
        model_fill();
        fill_job = current;
      end
      model_store(undecided_request.address, undecided_request.enables, undecided_request.wdata, hit);
      foreach (store_queue[i])
        if (store_queue[i].accepted == undecided_id) begin
          entry = store_queue[i];
          entry.hit = hit;
          store_queue[i] = entry;
        end
    end

    // the case file's eviction beats for the other order
    for (int i = file_evict_queue.size() - 1; i >= 0; i--)
      if (file_evict_queue[i].order != 0 && (file_evict_queue[i].order & order_shown) == 0)
        file_evict_queue.delete(i);
  endfunction

  // Before the checks of each edge. A response that the store-first model does not give, or an
  // eviction that it does not expect, puts the fill first once its beat 0 has been taken.
  function automatic void show_order();
    if (!undecided_valid)
      return;
    if (req_valid && req_ready && rst_n)
      fail("stimulus: request accepted before the order of a free store and its fill was shown");
    if (st_valid && store_queue.size() != 0 && store_queue[0].accepted == undecided_id)
      decide_order(undecided_fill_taken && st_miss == store_queue[0].hit);
    else if (evict_valid)
      decide_order(undecided_fill_taken && (evict_queue.size() == 0 || evict_addr != evict_queue[0].line));
    if (!undecided_valid || !(fill_valid && fill_ready && fill_phase == FILL_BEAT0))
      return;
    if (undecided_fill_taken || set_of_line(fill_job.line) != set_of_line(line_of(undecided_request.address)))
      fail($sformatf("stimulus: fill of %h taken before the order of a free store was shown", fill_job.line));
    undecided_fill_taken = 1'b1;
    undecided_fill = fill_job;
  endfunction

  // an op of the case file for the order that the bank did not show
  function automatic bit other_order(logic [1:0] order);
    return order_shown != 0 && order != 0 && (order & order_shown) == 0;
  endfunction

  function automatic void check_file_expectation(string kind, response_t entry, logic miss,
                                                 logic [127:0] data);
    if (!entry.file_check)
      return;
    case (entry.file_expect)
      EXPECT_MISS:
        if (!miss)
          fail($sformatf("%s %h.%0d: case file expects a miss", kind, entry.line, entry.chunk));
      EXPECT_HIT:
        if (miss)
          fail($sformatf("%s %h.%0d: case file expects a hit", kind, entry.line, entry.chunk));
        else if (kind == "load" && data != entry.file_data)
          fail($sformatf("load %h.%0d: data %h, case file expects %h", entry.line, entry.chunk, data,
                         entry.file_data));
      EXPECT_EITHER:
        if (!miss && kind == "load" && data != entry.file_data)
          fail($sformatf("load %h.%0d: data %h, case file expects %h", entry.line, entry.chunk, data,
                         entry.file_data));
      EXPECT_BENCH: ;
    endcase
  endfunction

  function automatic void check_loads();
    response_t entry;
    int unsigned latency;
    if (!ld_valid)
      return;
    if (load_queue.size() == 0) begin
      fail("ld_valid with no load outstanding");
      return;
    end
    entry = load_queue[0];
    if (trace && ld_ready)
      $display("%0d return load %h.%0d miss %0d data %h", cycle, entry.line, entry.chunk, ld_miss, ld_data);
    if (!load_head_seen) begin
      load_head_seen = 1'b1;
      latency = cycle - entry.accepted;
      if (entry.uncontended && latency != 5)
        fail($sformatf("load %h.%0d returned after %0d cycles, uncontended loads take 5", entry.line,
                       entry.chunk, latency));
      if (measure && !ld_miss) begin
        if (entry.buffered && latency > latency_buffer)
          latency_buffer = latency;
        if (!entry.buffered && latency > latency_array)
          latency_array = latency;
      end
    end
    if (entry.either) begin
      if (!ld_miss && ld_data != entry.data)
        fail($sformatf("load %h.%0d: data %h, expected %h", entry.line, entry.chunk, ld_data, entry.data));
    end else if (ld_miss != !entry.hit) begin
      fail($sformatf("load %h.%0d: ld_miss %0d, expected %0d", entry.line, entry.chunk, ld_miss, !entry.hit));
    end else if (!ld_miss && ld_data != entry.data) begin
      fail($sformatf("load %h.%0d: data %h, expected %h", entry.line, entry.chunk, ld_data, entry.data));
    end
    check_file_expectation("load", entry, ld_miss, ld_data);
    if (!ld_ready)
      return;
    void'(load_queue.pop_front());
    load_head_seen = 1'b0;
    total_loads++;
    total_load_hits += !ld_miss;
    total_either += entry.either;
    set_outstanding[set_of_line(entry.line)]--;
    if (entry.either && !ld_miss)
      count_event(COUNT_LOAD_HITS);
    if (random_traffic && !entry.either && ld_miss)
      request_fill(entry, 1'b0);
  endfunction

  function automatic void check_stores();
    response_t entry;
    int unsigned latency;
    if (!st_valid)
      return;
    if (store_queue.size() == 0) begin
      fail("st_valid with no store outstanding");
      return;
    end
    entry = store_queue[0];
    if (trace && st_ready)
      $display("%0d return store %h.%0d miss %0d", cycle, entry.line, entry.chunk, st_miss);
    if (!store_head_seen) begin
      store_head_seen = 1'b1;
      latency = cycle - entry.accepted;
      if (entry.uncontended && latency != 2)
        fail($sformatf("store %h.%0d answered after %0d cycles, uncontended stores take 2", entry.line,
                       entry.chunk, latency));
    end
    if (!entry.either && st_miss != !entry.hit)
      fail($sformatf("store %h.%0d: st_miss %0d, expected %0d", entry.line, entry.chunk, st_miss, !entry.hit));
    check_file_expectation("store", entry, st_miss, '0);
    if (!st_ready)
      return;
    void'(store_queue.pop_front());
    store_head_seen = 1'b0;
    total_stores++;
    total_store_hits += !st_miss;
    total_either += entry.either;
    set_outstanding[set_of_line(entry.line)]--;
    if (entry.either) begin
      either_pending[set_of_line(entry.line)]--;
      foreach (either_lines[i])
        if (either_lines[i] == entry.line) begin
          either_lines.delete(i);
          break;
        end
      if (!st_miss)
        resolve_either_store(entry);
    end
    if (random_traffic && !entry.either && st_miss)
      request_fill(entry, 1'b1);
  endfunction

  // every eviction against the model, address and bytes, then into the L2
  function automatic void check_evictions();
    eviction_t   expected;
    evict_beat_t file_beat;
    if (!evict_valid)
      return;
    if (evict_queue.size() == 0) begin
      fail($sformatf("eviction of %h with none expected", evict_addr));
      return;
    end
    expected = evict_queue[0];
    if (evict_addr != expected.line)
      fail($sformatf("evict_addr %h, expected %h", evict_addr, expected.line));
    if (evict_last != evict_beat)
      fail($sformatf("evict_last %0d on beat %0d of %h", evict_last, evict_beat, expected.line));
    if (evict_data != expected.data[256*evict_beat +: 256])
      fail($sformatf("evict_data of %h beat %0d: %h, expected %h", expected.line, evict_beat, evict_data,
                     expected.data[256*evict_beat +: 256]));
    if (case_file_active) begin
      if (file_evict_queue.size() == 0) begin
        fail($sformatf("eviction of %h that the case file does not expect", evict_addr));
      end else begin
        file_beat = file_evict_queue[0];
        if (file_beat.line != evict_addr || file_beat.beat != evict_beat || file_beat.data != evict_data)
          fail($sformatf("eviction %h beat %0d, case file expects %h beat %0d", evict_addr, evict_beat,
                         file_beat.line, file_beat.beat));
      end
    end
    if (!evict_ready)
      return;
    if (trace)
      $display("%0d eviction beat %0d of %h", cycle, evict_beat, evict_addr);
    if (case_file_active && file_evict_queue.size() != 0)
      void'(file_evict_queue.pop_front());
    if (!evict_beat) begin
      evict_first_beat = evict_data;
      evict_beat = 1'b1;
    end else begin
      l2_memory[expected.line] = {evict_data, evict_first_beat};
      void'(evict_queue.pop_front());
      evict_beat = 1'b0;
      evictions_done++;
    end
  endfunction

  // fills
  function automatic void model_fill();
    logic [5:0]  set_index;
    int          way;
    logic [31:0] victim;
    eviction_t   eviction;
    set_index = set_of_line(fill_job.line);
    move_buffer(set_index);
    way = find_way(fill_job.line);
    window_victim_valid = 1'b0;

    // A line held in E or M keeps its bytes and state, since the L2's copy may be older.
    if (way >= 0 && (model_state[set_index][way] == STATE_E || model_state[set_index][way] == STATE_M)) begin
      touch(set_index, way);
      count_event(COUNT_FILLS);
      return;
    end
    if (way < 0) begin
      for (int w = WAYS - 1; w >= 0; w--)
        if (model_state[set_index][w] == STATE_I)
          way = w;
      if (way < 0)
        way = plru_victim(set_index);
      if (model_state[set_index][way] != STATE_I) begin
        victim = make_line(model_tag[set_index][way], set_index);
        window_victim_valid = 1'b1;
        window_victim = victim;
        if (model_state[set_index][way] == STATE_M) begin
          eviction.line = victim;
          eviction.data = truth_line(victim);
          evict_queue.push_back(eviction);
          count_event(COUNT_EVICTIONS);
        end
      end
    end
    model_tag[set_index][way] = tag_of_line(fill_job.line);
    model_state[set_index][way] = fill_job.state;
    touch(set_index, way);
    if (truth_line(fill_job.line) != l2_line(fill_job.line))
      fail($sformatf("stimulus: L2 copy of %h is stale", fill_job.line));
    count_event(COUNT_FILLS);
    mark_dirty();
    if (!model_group_enable)
      mark_uncertain(COUNT_WRITEBACKS);
  endfunction

  function automatic void handle_fill_handshake();
    if (!(fill_valid && fill_ready))
      return;
    if (trace)
      $display("%0d fill beat %0d of %h state %0d%s", cycle, fill_phase == FILL_BEAT1, fill_job.line, fill_job.state,
               fill_job.tail ? " (second beat alone)" : "");
    if (fill_phase == FILL_BEAT0) begin
      // a fill may overtake requests still in the pipe, which moves the set buffer but no data
      if (load_queue.size() != 0 || store_queue.size() != 0 || (req_valid && req_ready)) begin
        mark_uncertain(COUNT_BUFFER_LOADS);
        mark_uncertain(COUNT_WRITEBACKS);
      end
      if (fill_job.timed && cycle - last_accept_cycle != int'(fill_job.after_request))
        fail($sformatf("stimulus: beat 0 of %h taken %0d cycles after the last request, case file expects %0d",
                       fill_job.line, cycle - last_accept_cycle, fill_job.after_request));
      beat0_cycle = cycle;
      model_fill();
      fill_opened = 1'b1;
      fill_phase = FILL_GAP;
      fill_countdown = int'(fill_job.gap);
    end else if (fill_phase == FILL_BEAT1) begin
      total_fills += !fill_job.tail;
      fill_opened = 1'b0;
      window_active = 1'b0;
      window_victim_valid = 1'b0;
      void'(fill_queue.pop_front());
      fill_phase = FILL_IDLE;
    end
  endfunction

  // unanswered loads of the line may now be served on either side of the fill
  function automatic void open_early_window();
    response_t    entry;
    logic [511:0] bytes;
    foreach (load_queue[i]) begin
      entry = load_queue[i];
      if (entry.line == fill_job.line) begin
        bytes = truth_line(entry.line);
        entry.either = 1'b1;
        entry.data = bytes[128*entry.chunk +: 128];
        load_queue[i] = entry;
        mark_uncertain(COUNT_LOAD_HITS);
        mark_uncertain(COUNT_BUFFER_LOADS);
      end else if (set_of_line(entry.line) == set_of_line(fill_job.line)) begin
        fail($sformatf("stimulus: early fill of %h with a load of %h unanswered", fill_job.line, entry.line));
      end
    end
    foreach (store_queue[i])
      if (set_of_line(store_queue[i].line) == set_of_line(fill_job.line))
        fail($sformatf("stimulus: early fill of %h with a store to its set unanswered", fill_job.line));
  endfunction

  function automatic bit fill_may_start();
    logic [5:0] set_index;
    set_index = set_of_line(fill_job.line);
    if (either_pending[set_index] != 0)
      return 1'b0;
    if (fill_job.race)
      return 1'b1;
    if (set_outstanding[set_index] != 0 && !fill_job.early)
      return 1'b0;
    if (drive_req_valid && issue_queue.size() != 0 && set_of_line(line_of(issue_queue[0].address)) == set_index)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic void advance_fill();
    if (fill_phase == FILL_IDLE && fill_queue.size() != 0) begin
      fill_job = fill_queue[0];
      fill_countdown = int'(fill_job.delay);
      fill_release = 1'b0;
      fill_phase = FILL_DELAY;
    end
    if (fill_phase == FILL_DELAY) begin
      if (fill_countdown == 0)
        fill_phase = FILL_WAIT;
      else
        fill_countdown--;
    end
    // a line the bank holds in E or M gets the L2's copy, which may be older than the bank's
    if (fill_phase == FILL_WAIT && fill_may_start()) begin
      fill_line_data = l2_line(fill_job.line);
      if (fill_job.early)
        open_early_window();
      window_active = 1'b1;
      window_set = set_of_line(fill_job.line);
      window_line = fill_job.line;
      window_victim_valid = 1'b0;
      fill_phase = FILL_BEAT0;
    end
    if (fill_phase == FILL_GAP && !(fill_job.hold && !fill_release)) begin
      if (fill_countdown == 0)
        fill_phase = FILL_BEAT1;
      else
        fill_countdown--;
    end
    drive_fill_valid = (fill_phase == FILL_BEAT0 || fill_phase == FILL_BEAT1);
    if (drive_fill_valid) begin
      drive_fill_addr = fill_job.line;
      drive_fill_state = fill_job.state;
      drive_fill_last = (fill_phase == FILL_BEAT1);
      drive_fill_data = fill_line_data[256*(fill_phase == FILL_BEAT1) +: 256];
    end else begin
      drive_fill_addr = random32();
      drive_fill_state = 2'(random32());
      drive_fill_last = random32() > 32'h8000_0000;
      drive_fill_data = random256();
    end
  endfunction

  function automatic bit line_has_fill(logic [31:0] line);
    foreach (fill_queue[i])
      if (fill_queue[i].line == line)
        return 1'b1;
    return 1'b0;
  endfunction

  // the core fetches a line that missed and replays the request
  function automatic void request_fill(response_t entry, logic write);
    fill_job_t job;
    request_t  replay;
    if (!chance(fill_percent) || fill_queue.size() >= 4 || line_has_fill(entry.line))
      return;
    job = '0;
    job.line = entry.line;
    if (write)
      job.state = chance(60) ? STATE_E : STATE_M;
    else
      job.state = chance(30) ? STATE_S : (chance(65) ? STATE_E : STATE_M);
    if (backpressure) begin
      job.delay = 8'(random_below(4));
      job.gap = chance(50) ? 8'd0 : 8'(random_below(7));
    end
    fill_queue.push_back(job);
    if (replay_queue.size() >= 8)
      return;
    replay = '0;
    replay.write = write;
    replay.address = {entry.line, 8'd0};
    replay_queue.push_back(replay);
  endfunction

  // random traffic

  function automatic logic [31:0] pool_line(int set_pick, int tag_pick);
    return make_line(pool_tags[set_pick][tag_pick], pool_sets[set_pick]);
  endfunction

  function automatic request_t random_request(logic [31:0] line, logic write);
    request_t     request;
    logic [511:0] bytes;
    logic [1:0]   chunk;
    request = '0;
    chunk = 2'(random32());
    request.write = write;
    request.address = {line, 2'(random32()), chunk, 4'(random32())};
    request.wdata = random128();
    request.enables = 16'(random32());
    if (!write)
      return request;
    case (random_below(8))
      0: request.enables = 16'hFFFF;
      1: request.enables = '0;
      2: request.enables = 16'h1 << random_below(16);
      default: ;
    endcase
    bytes = truth_line(line);
    if (chance(20))
      request.wdata = bytes[128*chunk +: 128];
    else if (chance(15))
      request.wdata = bytes[128*chunk +: 128] ^ (128'hFF << (8 * random_below(16)));
    return request;
  endfunction

  function automatic void generate_request();
    logic [31:0] line;
    int          set_pick;
    request_t    request;
    foreach (replay_queue[i]) begin
      line = line_of(replay_queue[i].address);
      if (!line_has_fill(line) && !set_blocked(set_of_line(line))) begin
        request = replay_queue[i];
        replay_queue.delete(i);
        issue_queue.push_back(random_request(line, request.write));
        return;
      end
    end
    if (!chance(request_percent))
      return;
    if (either_percent != 0 && fill_phase >= FILL_GAP && window_active && chance(either_percent)) begin
      line = (window_victim_valid && chance(50)) ? window_victim : window_line;
      issue_queue.push_back(random_request(line, 1'b0));
      return;
    end
    if (buffer_bias_percent != 0 && model_buffer_valid && !set_blocked(model_buffer_set) &&
        chance(buffer_bias_percent)) begin
      for (int i = 0; i < pool_set_count; i++)
        if (pool_sets[i] == model_buffer_set) begin
          line = pool_line(i, random_below(pool_tag_count));
          issue_queue.push_back(random_request(line, !chance(load_percent)));
          return;
        end
    end
    for (int attempt = 0; attempt < 4; attempt++) begin
      set_pick = random_below(pool_set_count);
      if (!set_blocked(pool_sets[set_pick])) begin
        line = pool_line(set_pick, random_below(pool_tag_count));
        issue_queue.push_back(random_request(line, !chance(load_percent)));
        return;
      end
    end
  endfunction

  function automatic void generate_prefetch();
    fill_job_t job;
    if (fill_queue.size() != 0 || !chance(3))
      return;
    job = '0;
    job.line = pool_line(random_below(pool_set_count), random_below(pool_tag_count));
    job.state = chance(40) ? STATE_S : STATE_E;
    fill_queue.push_back(job);
  endfunction

  // ready low now and then, for up to a dozen cycles
  function automatic logic backpressure_ready(int port, int stall_percent);
    if (hold_cycles[port] > 0) begin
      hold_cycles[port]--;
      return 1'b0;
    end
    if (chance(stall_percent)) begin
      hold_cycles[port] = random_below(12);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // clk domain, once a cycle before the rising edge
  function automatic void clock_domain_cycle();
    logic request_fire;
    logic reset_now;
    reset_now = !rst_n;

    // readiness
    if (clk_checks_on) begin
      if (reset_now && req_ready)
        fail("req_ready high while rst_n is low");
      if (reset_now && fill_ready)
        fail("fill_ready high while rst_n is low");
      if (!reset_now && !init_done_seen && cycle - release_cycle < 64) begin
        if (req_ready)
          fail($sformatf("req_ready %0d cycles after reset, before tag initialization", cycle - release_cycle));
        if (fill_ready)
          fail($sformatf("fill_ready %0d cycles after reset, before tag initialization", cycle - release_cycle));
      end
      if (!reset_now && !init_done_seen && cycle - release_cycle > 160)
        fail("tag initialization did not finish");
      if (req_ready && load_queue.size() >= 6)
        fail("req_ready with six loads outstanding");
      if (req_ready && store_queue.size() >= 4)
        fail("req_ready with four stores outstanding");
      if (quiet_cycles >= 24 && !req_ready)
        fail("req_ready low in an idle bank");
      if (quiet_cycles >= 24 && !fill_ready)
        fail("fill_ready low in an idle bank");
    end
    if (!reset_now && req_ready && !init_done_seen) begin
      init_done_seen = 1'b1;
      init_done_cycle = cycle;
    end

    // valid/ready holding
    if (clk_checks_on && last_rst_n) begin
      if (last_ld_wait && (!ld_valid || ld_miss != last_ld_miss || (!ld_miss && ld_data != last_ld_data)))
        fail("load return changed before ld_ready");
      if (last_st_wait && (!st_valid || st_miss != last_st_miss))
        fail("store response changed before st_ready");
      if (last_evict_wait && (!evict_valid || evict_addr != last_evict_addr || evict_last != last_evict_last ||
                              evict_data != last_evict_data))
        fail("eviction beat changed before evict_ready");
    end
    last_ld_wait = ld_valid && !ld_ready;
    last_ld_miss = ld_miss;
    last_ld_data = ld_data;
    last_st_wait = st_valid && !st_ready;
    last_st_miss = st_miss;
    last_evict_wait = evict_valid && !evict_ready;
    last_evict_addr = evict_addr;
    last_evict_last = evict_last;
    last_evict_data = evict_data;
    last_rst_n = rst_n;

    // handshakes at the coming edge
    if (clk_checks_on) begin
      show_order();
      check_loads();
      check_stores();
      check_evictions();
      handle_fill_handshake();
    end
    request_fire = req_valid && req_ready && !reset_now && clk_checks_on;
    if (request_fire)
      accept_request();
    if (clk_checks_on && !reset_now && req_valid && !req_ready)
      total_stalls++;
    held_cycles[0] += ld_valid && !ld_ready;
    held_cycles[1] += st_valid && !st_ready;
    held_cycles[2] += evict_valid && !evict_ready;
    held_cycles[3] += fill_opened && !fill_valid;
    if (load_queue.size() > most_loads)
      most_loads = load_queue.size();
    if (store_queue.size() > most_stores)
      most_stores = store_queue.size();
    if (clk_checks_on && !reset_now && model_count_enable && req_valid && !req_ready)
      model_count[COUNT_STALLS] = model_count[COUNT_STALLS] + 32'd1;
    if (load_queue.size() == 0 && store_queue.size() == 0 && fill_phase == FILL_IDLE &&
        fill_queue.size() == 0 && evict_queue.size() == 0 && !ld_valid && !st_valid && !evict_valid &&
        !request_fire && init_done_seen && !reset_now)
      quiet_cycles++;
    else
      quiet_cycles = 0;
    if (enables_settle > 0)
      enables_settle--;

    // an event while CTRL[2] is on its way to the counters may or may not be counted
    if (count_enable_settle > 0) begin
      count_enable_settle--;
      if (req_valid || fill_valid || evict_valid || load_queue.size() != 0 || store_queue.size() != 0)
        for (int i = 0; i < COUNTERS; i++)
          mark_uncertain(i);
    end

    // the edge resets the bank
    if (reset_now) begin
      core_reset();
      clk_checks_on = 1'b1;
    end else begin
      rst_high_cycles++;
    end

    // next inputs
    if (random_traffic && issue_queue.size() == 0)
      generate_request();
    if (random_traffic)
      generate_prefetch();
    drive_req_valid = issue_queue.size() != 0;
    if (drive_req_valid) begin
      if (!head_offered && issue_queue[0].timing == TIMING_IN_GAP && !fill_opened)
        fail($sformatf("stimulus: request to %h offered outside the gap between two fill beats",
                       line_of(issue_queue[0].address)));
      head_offered = 1'b1;
      drive_req_write = issue_queue[0].write;
      drive_req_addr = issue_queue[0].address;
      drive_req_wdata = issue_queue[0].write ? issue_queue[0].wdata : random128();
      drive_req_be = issue_queue[0].write ? issue_queue[0].enables : 16'(random32());
    end else begin
      drive_req_write = random32() > 32'h8000_0000;
      drive_req_addr = {random32(), 8'(random32())};
      drive_req_wdata = random128();
      drive_req_be = 16'(random32());
    end
    drive_ld_ready = !hold_mask[0] && (!backpressure || backpressure_ready(0, 12));
    drive_st_ready = !hold_mask[1] && (!backpressure || backpressure_ready(1, 12));
    drive_evict_ready = !hold_mask[2] && (!backpressure || backpressure_ready(2, 25));
    advance_fill();
  endfunction

  function automatic void core_reset();
    if (trace && clk_checks_on)
      $display("%0d core reset", cycle);
    model_reset();
    load_queue.delete();
    store_queue.delete();
    evict_queue.delete();
    replay_queue.delete();
    either_lines.delete();
    undecided_valid = 1'b0;
    order_shown = '0;
    for (int s = 0; s < SETS; s++) begin
      set_outstanding[s] = 0;
      either_pending[s] = 0;
    end
    load_head_seen = 1'b0;
    store_head_seen = 1'b0;
    evict_beat = 1'b0;
    last_ld_wait = 1'b0;
    last_st_wait = 1'b0;
    last_evict_wait = 1'b0;
    init_done_seen = 1'b0;
    release_cycle = cycle + 1;
    rst_high_cycles = 0;
    quiet_cycles = 0;
    window_active = 1'b0;
    window_victim_valid = 1'b0;

    // the L2 keeps offering what it has not handed over, so a second beat arrives alone and is dropped
    if (fill_phase == FILL_GAP || fill_phase == FILL_BEAT1) begin
      fill_job.tail = 1'b1;
      fill_phase = FILL_BEAT1;
      fill_queue[0] = fill_job;
    end
    fill_opened = 1'b0;
    window_active = (fill_phase == FILL_BEAT0);
  endfunction

  // register domain, before each rising edge of reg_clk

  function automatic logic is_counter(logic [11:0] address);
    return address >= REGISTER_COUNTERS && address < REGISTER_COUNTERS + 12'(4 * COUNTERS) && address[1:0] == 2'b00;
  endfunction

  function automatic int counter_index(logic [11:0] address);
    return int'(address[7:2]);
  endfunction

  function automatic logic [1:0] register_response(logic [11:0] address, logic write);
    if (write)
      return address == REGISTER_CTRL ? RESP_OKAY : RESP_SLVERR;
    if (address == REGISTER_ID || address == REGISTER_CTRL || address == REGISTER_STATUS || is_counter(address))
      return RESP_OKAY;
    return RESP_SLVERR;
  endfunction

  // what a read taken now must return, under a zero mask where the bench cannot tell
  function automatic void register_expectation(logic [11:0] address);
    read_expect = '0;
    read_mask = '1;
    if (address == REGISTER_ID) begin
      read_expect = ID_VALUE;
    end else if (address == REGISTER_CTRL) begin
      read_expect = ctrl_value;
      read_mask = 32'h7;
    end else if (address == REGISTER_STATUS) begin
      read_expect = {31'd0, init_done_seen && rst_n};
      read_mask = '0;
      if ((init_done_seen && cycle - init_done_cycle >= 8) || (!rst_n && !last_rst_n) ||
          (!init_done_seen && rst_n && cycle - release_cycle >= 4 && cycle - release_cycle < 56))
        read_mask = 32'h1;
    end else if (is_counter(address)) begin
      if (!rst_n && !last_rst_n) begin
        read_expect = '0;
      end else if (quiet_cycles >= 8 && count_exact[counter_index(address)]) begin
        read_expect = model_count[counter_index(address)];
      end else begin
        read_mask = '0;
      end
    end
  endfunction

  function automatic void finish_register_read();
    int index;
    if (axi_job.flags[READ_BASELINE] && is_counter(axi_job.address))
      baseline[counter_index(axi_job.address)] = axi_rdata;
    if (axi_job.flags[READ_DELTA] && axi_rdata != baseline[counter_index(axi_job.address)] + axi_job.expect_data)
      fail($sformatf("register %h reads %0d, case file expects %0d more than %0d", axi_job.address, axi_rdata,
                     axi_job.expect_data, baseline[counter_index(axi_job.address)]));
    if (axi_job.flags[READ_STALLS] && axi_rdata != model_count[COUNT_STALLS])
      fail($sformatf("STALLS reads %0d, the bench counted %0d", axi_rdata, model_count[COUNT_STALLS]));
    register_reads++;
    if (is_counter(axi_job.address) && read_mask != 0)
      counters_compared++;
    if (!is_counter(axi_job.address) || !rst_n || quiet_cycles < 8)
      return;
    index = counter_index(axi_job.address);
    if (!count_exact[index]) begin
      model_count[index] = axi_rdata;
      count_exact[index] = 1'b1;
      counters_adopted++;
    end
  endfunction

  function automatic void finish_register_write();
    if (axi_job.address != REGISTER_CTRL || !axi_job.strobes[0] || axi_bresp != RESP_OKAY)
      return;
    ctrl_value = {29'd0, axi_job.data[2:0]};
    if (model_count_enable != ctrl_value[2])
      count_enable_settle = 16;
    model_group_enable = ctrl_value[0];
    model_bypass_enable = ctrl_value[1];
    model_count_enable = ctrl_value[2];
    enables_settle = 16;
  endfunction

  function automatic void register_domain_cycle();
    logic reset_now;
    logic aw_fire;
    logic w_fire;
    logic ar_fire;
    reset_now = !reg_rst_n;

    // readiness and responses against what is in flight
    if (reg_checks_on) begin
      if (reset_now && (axi_awready || axi_wready || axi_arready))
        fail("AXI ready high while reg_rst_n is low");
      if (!reset_now && axi_awready != !aw_taken)
        fail($sformatf("axi_awready %0d with %0s write address held", axi_awready, aw_taken ? "a" : "no"));
      if (!reset_now && axi_wready != !w_taken)
        fail($sformatf("axi_wready %0d with %0s write data held", axi_wready, w_taken ? "a" : "no"));
      if (!reset_now && axi_arready != !ar_taken)
        fail($sformatf("axi_arready %0d with %0s read in flight", axi_arready, ar_taken ? "a" : "no"));
      if (axi_bvalid && !(aw_taken && w_taken))
        fail("axi_bvalid with no write in flight");
      if (axi_rvalid && !ar_taken)
        fail("axi_rvalid with no read in flight");
      if (ar_taken && !axi_rvalid)
        fail("axi_rvalid missing in the cycle after the read address");
      if (aw_taken && w_taken && !axi_bvalid && b_samples >= 2)
        fail("axi_bvalid missing two cycles after the write");
      if (last_b_wait && (!axi_bvalid || axi_bresp != last_bresp))
        fail("write response changed before axi_bready");
      if (last_r_wait && (!axi_rvalid || axi_rdata != last_rdata || axi_rresp != last_rresp))
        fail("read response changed before axi_rready");
    end
    last_b_wait = axi_bvalid && !axi_bready && reg_checks_on;
    last_bresp = axi_bresp;
    last_r_wait = axi_rvalid && !axi_rready && reg_checks_on;
    last_rdata = axi_rdata;
    last_rresp = axi_rresp;
    if (aw_taken && w_taken)
      b_samples++;

    // responses
    if (reg_checks_on && axi_bvalid && aw_taken && w_taken) begin
      if (axi_bresp != axi_job.expect_response)
        fail($sformatf("write of %h: bresp %0d, expected %0d", axi_job.address, axi_bresp, axi_job.expect_response));
      if (axi_bready) begin
        if (trace)
          $display("%0d register write %h = %h response %0d", cycle, axi_job.address, axi_job.data, axi_bresp);
        finish_register_write();
        aw_taken = 1'b0;
        w_taken = 1'b0;
        axi_busy = 1'b0;
        void'(axi_queue.pop_front());
      end
    end
    if (reg_checks_on && axi_rvalid && ar_taken) begin
      if (axi_rresp != axi_job.expect_response)
        fail($sformatf("read of %h: rresp %0d, expected %0d", axi_job.address, axi_rresp, axi_job.expect_response));
      if ((axi_rdata & read_mask) != (read_expect & read_mask))
        fail($sformatf("read of %h: %h, expected %h under mask %h", axi_job.address, axi_rdata, read_expect,
                       read_mask));
      if (axi_job.flags == 0 && (axi_rdata & axi_job.mask) != (axi_job.expect_data & axi_job.mask))
        fail($sformatf("read of %h: %h, case file expects %h under mask %h", axi_job.address, axi_rdata,
                       axi_job.expect_data, axi_job.mask));
      if (axi_rready) begin
        if (trace)
          $display("%0d register read %h = %h response %0d", cycle, axi_job.address, axi_rdata, axi_rresp);
        finish_register_read();
        ar_taken = 1'b0;
        axi_busy = 1'b0;
        void'(axi_queue.pop_front());
      end
    end

    // address and data taken at the coming edge
    aw_fire = axi_awvalid && axi_awready && !reset_now && reg_checks_on;
    w_fire = axi_wvalid && axi_wready && !reset_now && reg_checks_on;
    ar_fire = axi_arvalid && axi_arready && !reset_now && reg_checks_on;
    if (aw_fire) begin
      aw_taken = 1'b1;
      axi_skew = int'(axi_job.skew);
    end
    if (w_fire) begin
      w_taken = 1'b1;
      axi_skew = int'(axi_job.skew);
    end
    if (aw_fire || w_fire)
      b_samples = 0;
    if (trace && (aw_fire || w_fire || ar_fire))
      $display("%0d register %s%s%s %h", cycle, aw_fire ? "address " : "", w_fire ? "data " : "",
               ar_fire ? "read " : "", axi_job.address);
    if (ar_fire) begin
      ar_taken = 1'b1;
      register_expectation(axi_job.address);
    end

    // A register reset loses what the block had taken, and what it had not taken is offered again.
    if (reset_now) begin
      if (trace)
        $display("%0d register reset%s", cycle, axi_busy ? " with a transfer in flight" : "");
      ctrl_write_in_flight = axi_busy && axi_job.write && axi_job.address == REGISTER_CTRL && (aw_taken || w_taken);
      reg_checks_on = 1'b1;
      if (axi_busy && (aw_taken || w_taken || ar_taken)) begin
        void'(axi_queue.pop_front());
        axi_busy = 1'b0;
      end
      aw_taken = 1'b0;
      w_taken = 1'b0;
      ar_taken = 1'b0;
      last_b_wait = 1'b0;
      last_r_wait = 1'b0;
      if (ctrl_value != 32'h7 || ctrl_write_in_flight) begin
        mark_uncertain(COUNT_BUFFER_LOADS);
        mark_uncertain(COUNT_WRITEBACKS);
        enables_settle = 16;
      end
      if (!ctrl_value[2] || (ctrl_write_in_flight && !axi_job.data[2]))
        count_enable_settle = 16;
      ctrl_value = 32'h7;
      model_group_enable = 1'b1;
      model_bypass_enable = 1'b1;
      model_count_enable = 1'b1;
    end

    if (axi_busy && axi_job.write && axi_job.address == REGISTER_CTRL)
      enables_settle = 16;

    // next job
    if (!axi_busy && axi_queue.size() != 0) begin
      axi_job = axi_queue[0];
      axi_busy = 1'b1;
      axi_skew = 0;
      response_wait = int'(axi_job.response_delay);
    end
    if (axi_skew > 0 && (aw_taken || w_taken))
      axi_skew--;
    if ((axi_bvalid && !axi_bready) || (axi_rvalid && !axi_rready))
      if (response_wait > 0)
        response_wait--;
    drive_awvalid = axi_busy && axi_job.write && !aw_taken && (axi_job.order != 2'd2 || (w_taken && axi_skew == 0));
    drive_wvalid = axi_busy && axi_job.write && !w_taken && (axi_job.order != 2'd1 || (aw_taken && axi_skew == 0));
    drive_arvalid = axi_busy && !axi_job.write && !ar_taken;
    drive_awaddr = drive_awvalid ? axi_job.address : 12'(random32());
    drive_wdata = drive_wvalid ? axi_job.data : random32();
    drive_wstrb = drive_wvalid ? axi_job.strobes : 4'(random32());
    drive_araddr = drive_arvalid ? axi_job.address : 12'(random32());
    drive_awprot = 3'(random32());
    drive_arprot = 3'(random32());
    drive_bready = response_wait == 0;
    drive_rready = response_wait == 0;
  endfunction

  // every cycle, checks and decisions at the falling edge of clk
  event cycle_done;

  always @(negedge clk) begin
    cycle++;
    clock_domain_cycle();
    if (!reg_clk)
      register_domain_cycle();
    if (cycle > 60000) begin
      $display("ERROR watchdog: run exceeded 60000 cycles");
      errors++;
      $finish;
    end
    -> cycle_done;
  end

  always @(posedge clk) begin
    rst_n <= drive_rst_n;
    req_valid <= drive_req_valid;
    req_write <= drive_req_write;
    req_addr <= drive_req_addr;
    req_wdata <= drive_req_wdata;
    req_be <= drive_req_be;
    ld_ready <= drive_ld_ready;
    st_ready <= drive_st_ready;
    fill_valid <= drive_fill_valid;
    fill_addr <= drive_fill_addr;
    fill_state <= drive_fill_state;
    fill_last <= drive_fill_last;
    fill_data <= drive_fill_data;
    evict_ready <= drive_evict_ready;
  end

  always @(posedge reg_clk) begin
    reg_rst_n <= drive_reg_rst_n;
    axi_awvalid <= drive_awvalid;
    axi_awaddr <= drive_awaddr;
    axi_awprot <= drive_awprot;
    axi_wvalid <= drive_wvalid;
    axi_wdata <= drive_wdata;
    axi_wstrb <= drive_wstrb;
    axi_bready <= drive_bready;
    axi_arvalid <= drive_arvalid;
    axi_araddr <= drive_araddr;
    axi_arprot <= drive_arprot;
    axi_rready <= drive_rready;
  end

  task automatic step();
    @(cycle_done);
  endtask

  // waits

  task automatic wait_cycles(int count);
    repeat (count) step();
  endtask

  task automatic wait_issued(int limit = 2000);
    int n;
    n = 0;
    while (issue_queue.size() != 0 || drive_req_valid) begin
      step();
      if (++n > limit) begin
        fail("requests not accepted");
        return;
      end
    end
  endtask

  task automatic wait_quiet(int cycles, int limit = 4000);
    int n;
    n = 0;
    while (issue_queue.size() != 0 || drive_req_valid || quiet_cycles < cycles || axi_busy ||
           axi_queue.size() != 0 || enables_settle != 0 || count_enable_settle != 0) begin
      step();
      if (++n > limit) begin
        fail($sformatf("bank not quiet after %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic wait_fills(int limit = 2000);
    int n;
    n = 0;
    while (fill_queue.size() != 0 || fill_phase != FILL_IDLE) begin
      step();
      if (++n > limit) begin
        fail("fill not taken");
        return;
      end
    end
  endtask

  task automatic wait_fill_open(int limit = 2000);
    int n;
    n = 0;
    while (!fill_opened) begin
      step();
      if (++n > limit) begin
        fail("first fill beat not taken");
        return;
      end
    end
  endtask

  task automatic wait_evictions(int unsigned count, int limit = 2000);
    int n;
    n = 0;
    while (evictions_done < count) begin
      step();
      if (++n > limit) begin
        fail("eviction did not come");
        return;
      end
    end
  endtask

  task automatic wait_registers(int limit = 2000);
    int n;
    n = 0;
    while (axi_busy || axi_queue.size() != 0) begin
      step();
      if (++n > limit) begin
        fail("register access did not finish");
        return;
      end
    end
  endtask

  task automatic wait_init();
    int n;
    n = 0;
    while (!init_done_seen) begin
      step();
      if (++n > 400)
        return;
    end
  endtask

  // stimulus helpers

  function automatic void push_request(logic write, logic [31:0] line, logic [1:0] chunk, logic [15:0] enables,
                                       logic [127:0] wdata);
    request_t request;
    request = '0;
    request.write = write;
    request.address = {line, 2'(random32()), chunk, 4'(random32())};
    request.enables = enables;
    request.wdata = wdata;
    issue_queue.push_back(request);
  endfunction

  function automatic void push_fill(logic [31:0] line, logic [1:0] state, int gap = 0, int delay = 0,
                                    logic hold = 1'b0, logic early = 1'b0, logic race = 1'b0,
                                    logic timed = 1'b0, int after_request = 0);
    fill_job_t job;
    job = '0;
    job.line = line;
    job.state = state;
    job.gap = 8'(gap);
    job.delay = 8'(delay);
    job.hold = hold;
    job.early = early;
    job.race = race;
    job.timed = timed;
    job.after_request = 8'(after_request);
    fill_queue.push_back(job);
  endfunction

  function automatic void push_register(logic write, logic [11:0] address, logic [31:0] data = '0,
                                        int response_delay = 0, logic [1:0] order = 2'd0, int skew = 0);
    axi_job_t job;
    job = '0;
    job.write = write;
    job.address = address;
    job.data = data;
    job.strobes = 4'hF;
    job.order = order;
    job.skew = 8'(skew);
    job.response_delay = 8'(response_delay);
    job.expect_response = register_response(address, write);
    axi_queue.push_back(job);
  endfunction

  task automatic read_counters();
    for (int i = 0; i < COUNTERS; i++)
      push_register(1'b0, REGISTER_COUNTERS + 12'(4 * i));
    wait_registers();
  endtask

  task automatic write_ctrl(logic [2:0] value);
    push_register(1'b1, REGISTER_CTRL, {29'd0, value});
    wait_registers();
  endtask

  function automatic logic [127:0] changed_data(logic [31:0] line, logic [1:0] chunk);
    logic [511:0] bytes;
    bytes = truth_line(line);
    return ~bytes[128*chunk +: 128];
  endfunction

  // lines of a set that the model holds, writable ones first
  function automatic logic [31:0] resident_line(logic [5:0] set_index, logic writable);
    for (int w = 0; w < WAYS; w++)
      if (model_state[set_index][w] == STATE_M || model_state[set_index][w] == STATE_E ||
          (!writable && model_state[set_index][w] == STATE_S))
        return make_line(model_tag[set_index][w], set_index);
    return '1;
  endfunction

  task automatic start_up();
    wait_cycles(10);
    drive_rst_n = 1'b1;
    drive_reg_rst_n = 1'b1;
    wait_init();
    wait_quiet(8);
  endtask

  // case files

  logic [OP_BITS-1:0] case_ops [CASE_OPS];

  task automatic run_case_file(string path);
    logic [OP_BITS-1:0] op;
    request_t    request;
    axi_job_t    job;
    evict_beat_t beat;
    string       name;
    for (int i = 0; i < CASE_OPS; i++)
      case_ops[i] = '0;
    $readmemh(path, case_ops);
    case_file_active = 1'b1;
    for (int index = 0; index < CASE_OPS; index++) begin
      op = case_ops[index];
      case (op[7:0])
        OP_END:
          break;
        OP_CASE: begin
          name = "";
          for (int i = 0; i < (OP_BITS - 16) / 8 && op[16+8*i +: 8] != 0; i++)
            name = $sformatf("%s%c", name, op[16+8*i +: 8]);
          begin_case(name);
          order_shown = '0;
        end
        OP_LOAD, OP_STORE: begin
          request = '0;
          request.write = (op[7:0] == OP_STORE);
          request.address = op[71:32];
          request.enables = op[87:72];
          request.wdata = op[215:88];
          request.file_check = 1'b1;
          request.file_expect = op[345:344];
          request.file_data = op[343:216];
          request.timing = op[359:352];
          request.timing_cycles = op[367:360];
          request.order = op[10:8];
          if (order_shown == 0 && request.order[1:0] != 0)
            fail($sformatf("stimulus: request of one order at line %0d before the bank showed it", index));
          if (!other_order(request.order[1:0]))
            issue_queue.push_back(request);
        end
        OP_FILL:
          push_fill(op[71:40], op[353:352], int'(op[23:16]), int'(op[31:24]), op[8+FILL_HOLD], op[8+FILL_EARLY],
                    op[8+FILL_RACE], op[8+FILL_TIMED], int'(op[367:360]));
        OP_EVICT: begin
          beat.line = op[71:40];
          beat.beat = op[16];
          beat.data = op[343:88];
          beat.order = op[9:8];
          if (!other_order(beat.order))
            file_evict_queue.push_back(beat);
        end
        OP_WAIT:
          wait_cycles(int'(op[31:16]));
        OP_QUIET:
          wait_quiet(int'(op[31:16]));
        OP_SYNC:
          wait_issued();
        OP_FILL_SYNC:
          wait_fills();
        OP_WAIT_EVICT:
          wait_evictions(int'(op[31:16]));
        OP_RELEASE:
          fill_release = 1'b1;
        OP_READY:
          hold_mask = op[18:16];
        OP_AXI_WRITE, OP_AXI_READ: begin
          job = '0;
          job.write = (op[7:0] == OP_AXI_WRITE);
          job.address = op[43:32];
          job.data = op[119:88];
          job.strobes = op[75:72];
          job.order = op[9:8];
          job.skew = op[23:16];
          job.response_delay = op[31:24];
          job.expect_response = op[345:344];
          job.expect_data = op[247:216];
          job.mask = op[383:352];
          job.flags = job.write ? 8'd0 : op[15:8];
          axi_queue.push_back(job);
        end
        OP_AXI_SYNC:
          wait_registers();
        OP_FILL_OPEN:
          wait_fill_open();
        default:
          fail($sformatf("unknown opcode %0d at line %0d of %s", op[7:0], index, path));
      endcase
    end
    wait_quiet(8);
    if (file_evict_queue.size() != 0)
      fail($sformatf("%0d eviction beats of the case file never came", file_evict_queue.size()));
    case_file_active = 1'b0;
  endtask

  // runs

  function automatic void configure_pools(int sets, int tags);
    pool_set_count = sets;
    pool_tag_count = tags;
    for (int s = 0; s < sets; s++) begin
      pool_sets[s] = (s == 0) ? 6'd0 : (s == 1) ? 6'd63 : 6'(random32());
      for (int t = 0; t < tags; t++) begin
        pool_tags[s][t] = 26'(random32());
        if (t == 0)
          pool_tags[s][t] = '1;
        if (t == 1)
          pool_tags[s][t] = 26'h200_0000 | 26'(s);
      end
    end
    for (int s = 1; s < sets; s++)
      for (int r = 0; r < s; r++)
        if (pool_sets[s] == pool_sets[r])
          pool_sets[s] = pool_sets[s] + 6'd1;
  endfunction

  task automatic run_random();
    begin_case($sformatf("random_seed_%0d", seed));
    if (ways_stress)
      configure_pools(2, 8);
    else
      configure_pools(6, 5);
    request_percent = 80;
    load_percent = 55;
    fill_percent = ways_stress ? 95 : 70;
    buffer_bias_percent = ways_stress ? 20 : 40;
    backpressure = (seed % 3 == 32'd2);
    either_percent = backpressure ? 30 : 0;
    if (backpressure)
      request_percent = 65;
    start_up();
    random_traffic = 1'b1;
    wait_cycles(ways_stress ? 2600 : 2800);
    random_traffic = 1'b0;
    backpressure = 1'b0;
    wait_quiet(8);
    read_counters();
  endtask

  task automatic run_directed();
    start_up();
    run_case_file("tests/cases/directed.hex");
    read_counters();
  endtask

  task automatic run_registers();
    start_up();
    run_case_file("tests/cases/registers.hex");
  endtask

  // core reset in mid-traffic with a request offered in the reset cycle and after it
  task automatic core_reset_pulse(int low_cycles);
    logic [31:0] line;
    while (issue_queue.size() < 2) begin
      line = pool_line(random_below(pool_set_count), random_below(pool_tag_count));
      issue_queue.push_back(random_request(line, chance(50)));
    end
    drive_rst_n = 1'b0;
    wait_cycles(low_cycles);
    drive_rst_n = 1'b1;
    wait_init();
  endtask

  task automatic run_reset_core();
    logic [31:0] line;
    logic [31:0] victim_lines [4];
    configure_pools(4, 6);
    request_percent = 75;
    load_percent = 50;
    fill_percent = 90;
    start_up();
    push_register(1'b1, REGISTER_CTRL, 32'h5);
    wait_registers();

    begin_case("reset_mid_traffic");
    for (int pulse = 0; pulse < 3; pulse++) begin
      random_traffic = 1'b1;
      wait_cycles(300 + random_below(100));
      core_reset_pulse(pulse == 0 ? 1 : pulse == 1 ? 3 : 2);
    end
    wait_cycles(200);

    // register reads while rst_n is low return zero counters and no initialization
    begin_case("registers_during_core_reset");
    random_traffic = 1'b0;
    wait_quiet(8);
    drive_rst_n = 1'b0;
    wait_cycles(4);
    push_register(1'b0, REGISTER_COUNTERS + 12'(4 * COUNT_LOADS));
    push_register(1'b0, REGISTER_COUNTERS + 12'(4 * COUNT_STALLS));
    push_register(1'b0, REGISTER_STATUS);
    push_register(1'b0, REGISTER_CTRL);
    push_register(1'b0, REGISTER_ID);
    wait_registers();
    drive_rst_n = 1'b1;
    wait_cycles(20);
    push_register(1'b0, REGISTER_STATUS);
    wait_registers();
    wait_init();
    wait_quiet(8);
    read_counters();
    write_ctrl(3'h7);

    begin_case("reset_between_fill_beats");
    line = pool_line(0, 2);
    push_fill(line, STATE_E, 0, 0, 1'b1);
    wait_fill_open();
    wait_cycles(6);
    drive_rst_n = 1'b0;
    wait_cycles(2);
    drive_rst_n = 1'b1;
    wait_init();
    wait_fills();
    wait_quiet(8);
    push_request(1'b0, line, 2'd1, '0, '0);
    push_request(1'b1, line, 2'd1, 16'hFFFF, changed_data(line, 2'd1));
    wait_quiet(8);
    push_fill(line, STATE_E);
    wait_fills();
    push_request(1'b1, line, 2'd1, 16'hFFFF, changed_data(line, 2'd1));
    push_request(1'b0, line, 2'd1, '0, '0);
    wait_quiet(8);
    read_counters();

    begin_case("reset_between_eviction_beats");
    for (int w = 0; w < WAYS; w++) begin
      victim_lines[w] = pool_line(1, w);
      push_fill(victim_lines[w], STATE_E);
      wait_fills();
      push_request(1'b1, victim_lines[w], 2'(w), 16'hFFFF, changed_data(victim_lines[w], 2'(w)));
      wait_quiet(2);
    end
    hold_mask = 3'b100;
    push_fill(pool_line(1, 4), STATE_E);
    while (!evict_valid)
      step();
    hold_mask = 3'b000;
    step();
    hold_mask = 3'b100;
    while (!(evict_valid && evict_last))
      step();
    wait_cycles(3);
    drive_rst_n = 1'b0;
    wait_cycles(3);
    hold_mask = 3'b000;
    drive_rst_n = 1'b1;
    wait_init();
    wait_fills();
    wait_quiet(8);

    // the cut line is back to its L2 bytes, and the next eviction starts with its first beat
    for (int w = 0; w < WAYS; w++) begin
      push_fill(victim_lines[w], STATE_E);
      wait_fills();
      push_request(1'b0, victim_lines[w], 2'(w), '0, '0);
      push_request(1'b1, victim_lines[w], 2'(w), 16'h00FF, changed_data(victim_lines[w], 2'(w)));
      wait_quiet(2);
    end
    push_fill(pool_line(1, 5), STATE_S);
    wait_fills();
    wait_quiet(8);
    read_counters();

    // requests taken but unanswered get no response, and the L2 finishes the fill it started
    begin_case("murphi_reset_forgets_requests");
    line = pool_line(2, 0);
    push_fill(line, STATE_E);
    wait_fills();
    hold_mask = 3'b011;
    for (int i = 0; i < 3; i++) begin
      push_request(1'b0, line, 2'(i), '0, '0);
      push_request(1'b1, line, 2'(i), 16'hFFFF, changed_data(line, 2'(i)));
    end
    wait_issued();
    push_fill(pool_line(3, 1), STATE_E, 0, 0, 1'b1);
    wait_fill_open();
    wait_cycles(4);
    drive_rst_n = 1'b0;
    wait_cycles(2);
    hold_mask = 3'b000;
    drive_rst_n = 1'b1;
    wait_init();
    wait_fills();
    wait_quiet(8);
    push_request(1'b0, line, 2'd0, '0, '0);
    push_request(1'b0, pool_line(3, 1), 2'd0, '0, '0);
    wait_quiet(8);
    read_counters();

    // an eviction beat still offered when rst_n comes is dropped with the line's new bytes
    begin_case("murphi_reset_partial_eviction");
    for (int w = 0; w < WAYS; w++) begin
      push_fill(victim_lines[w], STATE_M);
      wait_fills();
      push_request(1'b1, victim_lines[w], 2'(w), 16'hF0F0, changed_data(victim_lines[w], 2'(w)));
      wait_quiet(2);
    end
    hold_mask = 3'b100;
    push_fill(pool_line(1, 4), STATE_S);
    while (!evict_valid)
      step();
    wait_cycles(3);
    drive_rst_n = 1'b0;
    wait_cycles(2);
    hold_mask = 3'b000;
    drive_rst_n = 1'b1;
    wait_init();
    wait_fills();
    wait_quiet(8);
    for (int w = 0; w < WAYS; w++) begin
      push_fill(victim_lines[w], STATE_M);
      wait_fills();
      push_request(1'b0, victim_lines[w], 2'(w), '0, '0);
    end
    push_fill(pool_line(1, 5), STATE_S);
    wait_fills();
    wait_quiet(8);
    read_counters();

    begin_case("reset_after_mixed_traffic");
    random_traffic = 1'b1;
    wait_cycles(400);
    core_reset_pulse(1);
    wait_cycles(300);
    random_traffic = 1'b0;
    wait_quiet(8);
    read_counters();
  endtask

  task automatic reg_reset_pulse(int low_cycles);
    drive_reg_rst_n = 1'b0;
    wait_cycles(2 * low_cycles);
    drive_reg_rst_n = 1'b1;
  endtask

  task automatic run_reset_reg();
    configure_pools(4, 6);
    request_percent = 70;
    load_percent = 55;
    fill_percent = 90;
    start_up();
    random_traffic = 1'b1;
    wait_cycles(200);

    // write response held back when the register block resets
    begin_case("reg_reset_write_pending");
    push_register(1'b1, REGISTER_CTRL, 32'h4, 40);
    while (!axi_bvalid)
      step();
    wait_cycles(4);
    reg_reset_pulse(2);
    push_register(1'b0, REGISTER_ID);
    push_register(1'b1, REGISTER_CTRL, 32'h5);
    push_register(1'b0, REGISTER_CTRL);
    wait_registers();
    wait_cycles(100);

    // transfers offered in the reset cycle and in the first cycle after it
    begin_case("reg_reset_offered_transfers");
    drive_reg_rst_n = 1'b0;
    push_register(1'b1, REGISTER_CTRL, 32'h6);
    push_register(1'b0, REGISTER_CTRL);
    wait_cycles(4);
    drive_reg_rst_n = 1'b1;
    wait_registers();
    push_register(1'b0, REGISTER_STATUS);
    wait_registers();
    wait_cycles(100);

    // read response held back when the register block resets
    begin_case("reg_reset_read_pending");
    push_register(1'b0, REGISTER_COUNTERS, '0, 40);
    while (!axi_rvalid)
      step();
    wait_cycles(2);
    reg_reset_pulse(1);
    push_register(1'b0, REGISTER_CTRL);
    wait_registers();
    wait_cycles(100);

    // write address held alone when the register block resets
    begin_case("reg_reset_address_held");
    push_register(1'b1, REGISTER_CTRL, 32'h5, 0, 2'd1, 12);
    while (!aw_taken)
      step();
    wait_cycles(4);
    reg_reset_pulse(3);
    wait_registers();
    push_register(1'b0, REGISTER_CTRL);
    push_register(1'b1, REGISTER_CTRL, 32'h7, 0, 2'd2, 3);
    push_register(1'b0, REGISTER_CTRL);
    wait_registers();

    // the clk domain kept counting through every register reset
    begin_case("counters_after_reg_reset");
    wait_cycles(200);
    random_traffic = 1'b0;
    wait_quiet(8);
    read_counters();
  endtask

  // each enable changed over AXI while the set buffer is dirty, with traffic running
  task automatic run_enables();
    logic [2:0]  settings [8];
    logic [31:0] line;
    logic [31:0] other;
    logic [5:0]  set_index;
    settings = '{3'h5, 3'h7, 3'h6, 3'h7, 3'h4, 3'h5, 3'h6, 3'h7};
    configure_pools(3, 5);
    request_percent = 85;
    load_percent = 45;
    fill_percent = 90;
    buffer_bias_percent = 60;
    start_up();

    begin_case("enables_in_traffic");
    random_traffic = 1'b1;
    wait_cycles(300);
    for (int i = 0; i < 8; i++) begin
      while (!(model_dirty || cycle - last_change_cycle < 2))
        step();
      push_register(1'b1, REGISTER_CTRL, {29'd0, settings[i]});
      wait_cycles(150 + random_below(60));
    end
    random_traffic = 1'b0;
    wait_quiet(8);
    read_counters();

    // each setting alone, with a dirty buffer, loads to it and a move to another set
    for (int i = 0; i < 4; i++) begin
      begin_case($sformatf("enables_quiet_%0d", i));
      write_ctrl(3'h7);
      set_index = model_buffer_set;
      line = resident_line(set_index, 1'b1);
      other = resident_line(set_index + 6'd1, 1'b0);
      if (line == '1 || other == '1) begin
        push_fill(make_line(26'h155_5555 + 26'(i), set_index), STATE_E);
        push_fill(make_line(26'h0AA_AAAA + 26'(i), set_index + 6'd1), STATE_S);
        wait_fills();
        line = resident_line(set_index, 1'b1);
        other = resident_line(set_index + 6'd1, 1'b0);
      end
      push_request(1'b1, line, 2'd0, 16'hFFFF, changed_data(line, 2'd0));
      wait_quiet(8);
      read_counters();
      write_ctrl(3'h4 | 3'(i));
      wait_quiet(16);
      push_request(1'b0, line, 2'd0, '0, '0);
      push_request(1'b1, line, 2'd1, 16'h0F0F, changed_data(line, 2'd1));
      push_request(1'b0, line, 2'd1, '0, '0);
      push_request(1'b1, line, 2'd2, 16'h0000, '0);
      push_request(1'b0, line, 2'd2, '0, '0);
      push_request(1'b0, other, 2'd3, '0, '0);
      push_request(1'b1, other, 2'd3, 16'hFFFF, '0);
      push_request(1'b1, line, 2'd3, 16'hFFFF, changed_data(line, 2'd3));
      push_request(1'b0, line, 2'd3, '0, '0);
      push_request(1'b0, other, 2'd0, '0, '0);
      wait_quiet(8);
      read_counters();
    end

    // counting stops while CTRL[2] is clear
    begin_case("counter_enable");
    write_ctrl(3'h3);
    wait_quiet(16);
    push_request(1'b0, line, 2'd0, '0, '0);
    push_request(1'b1, line, 2'd1, 16'hFFFF, changed_data(line, 2'd1));
    wait_quiet(8);
    read_counters();
    write_ctrl(3'h7);
    wait_quiet(16);
    read_counters();
  endtask

  // one load, or one store to the buffered set, every cycle
  task automatic run_workload();
    logic [31:0] lines [20];
    logic [5:0]  sets [5];
    int          resident;
    int unsigned window_start;
    int unsigned accepted_start;
    int unsigned returned_bytes;
    int unsigned load_window;
    int          pick;
    sets = '{6'd12, 6'd30, 6'd31, 6'd45, 6'd46};
    start_up();

    begin_case("workload");
    resident = 0;
    for (int s = 0; s < 5; s++)
      for (int w = 0; w < WAYS; w++) begin
        lines[resident] = make_line(26'(random32()), sets[s]);
        push_fill(lines[resident], (s == 0) ? ((w == 2) ? STATE_M : STATE_E) : ((w % 2 == 1) ? STATE_S : STATE_E));
        resident++;
      end
    wait_fills();
    push_request(1'b1, lines[0], 2'd0, 16'hFFFF, changed_data(lines[0], 2'd0));
    wait_quiet(16);

    // loads alone for the load bandwidth, then loads mixed with stores to the buffered set
    stream_uncontended = 1'b1;
    measure = 1'b1;
    push_request(1'b0, lines[random_below(20)], 2'(random32()), '0, '0);
    step();
    window_start = cycle;
    accepted_start = accepted_total;
    returned_bytes = 0;
    load_window = 1000;
    for (int n = 0; n < 2000; n++) begin
      if (n < 999 || !chance(35)) begin
        push_request(1'b0, lines[random_below(20)], 2'(random32()), '0, '0);
      end else begin
        pick = random_below(4);
        push_request(1'b1, lines[pick], 2'(random32()), 16'(random32()), random128());
      end
      step();
      if (!req_ready)
        fail("req_ready dropped in the workload");
      if (n >= 5 && n < 5 + load_window && ld_valid && ld_ready && !ld_miss)
        returned_bytes += 16;
    end
    $display("FIGURE load_bytes_per_kcycle %0d", returned_bytes * 1000 / load_window);
    $display("FIGURE accepted_per_kcycle %0d", (accepted_total - accepted_start) * 1000 / (cycle - window_start));
    wait_issued();
    $display("FIGURE load_latency_array %0d", latency_array);
    $display("FIGURE load_latency_buffer %0d", latency_buffer);
    stream_uncontended = 1'b0;
    measure = 1'b0;
    wait_quiet(8);
    read_counters();
  endtask

  // Bench state is set here from time zero, whatever the simulator filled in. The test process must
  // not assign it, because Verilator may carry a value a process assigned itself past its own waits.
  initial begin
    test_name = "directed";
    seed = 1;
    max_errors = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    ways_stress = $test$plusargs("ways_stress");
    trace = $test$plusargs("trace");
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ 32'(test_name.len());
    if (random_state == 0)
      random_state = 32'h1;
    cycle = 0;
    current_case = "start_up";

    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    req_valid = 1'b0;
    req_write = 1'b0;
    req_addr = '0;
    req_wdata = '0;
    req_be = '0;
    ld_ready = 1'b1;
    st_ready = 1'b1;
    fill_valid = 1'b0;
    fill_addr = '0;
    fill_state = '0;
    fill_last = 1'b0;
    fill_data = '0;
    evict_ready = 1'b1;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_awprot = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_arprot = '0;
    axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    drive_rst_n = 1'b0;
    drive_reg_rst_n = 1'b0;
    drive_req_valid = 1'b0;
    drive_req_write = 1'b0;
    drive_req_addr = '0;
    drive_req_wdata = '0;
    drive_req_be = '0;
    drive_ld_ready = 1'b1;
    drive_st_ready = 1'b1;
    drive_fill_valid = 1'b0;
    drive_fill_addr = '0;
    drive_fill_state = '0;
    drive_fill_last = 1'b0;
    drive_fill_data = '0;
    drive_evict_ready = 1'b1;
    drive_awvalid = 1'b0;
    drive_awaddr = '0;
    drive_awprot = '0;
    drive_wvalid = 1'b0;
    drive_wdata = '0;
    drive_wstrb = '0;
    drive_araddr = '0;
    drive_arprot = '0;
    drive_arvalid = 1'b0;
    drive_bready = 1'b1;
    drive_rready = 1'b1;
    issue_queue.delete();
    replay_queue.delete();
    fill_queue.delete();
    file_evict_queue.delete();
    axi_queue.delete();
    truth_memory.delete();
    l2_memory.delete();
    model_group_enable = 1'b1;
    model_bypass_enable = 1'b1;
    model_count_enable = 1'b1;
    fill_job = '0;
    fill_phase = FILL_IDLE;
    fill_countdown = 0;
    fill_release = 1'b0;
    fill_opened = 1'b0;
    beat0_cycle = 0;
    last_accept_cycle = 0;
    head_offered = 1'b0;
    init_done_cycle = 0;
    model_reset();
    core_reset();
    fill_line_data = '0;
    evict_first_beat = '0;
    evictions_done = 0;
    case_file_active = 1'b0;
    clk_checks_on = 1'b0;
    reg_checks_on = 1'b0;
    last_rst_n = 1'b0;
    accepted_total = 0;
    last_change_cycle = 0;
    stream_uncontended = 1'b0;
    hold_mask = '0;
    enables_settle = 0;
    count_enable_settle = 0;
    measure = 1'b0;
    latency_array = 0;
    latency_buffer = 0;
    random_traffic = 1'b0;
    request_percent = 0;
    load_percent = 50;
    fill_percent = 0;
    either_percent = 0;
    buffer_bias_percent = 0;
    backpressure = 1'b0;
    for (int i = 0; i < 3; i++)
      hold_cycles[i] = 0;
    pool_set_count = 1;
    pool_tag_count = 1;
    axi_job = '0;
    axi_busy = 1'b0;
    aw_taken = 1'b0;
    w_taken = 1'b0;
    ar_taken = 1'b0;
    axi_skew = 0;
    b_samples = 0;
    response_wait = 0;
    last_b_wait = 1'b0;
    last_r_wait = 1'b0;
    read_expect = '0;
    read_mask = '0;
    ctrl_value = 32'h7;
    ctrl_write_in_flight = 1'b0;
    for (int i = 0; i < COUNTERS; i++)
      baseline[i] = '0;

    bench_ready = 1'b1;
  end

  // main
  initial begin
    wait (bench_ready);
    case (test_name)
      "directed": run_directed();
      "random": run_random();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_reg();
      "enables": run_enables();
      "registers": run_registers();
      "workload": run_workload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    run_complete = 1'b1;
    $finish;
  end

  final begin
    print_summary();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0 && run_complete)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
  end

  // watchdog in simulated time, in case a wait stops stepping
  initial begin
    #(100us);
    $display("ERROR watchdog: simulation time limit reached");
    errors++;
    $finish;
  end

endmodule
