// Pipeline registers P2 to P4 behind the scheduler. A store hit applies its dirty flag and E to
// M change at the end of P2, a buffer-served load snapshots its bytes at the end of P2, an
// array load compares the tag macros' output in P3, and every hit touches the pseudo-LRU bits
// at the end of P3. In P4 the slices select the load data that enters the return queue.
module makalu_access_pipeline #(
  parameter int WAYS = 4
) (
  input  logic            clk,
  input  logic            rst_n,

  // from P1
  input  logic            load_issue,
  input  logic            load_from_buffer,
  input  logic [WAYS-1:0] readable_way,
  input  logic [WAYS-1:0] merge_way,
  input  logic [WAYS-1:0] differs_way,
  input  logic [25:0]     request_tag,
  input  logic [5:0]      request_set,
  input  logic [1:0]      request_chunk,

  // P2
  output logic [WAYS-1:0] changed_way,
  output logic            silent_store,
  output logic            snap_capture,
  output logic [1:0]      snap_way,
  output logic [1:0]      snap_chunk,

  // P3
  output logic [25:0]     read_tag,
  input  logic [WAYS-1:0] read_hit_way,
  output logic            touch,
  output logic [5:0]      touch_set,
  output logic [1:0]      touch_way,

  // P4
  output logic            select_buffer,
  output logic [1:0]      select_way,
  output logic [1:0]      select_chunk,
  output logic            return_push,
  output logic            return_miss,

  output logic            busy
);

  function automatic logic [1:0] way_index(input logic [WAYS-1:0] one_hot);
    way_index = '0;
    for (int w = 0; w < WAYS; w++) begin
      way_index = way_index | ({2{one_hot[w]}} & 2'(w));
    end
  endfunction

  // P2
  logic            p2_load;
  logic            p2_store;
  logic            p2_buffer;
  logic            p2_hit;
  logic [1:0]      p2_way;
  logic [WAYS-1:0] p2_changed;
  logic [1:0]      p2_chunk;
  logic [25:0]     p2_tag;
  logic [5:0]      p2_set;
  logic            store_issue;

  assign store_issue = |merge_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_load <= 1'b0;
      p2_store <= 1'b0;
    end else begin
      p2_load <= load_issue;
      p2_store <= store_issue;
    end
  end

  always_ff @(posedge clk) begin
    p2_buffer <= load_from_buffer | store_issue;
    p2_hit <= store_issue | (|readable_way);
    p2_way <= way_index(store_issue ? merge_way : readable_way);
    p2_changed <= merge_way & differs_way;
    p2_chunk <= request_chunk;
    p2_tag <= request_tag;
    p2_set <= request_set;
  end

  assign changed_way = {WAYS{p2_store}} & p2_changed;
  assign silent_store = p2_store & ~|p2_changed;
  assign snap_capture = p2_load & p2_buffer;
  assign snap_way = p2_way;
  assign snap_chunk = p2_chunk;

  // P3
  logic       p3_load;
  logic       p3_store;
  logic       p3_buffer;
  logic       p3_hit;
  logic [1:0] p3_way;
  logic [1:0] p3_chunk;
  logic [5:0] p3_set;
  logic       hit_now;
  logic [1:0] way_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_load <= 1'b0;
      p3_store <= 1'b0;
    end else begin
      p3_load <= p2_load;
      p3_store <= p2_store;
    end
  end

  always_ff @(posedge clk) begin
    p3_buffer <= p2_buffer;
    p3_hit <= p2_hit;
    p3_way <= p2_way;
    p3_chunk <= p2_chunk;
    read_tag <= p2_tag;
    p3_set <= p2_set;
  end

  assign hit_now = p3_buffer ? p3_hit : |read_hit_way;
  assign way_now = p3_buffer ? p3_way : way_index(read_hit_way);

  assign touch = (p3_load | p3_store) & hit_now;
  assign touch_set = p3_set;
  assign touch_way = way_now;

  // P4
  logic p4_load;
  logic p4_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_load <= 1'b0;
    end else begin
      p4_load <= p3_load;
    end
  end

  always_ff @(posedge clk) begin
    select_buffer <= p3_buffer;
    p4_hit <= hit_now;
    select_way <= way_now;
    select_chunk <= p3_chunk;
  end

  assign return_push = p4_load;
  assign return_miss = ~p4_hit;

  assign busy = p2_load | p2_store | p3_load | p3_store;

endmodule
