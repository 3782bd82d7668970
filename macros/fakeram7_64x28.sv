// Behavioural model of the kit's 64x28 single-port macro, for simulation and sign-off
module fakeram7_64x28 (
  output logic [27:0]  rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [27:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [27:0] mem [0:63];

  // A write replaces the word and shows the old one on rd_out, as a read does. With ce_in low
  // the output is unknown, so the design must only use rd_out in the cycle after a read.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
