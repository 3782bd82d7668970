// Types, constants and memory image shared by the Makalu-L1D testbench
`timescale 1ns / 1ps
package makalu_tb_pkg;

  localparam int WAYS = 4;
  localparam int SETS = 64;

  // coherence states
  localparam logic [1:0] STATE_I = 2'b00;
  localparam logic [1:0] STATE_S = 2'b01;
  localparam logic [1:0] STATE_E = 2'b10;
  localparam logic [1:0] STATE_M = 2'b11;

  // registers
  localparam logic [11:0] REGISTER_ID = 12'h000;
  localparam logic [11:0] REGISTER_CTRL = 12'h004;
  localparam logic [11:0] REGISTER_STATUS = 12'h008;
  localparam logic [11:0] REGISTER_COUNTERS = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h4D4C_0100 + WAYS;
  localparam int COUNTERS = 10;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // counter index, in register order
  localparam int COUNT_LOADS = 0;
  localparam int COUNT_LOAD_HITS = 1;
  localparam int COUNT_BUFFER_LOADS = 2;
  localparam int COUNT_STORES = 3;
  localparam int COUNT_STORE_HITS = 4;
  localparam int COUNT_SILENT_STORES = 5;
  localparam int COUNT_WRITEBACKS = 6;
  localparam int COUNT_FILLS = 7;
  localparam int COUNT_EVICTIONS = 8;
  localparam int COUNT_STALLS = 9;

  // case file opcodes
  localparam logic [7:0] OP_END = 8'd0;
  localparam logic [7:0] OP_CASE = 8'd1;
  localparam logic [7:0] OP_LOAD = 8'd2;
  localparam logic [7:0] OP_STORE = 8'd3;
  localparam logic [7:0] OP_FILL = 8'd4;
  localparam logic [7:0] OP_EVICT = 8'd5;
  localparam logic [7:0] OP_WAIT = 8'd6;
  localparam logic [7:0] OP_QUIET = 8'd7;
  localparam logic [7:0] OP_SYNC = 8'd8;
  localparam logic [7:0] OP_FILL_SYNC = 8'd9;
  localparam logic [7:0] OP_WAIT_EVICT = 8'd10;
  localparam logic [7:0] OP_RELEASE = 8'd11;
  localparam logic [7:0] OP_READY = 8'd12;
  localparam logic [7:0] OP_AXI_WRITE = 8'd13;
  localparam logic [7:0] OP_AXI_READ = 8'd14;
  localparam logic [7:0] OP_AXI_SYNC = 8'd15;
  localparam logic [7:0] OP_FILL_OPEN = 8'd16;
  localparam int OP_BITS = 384;
  localparam int CASE_OPS = 4096;

  // fill flags in case files
  localparam int FILL_HOLD = 0;
  localparam int FILL_EARLY = 1;
  localparam int FILL_RACE = 2;
  localparam int FILL_TIMED = 3;

  // request timing checked against the case file
  localparam logic [7:0] TIMING_AFTER_BEAT0 = 8'd1;
  localparam logic [7:0] TIMING_AFTER_REQUEST = 8'd2;
  localparam logic [7:0] TIMING_IN_GAP = 8'd3;

  // expected outcome of a request
  localparam logic [1:0] EXPECT_MISS = 2'd0;
  localparam logic [1:0] EXPECT_HIT = 2'd1;
  localparam logic [1:0] EXPECT_EITHER = 2'd2;
  localparam logic [1:0] EXPECT_BENCH = 2'd3;

  // order flags of loads, stores and eviction beats in case files
  localparam int ORDER_STORE_FIRST = 0;
  localparam int ORDER_FILL_FIRST = 1;
  localparam int ORDER_FREE = 2;

  // flags of register reads in case files
  localparam int READ_BASELINE = 0;
  localparam int READ_DELTA = 1;
  localparam int READ_STALLS = 2;

  typedef struct packed {
    logic         write;
    logic [39:0]  address;
    logic [127:0] wdata;
    logic [15:0]  enables;
    logic         file_check;
    logic [1:0]   file_expect;
    logic [127:0] file_data;
    logic [7:0]   timing;
    logic [7:0]   timing_cycles;
    logic [2:0]   order;
  } request_t;

  typedef struct packed {
    logic         either;
    logic         hit;
    logic [127:0] data;
    logic [31:0]  line;
    logic [1:0]   chunk;
    logic [15:0]  enables;
    logic [127:0] wdata;
    logic         file_check;
    logic [1:0]   file_expect;
    logic [127:0] file_data;
    logic         uncontended;
    logic         buffered;
    logic [31:0]  accepted;
  } response_t;

  typedef struct packed {
    logic [31:0]  line;
    logic [511:0] data;
  } eviction_t;

  typedef struct packed {
    logic [31:0]  line;
    logic         beat;
    logic [255:0] data;
    logic [1:0]   order;
  } evict_beat_t;

  typedef struct packed {
    logic [31:0] line;
    logic [1:0]  state;
    logic [7:0]  gap;
    logic [7:0]  delay;
    logic        hold;
    logic        early;
    logic        race;
    logic        timed;
    logic [7:0]  after_request;
    logic        tail;
  } fill_job_t;

  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobes;
    logic [1:0]  order;
    logic [7:0]  skew;
    logic [7:0]  response_delay;
    logic [1:0]  expect_response;
    logic [31:0] expect_data;
    logic [31:0] mask;
    logic [7:0]  flags;
  } axi_job_t;

  // address fields
  function automatic logic [31:0] line_of(logic [39:0] address);
    return address[39:8];
  endfunction

  function automatic logic [5:0] set_of_line(logic [31:0] line);
    return line[5:0];
  endfunction

  function automatic logic [25:0] tag_of_line(logic [31:0] line);
    return line[31:6];
  endfunction

  function automatic logic [31:0] make_line(logic [25:0] tag, logic [5:0] set_index);
    return {tag, set_index};
  endfunction

  // L2 image before any eviction, mixed as in the reference model
  function automatic logic [7:0] initial_byte(logic [31:0] line, int index);
    logic [31:0] x;
    x = line * 32'h9E37_79B1 + 32'(index) * 32'h85EB_CA77 + 32'h2545_F491;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    return x[7:0];
  endfunction

  function automatic logic [511:0] initial_line(logic [31:0] line);
    logic [511:0] data;
    for (int i = 0; i < 64; i++)
      data[8*i +: 8] = initial_byte(line, i);
    return data;
  endfunction

  function automatic logic [127:0] merge_bytes(logic [127:0] old_data, logic [127:0] new_data,
                                               logic [15:0] enables);
    logic [127:0] merged;
    for (int i = 0; i < 16; i++)
      merged[8*i +: 8] = enables[i] ? new_data[8*i +: 8] : old_data[8*i +: 8];
    return merged;
  endfunction

endpackage
