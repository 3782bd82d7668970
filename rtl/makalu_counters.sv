// Event counters, 32 bits each, wrapping
module makalu_counters (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic [9:0]       events,
  output logic [9:0][31:0] counter_values
);

  // The events are registered first, so that the request pins do not reach the incrementers.
  // A counter therefore lags its event by one cycle.
  logic [9:0] events_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_seen <= '0;
    end else begin
      events_seen <= events;
    end
  end

  for (genvar i = 0; i < 10; i++) begin : counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter_values[i] <= '0;
      end else if (enable && events_seen[i]) begin
        counter_values[i] <= counter_values[i] + 32'd1;
      end
    end
  end

endmodule
