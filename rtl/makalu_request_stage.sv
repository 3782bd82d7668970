// Request register at the west edge with one skid entry behind it. The ready output is
// registered, so it is computed a cycle ahead from the skid, the tag initialization and the
// return slots still held by loads and stores. A request accepted while P1 holds another waits
// in the skid, and ready stays low until the skid has moved on.
module makalu_request_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // request port
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [127:0] req_wdata,
  input  logic [15:0]  req_be,

  // return slots
  input  logic         init_done,
  input  logic         load_returned,
  input  logic         store_answered,

  // request in P1
  output logic         request_valid,
  output logic         request_write,
  output logic [25:0]  request_tag,
  output logic [5:0]   request_set,
  output logic [1:0]   request_chunk,
  output logic [127:0] request_data,
  output logic [15:0]  request_be,
  input  logic         request_done,

  // events
  output logic         load_accepted,
  output logic         store_accepted,
  output logic         stall
);

  localparam int LOAD_SLOTS = 6;
  localparam int STORE_SLOTS = 4;

  typedef struct packed {
    logic         write;
    logic [25:0]  tag;
    logic [5:0]   set;
    logic [1:0]   chunk;
    logic [127:0] data;
    logic [15:0]  be;
  } request_t;

  logic     ready;
  logic     accept;
  request_t incoming;
  request_t current;
  request_t skid;
  logic     skid_valid;

  assign req_ready = ready & rst_n;
  assign accept = req_valid & req_ready;

  assign incoming.write = req_write;
  assign incoming.tag = req_addr[39:14];
  assign incoming.set = req_addr[13:8];
  assign incoming.chunk = req_addr[5:4];
  assign incoming.data = req_wdata;
  assign incoming.be = req_be;

  // request register and skid
  logic register_free;
  logic register_load;
  logic skid_load;
  logic register_clk;
  logic skid_clk;

  assign register_free = ~request_valid | request_done;
  assign register_load = register_free & (skid_valid | accept);
  assign skid_load = accept & ~register_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (register_free) begin
      request_valid <= skid_valid | accept;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid | accept;
    end
  end

  makalu_clock_gate register_gate (
    .clk         (clk),
    .enable      (register_load),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk) begin
    current <= skid_valid ? skid : incoming;
  end

  makalu_clock_gate skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= incoming;
  end

  assign request_write = current.write;
  assign request_tag = current.tag;
  assign request_set = current.set;
  assign request_chunk = current.chunk;
  assign request_data = current.data;
  assign request_be = current.be;

  // return slots held by accepted requests
  logic [2:0] loads_held;
  logic [2:0] stores_held;
  logic [2:0] loads_next;
  logic [2:0] stores_next;
  logic       skid_next;

  assign loads_next = loads_held + {2'b0, load_accepted} - {2'b0, load_returned};
  assign stores_next = stores_held + {2'b0, store_accepted} - {2'b0, store_answered};
  assign skid_next = ~register_free & (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loads_held <= '0;
      stores_held <= '0;
      ready <= 1'b0;
    end else begin
      loads_held <= loads_next;
      stores_held <= stores_next;
      ready <= init_done & ~skid_next & (loads_next < 3'(LOAD_SLOTS)) & (stores_next < 3'(STORE_SLOTS));
    end
  end

  // events
  assign load_accepted = accept & ~req_write;
  assign store_accepted = accept & req_write;
  assign stall = req_valid & ~req_ready;

endmodule
