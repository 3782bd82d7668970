// In-order queue whose head entry drives the outputs straight from flops. Entries are kept
// packed towards the head and move down one place on every pop, so the head is always entry 0.
// A push writes the first entry left free after that move.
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

  logic [DEPTH-1:0]            valid;
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  logic push;
  logic pop;

  assign in_ready = ~valid[DEPTH-1];
  assign out_valid = valid[0];
  assign out_data = entry[0];

  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;

  // contents after the pop
  logic [DEPTH-1:0]            kept_valid;
  logic [DEPTH-1:0][WIDTH-1:0] kept_data;

  assign kept_valid = pop ? valid >> 1 : valid;

  for (genvar i = 0; i < DEPTH; i++) begin : shift
    if (i == DEPTH - 1) begin : last
      assign kept_data[i] = entry[i];
    end else begin : inner
      assign kept_data[i] = pop ? entry[i + 1] : entry[i];
    end
  end

  // first free entry takes the push
  logic [DEPTH-1:0] write;

  for (genvar i = 0; i < DEPTH; i++) begin : place
    if (i == 0) begin : head
      assign write[i] = push & ~kept_valid[i];
    end else begin : body
      assign write[i] = push & ~kept_valid[i] & kept_valid[i - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= kept_valid | write;
    end
  end

  // The head is reset so that the outputs are known from the first cycle after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry[0] <= '0;
    end else if (write[0]) begin
      entry[0] <= in_data;
    end else if (pop) begin
      entry[0] <= kept_data[0];
    end
  end

  for (genvar i = 1; i < DEPTH; i++) begin : store
    always_ff @(posedge clk) begin
      if (write[i]) begin
        entry[i] <= in_data;
      end else if (pop) begin
        entry[i] <= kept_data[i];
      end
    end
  end

endmodule
