// Tag array macro wrapper, 64 rows of 28 bits
module makalu_tag_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [27:0] wdata,
  output logic [27:0] rdata
);

  // macro held off during scan shift
  logic chip_enable;

  assign chip_enable = ce & ~scan_en;

  fakeram7_64x28 macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

endmodule
