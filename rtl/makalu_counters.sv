// Event counters, 32 bits each, wrapping
module makalu_counters (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic [9:0]       events,
  output logic [9:0][31:0] counter_values
);

  for (genvar i = 0; i < 10; i++) begin : counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter_values[i] <= '0;
      end else if (enable && events[i]) begin
        counter_values[i] <= counter_values[i] + 32'd1;
      end
    end
  end

endmodule
