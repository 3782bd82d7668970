// Makalu-L1D, one 16 KB bank of the L1 data cache
module makalu_l1d #(
  parameter int WAYS = 4
) (
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // request
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_write,
  input  logic [39:0]  req_addr,
  input  logic [127:0] req_wdata,
  input  logic [15:0]  req_be,

  // store response
  output logic         st_valid,
  output logic         st_miss,
  input  logic         st_ready,

  // load return
  output logic         ld_valid,
  output logic         ld_miss,
  output logic [127:0] ld_data,
  input  logic         ld_ready,

  // L2 fill
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [39:8]  fill_addr,
  input  logic [1:0]   fill_state,
  input  logic         fill_last,
  input  logic [255:0] fill_data,

  // L2 eviction
  output logic         evict_valid,
  input  logic         evict_ready,
  output logic [39:8]  evict_addr,
  output logic         evict_last,
  output logic [255:0] evict_data,

  // registers
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // scan, chains are stitched by the flow
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int SLICES = 8;

  assign scan_out = '0;

  // request register
  logic         init_done;
  logic         load_returned;
  logic         store_answered;
  logic         request_valid;
  logic         request_write;
  logic [25:0]  request_tag;
  logic [5:0]   request_set;
  logic [1:0]   request_chunk;
  logic [127:0] request_data;
  logic [15:0]  request_be;
  logic         request_done;
  logic         load_accepted;
  logic         store_accepted;
  logic         stall;

  assign load_returned = ld_valid & ld_ready;
  assign store_answered = st_valid & st_ready;

  makalu_request_stage request_stage (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_be         (req_be),
    .init_done      (init_done),
    .load_returned  (load_returned),
    .store_answered (store_answered),
    .request_valid  (request_valid),
    .request_write  (request_write),
    .request_tag    (request_tag),
    .request_set    (request_set),
    .request_chunk  (request_chunk),
    .request_data   (request_data),
    .request_be     (request_be),
    .request_done   (request_done),
    .load_accepted  (load_accepted),
    .store_accepted (store_accepted),
    .stall          (stall)
  );

  // register block
  logic             write_grouping_enable;
  logic             load_bypass_enable;
  logic             counter_enable;
  logic [9:0]       events;
  logic [9:0][31:0] counter_values;

  makalu_regs #(
    .WAYS (WAYS)
  ) regs (
    .reg_clk               (reg_clk),
    .reg_rst_n             (reg_rst_n),
    .axi_awvalid           (axi_awvalid),
    .axi_awready           (axi_awready),
    .axi_awaddr            (axi_awaddr),
    .axi_awprot            (axi_awprot),
    .axi_wvalid            (axi_wvalid),
    .axi_wready            (axi_wready),
    .axi_wdata             (axi_wdata),
    .axi_wstrb             (axi_wstrb),
    .axi_bvalid            (axi_bvalid),
    .axi_bready            (axi_bready),
    .axi_bresp             (axi_bresp),
    .axi_arvalid           (axi_arvalid),
    .axi_arready           (axi_arready),
    .axi_araddr            (axi_araddr),
    .axi_arprot            (axi_arprot),
    .axi_rvalid            (axi_rvalid),
    .axi_rready            (axi_rready),
    .axi_rdata             (axi_rdata),
    .axi_rresp             (axi_rresp),
    .rst_n                 (rst_n),
    .init_done             (init_done),
    .counter_values        (counter_values),
    .write_grouping_enable (write_grouping_enable),
    .load_bypass_enable    (load_bypass_enable),
    .counter_enable        (counter_enable)
  );

  makalu_counters counters (
    .clk            (clk),
    .rst_n          (rst_n),
    .enable         (counter_enable),
    .events         (events),
    .counter_values (counter_values)
  );

  // tag store
  logic                  set_match;
  logic [WAYS-1:0]       readable_way;
  logic [WAYS-1:0]       writable_way;
  logic                  buffer_valid;
  logic [5:0]            buffer_set;
  logic                  dirty_now;
  logic [WAYS-1:0]       changed_way;
  logic                  operation;
  logic                  operation_write;
  logic                  tag_clear;
  logic [5:0]            operation_set;
  logic                  tag_ce;
  logic                  tag_we;
  logic [5:0]            tag_addr;
  logic [WAYS-1:0][27:0] tag_wdata;
  logic [WAYS-1:0][27:0] tag_rdata;
  logic                  copy_capture;
  logic                  buffer_load;
  logic [5:0]            swap_set;
  logic                  writeback;
  logic [25:0]           read_tag;
  logic [WAYS-1:0]       read_hit_way;
  logic [25:0]           line_tag;
  logic [5:0]            line_set;
  logic [1:0]            line_state;
  logic                  victim_take;
  logic [WAYS-1:0]       victim_way;
  logic                  victim_modified;
  logic [25:0]           victim_tag;
  logic                  fill_keep;
  logic                  fill_done;
  logic [WAYS-1:0]       fill_way;
  logic                  touch;
  logic [5:0]            touch_set;
  logic [1:0]            touch_way;
  logic                  lru_touch;
  logic [5:0]            lru_set;
  logic [1:0]            lru_way;
  logic [1:0]            fill_way_index;

  // A completed fill touches its way. The pipeline is empty by then, so the two never meet.
  assign lru_touch = touch | fill_done;
  assign lru_set = fill_done ? buffer_set : touch_set;
  assign lru_way = fill_done ? fill_way_index : touch_way;

  makalu_tag_store #(
    .WAYS (WAYS)
  ) tag_store (
    .clk             (clk),
    .rst_n           (rst_n),
    .request_set     (request_set),
    .request_tag     (request_tag),
    .set_match       (set_match),
    .readable_way    (readable_way),
    .writable_way    (writable_way),
    .buffer_valid    (buffer_valid),
    .buffer_set      (buffer_set),
    .dirty_now       (dirty_now),
    .changed_way     (changed_way),
    .operation       (operation),
    .operation_write (operation_write),
    .tag_clear       (tag_clear),
    .operation_set   (operation_set),
    .tag_ce          (tag_ce),
    .tag_we          (tag_we),
    .tag_addr        (tag_addr),
    .tag_wdata       (tag_wdata),
    .tag_rdata       (tag_rdata),
    .copy_capture    (copy_capture),
    .buffer_load     (buffer_load),
    .swap_set        (swap_set),
    .dirty_clear     (writeback),
    .read_tag        (read_tag),
    .read_hit_way    (read_hit_way),
    .fill_tag        (line_tag),
    .fill_state      (line_state),
    .victim_take     (victim_take),
    .victim_way      (victim_way),
    .victim_modified (victim_modified),
    .victim_tag      (victim_tag),
    .fill_keep       (fill_keep),
    .fill_done       (fill_done),
    .fill_way        (fill_way),
    .touch           (lru_touch),
    .touch_set       (lru_set),
    .touch_way       (lru_way)
  );

  for (genvar w = 0; w < WAYS; w++) begin : tag
    makalu_tag_ram ram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (tag_ce),
      .we      (tag_we),
      .addr    (tag_addr),
      .wdata   (tag_wdata[w]),
      .rdata   (tag_rdata[w])
    );
  end

  // scheduler
  logic [WAYS-1:0] merge_way;
  logic            store_response;
  logic            store_miss;
  logic            load_issue;
  logic            load_from_buffer;
  logic            row_capture;
  logic            fill_full;
  logic            pipeline_busy;
  logic            evict_start;
  logic            evict_done;
  logic            fill_merge;
  logic            fill_beat;
  logic            fill_release;

  makalu_scheduler #(
    .WAYS (WAYS)
  ) scheduler (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .write_grouping_enable (write_grouping_enable),
    .load_bypass_enable    (load_bypass_enable),
    .init_done             (init_done),
    .request_valid         (request_valid),
    .request_write         (request_write),
    .request_set           (request_set),
    .request_done          (request_done),
    .buffer_valid          (buffer_valid),
    .buffer_set            (buffer_set),
    .set_match             (set_match),
    .dirty_now             (dirty_now),
    .writable_way          (writable_way),
    .merge_way             (merge_way),
    .store_response        (store_response),
    .store_miss            (store_miss),
    .load_issue            (load_issue),
    .load_from_buffer      (load_from_buffer),
    .operation             (operation),
    .operation_write       (operation_write),
    .operation_set         (operation_set),
    .tag_clear             (tag_clear),
    .row_capture           (row_capture),
    .copy_capture          (copy_capture),
    .buffer_load           (buffer_load),
    .swap_set              (swap_set),
    .writeback             (writeback),
    .fill_full             (fill_full),
    .fill_set              (line_set),
    .pipeline_busy         (pipeline_busy),
    .victim_modified       (victim_modified),
    .victim_take           (victim_take),
    .evict_start           (evict_start),
    .evict_done            (evict_done),
    .fill_merge            (fill_merge),
    .fill_beat             (fill_beat),
    .fill_release          (fill_release),
    .fill_done             (fill_done)
  );

  // fill and eviction
  logic [255:0] beat_data;
  logic         evict_beat;
  logic [255:0] evict_beat_data;

  makalu_fill_control #(
    .WAYS (WAYS)
  ) fill_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .init_done       (init_done),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_addr       (fill_addr),
    .fill_state      (fill_state),
    .fill_last       (fill_last),
    .fill_data       (fill_data),
    .evict_valid     (evict_valid),
    .evict_ready     (evict_ready),
    .evict_addr      (evict_addr),
    .evict_last      (evict_last),
    .evict_data      (evict_data),
    .fill_full       (fill_full),
    .line_tag        (line_tag),
    .line_set        (line_set),
    .line_state      (line_state),
    .beat_data       (beat_data),
    .fill_release    (fill_release),
    .victim_take     (victim_take),
    .victim_way      (victim_way),
    .victim_tag      (victim_tag),
    .fill_way        (fill_way),
    .fill_way_index  (fill_way_index),
    .evict_start     (evict_start),
    .buffer_set      (buffer_set),
    .evict_beat      (evict_beat),
    .evict_beat_data (evict_beat_data),
    .evict_done      (evict_done)
  );

  // pipeline P2 to P4
  logic [WAYS-1:0] differs_way;
  logic            silent_store;
  logic            snap_capture;
  logic [1:0]      snap_way;
  logic [1:0]      snap_chunk;
  logic            select_buffer;
  logic [1:0]      select_way;
  logic [1:0]      select_chunk;
  logic            return_push;
  logic            return_miss;

  makalu_access_pipeline #(
    .WAYS (WAYS)
  ) access_pipeline (
    .clk              (clk),
    .rst_n            (rst_n),
    .load_issue       (load_issue),
    .load_from_buffer (load_from_buffer),
    .readable_way     (readable_way),
    .merge_way        (merge_way),
    .differs_way      (differs_way),
    .request_tag      (request_tag),
    .request_set      (request_set),
    .request_chunk    (request_chunk),
    .changed_way      (changed_way),
    .silent_store     (silent_store),
    .snap_capture     (snap_capture),
    .snap_way         (snap_way),
    .snap_chunk       (snap_chunk),
    .read_tag         (read_tag),
    .read_hit_way     (read_hit_way),
    .touch            (touch),
    .touch_set        (touch_set),
    .touch_way        (touch_way),
    .select_buffer    (select_buffer),
    .select_way       (select_way),
    .select_chunk     (select_chunk),
    .return_push      (return_push),
    .return_miss      (return_miss),
    .busy             (pipeline_busy)
  );

  // datapath slices
  logic [SLICES-1:0][WAYS-1:0] store_differs;
  logic [SLICES-1:0][15:0]     load_part;
  logic [SLICES-1:0][31:0]     evict_part;
  logic [WAYS-1:0]             fill_merge_way;
  logic [127:0]                load_data;

  assign fill_merge_way = {WAYS{fill_merge & ~fill_keep}} & fill_way;

  for (genvar s = 0; s < SLICES; s++) begin : slice
    makalu_slice #(
      .WAYS (WAYS)
    ) datapath (
      .clk           (clk),
      .scan_en       (scan_en),
      .store_chunk   (request_chunk),
      .store_be      (request_be[2 * s +: 2]),
      .store_data    (request_data[16 * s +: 16]),
      .store_differs (store_differs[s]),
      .merge_way     (merge_way),
      .fill_way      (fill_merge_way),
      .fill_beat     (fill_beat),
      .fill_data     ({beat_data[128 + 16 * s +: 16], beat_data[16 * s +: 16]}),
      .buffer_load   (buffer_load),
      .row_capture   (row_capture),
      .macro_load    (operation & ~tag_clear),
      .macro_ce      (1'b1),
      .macro_we      (operation_write),
      .macro_addr    (operation_set),
      .snap_capture  (snap_capture),
      .snap_way      (snap_way[$clog2(WAYS)-1:0]),
      .snap_chunk    (snap_chunk),
      .select_buffer (select_buffer),
      .select_way    (select_way),
      .select_chunk  (select_chunk),
      .load_part     (load_part[s]),
      .evict_way     (fill_way_index),
      .evict_beat    (evict_beat),
      .evict_part    (evict_part[s])
    );

    assign load_data[16 * s +: 16] = load_part[s];
    assign evict_beat_data[16 * s +: 16] = evict_part[s][15:0];
    assign evict_beat_data[128 + 16 * s +: 16] = evict_part[s][31:16];
  end

  always_comb begin
    differs_way = '0;
    for (int s = 0; s < SLICES; s++) begin
      differs_way = differs_way | store_differs[s];
    end
  end

  // Return slots are reserved when a request is accepted, so the queues never refuse a push.
  logic [128:0] return_entry;

  makalu_fifo #(
    .WIDTH (129),
    .DEPTH (6)
  ) return_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (return_push),
    /* verilator lint_off PINCONNECTEMPTY */
    .in_ready  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .in_data   ({return_miss, load_data}),
    .out_valid (ld_valid),
    .out_ready (ld_ready),
    .out_data  (return_entry)
  );

  assign ld_miss = return_entry[128];
  assign ld_data = return_entry[127:0];

  // store responses
  makalu_fifo #(
    .WIDTH (1),
    .DEPTH (4)
  ) response_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (store_response),
    /* verilator lint_off PINCONNECTEMPTY */
    .in_ready  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .in_data   (store_miss),
    .out_valid (st_valid),
    .out_ready (st_ready),
    .out_data  (st_miss)
  );

  // event pulses in register order
  assign events[0] = load_accepted;
  assign events[1] = return_push & ~return_miss;
  assign events[2] = load_from_buffer;
  assign events[3] = store_accepted;
  assign events[4] = store_response & ~store_miss;
  assign events[5] = silent_store;
  assign events[6] = writeback;
  assign events[7] = fill_done;
  assign events[8] = evict_done;
  assign events[9] = stall;

endmodule
