// In-order queue whose head register drives the outputs straight from flops. The other entries
// form a ring addressed by read and write pointers, so a pop touches only the head and the
// pointers, and the output ready (a port with a short budget) fans out to the head alone.
// A push into an empty queue goes straight to the head and shows on the next cycle.
module makalu_fifo #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int RING = DEPTH - 1;
  localparam int POINTER_BITS = RING > 1 ? $clog2(RING) : 1;

  logic                         head_valid;
  logic [WIDTH-1:0]             head;
  logic [RING-1:0][WIDTH-1:0]   ring;
  logic [POINTER_BITS-1:0]      read_pointer;
  logic [POINTER_BITS-1:0]      write_pointer;
  logic [$clog2(DEPTH):0]       ring_count;

  logic push;
  logic pop;
  logic ring_empty;
  logic head_free;
  logic ring_to_head;
  logic push_to_head;
  logic push_to_ring;

  assign out_valid = head_valid;
  assign out_data = head;
  assign in_ready = ring_count < ($clog2(DEPTH) + 1)'(RING) | ~head_valid;

  assign push = in_valid & in_ready;
  assign pop = head_valid & out_ready;
  assign ring_empty = ring_count == '0;
  assign head_free = ~head_valid | pop;
  assign ring_to_head = head_free & ~ring_empty;
  assign push_to_head = head_free & ring_empty & push;
  assign push_to_ring = push & ~push_to_head;

  // head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head <= '0;
    end else if (ring_to_head) begin
      head_valid <= 1'b1;
      head <= ring[read_pointer];
    end else if (push_to_head) begin
      head_valid <= 1'b1;
      head <= in_data;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  // ring pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      ring_count <= '0;
    end else begin
      if (ring_to_head) begin
        read_pointer <= read_pointer == POINTER_BITS'(RING - 1) ? '0 : read_pointer + 1'b1;
      end

      if (push_to_ring) begin
        write_pointer <= write_pointer == POINTER_BITS'(RING - 1) ? '0 : write_pointer + 1'b1;
      end

      ring_count <= ring_count + ($clog2(DEPTH) + 1)'(push_to_ring) - ($clog2(DEPTH) + 1)'(ring_to_head);
    end
  end

  // Every push writes the entry at the write pointer, and only the pointer decides whether it
  // stays, so that out_ready reaches the head and the pointers and no entry.
  for (genvar i = 0; i < RING; i++) begin : entry
    always_ff @(posedge clk) begin
      if (push && write_pointer == POINTER_BITS'(i)) begin
        ring[i] <= in_data;
      end
    end
  end

endmodule
