// AXI4-Lite register block on reg_clk. The AW and W channels each have a holding register, and
// the write is done in the cycle both are full, with B valid in the next. A read is answered one
// cycle after its address is taken. Counters and STATUS come straight from the clk domain, which
// runs at twice the rate with aligned edges, and read as zero while rst_n is low.
module makalu_regs #(
  parameter int WAYS = 4
) (
  input  logic             reg_clk,
  input  logic             reg_rst_n,

  // write address, data and response
  input  logic             axi_awvalid,
  output logic             axi_awready,
  input  logic [11:0]      axi_awaddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]       axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             axi_wvalid,
  output logic             axi_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      axi_wdata,
  input  logic [3:0]       axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             axi_bvalid,
  input  logic             axi_bready,
  output logic [1:0]       axi_bresp,

  // read address and data
  input  logic             axi_arvalid,
  output logic             axi_arready,
  input  logic [11:0]      axi_araddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]       axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             axi_rvalid,
  input  logic             axi_rready,
  output logic [31:0]      axi_rdata,
  output logic [1:0]       axi_rresp,

  // clk domain
  input  logic             rst_n,
  input  logic             init_done,
  input  logic [9:0][31:0] counter_values,
  output logic             write_grouping_enable,
  output logic             load_bypass_enable,
  output logic             counter_enable
);

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] COUNTER_ADDRESS = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h4D4C_0100 + 32'(WAYS);
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // write channel holding registers
  logic       address_held;
  logic       address_is_ctrl;
  logic       data_held;
  logic [2:0] data_bits;
  logic       data_strobe;
  logic       write_now;

  assign axi_awready = ~address_held & ~axi_bvalid & reg_rst_n;
  assign axi_wready = ~data_held & ~axi_bvalid & reg_rst_n;
  assign write_now = address_held & data_held;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      address_held <= 1'b0;
    end else if (axi_awvalid && axi_awready) begin
      address_held <= 1'b1;
    end else if (write_now) begin
      address_held <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (axi_awvalid && axi_awready) begin
      address_is_ctrl <= axi_awaddr == CTRL_ADDRESS;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      data_held <= 1'b0;
    end else if (axi_wvalid && axi_wready) begin
      data_held <= 1'b1;
    end else if (write_now) begin
      data_held <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (axi_wvalid && axi_wready) begin
      data_bits <= axi_wdata[2:0];
      data_strobe <= axi_wstrb[0];
    end
  end

  // CTRL
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      write_grouping_enable <= 1'b1;
      load_bypass_enable <= 1'b1;
      counter_enable <= 1'b1;
    end else if (write_now && address_is_ctrl && data_strobe) begin
      write_grouping_enable <= data_bits[0];
      load_bypass_enable <= data_bits[1];
      counter_enable <= data_bits[2];
    end
  end

  // write response
  logic write_error;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      axi_bvalid <= 1'b0;
      write_error <= 1'b0;
    end else if (write_now) begin
      axi_bvalid <= 1'b1;
      write_error <= ~address_is_ctrl;
    end else if (axi_bready) begin
      axi_bvalid <= 1'b0;
    end
  end

  assign axi_bresp = write_error ? SLVERR : OKAY;

  // read decode
  logic [31:0] read_value;
  logic        read_mapped;

  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    case (axi_araddr)
      ID_ADDRESS: read_value = ID_VALUE;
      CTRL_ADDRESS: read_value = {29'b0, counter_enable, load_bypass_enable, write_grouping_enable};
      STATUS_ADDRESS: read_value = {31'b0, init_done & rst_n};
      default: read_mapped = 1'b0;
    endcase

    for (int i = 0; i < 10; i++) begin
      if (axi_araddr == COUNTER_ADDRESS + 12'(4 * i)) begin
        read_value = counter_values[i] & {32{rst_n}};
        read_mapped = 1'b1;
      end
    end
  end

  // read response
  logic read_error;

  assign axi_arready = ~axi_rvalid & reg_rst_n;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      axi_rvalid <= 1'b0;
      axi_rdata <= '0;
      read_error <= 1'b0;
    end else if (axi_arvalid && axi_arready) begin
      axi_rvalid <= 1'b1;
      axi_rdata <= read_value;
      read_error <= ~read_mapped;
    end else if (axi_rready) begin
      axi_rvalid <= 1'b0;
    end
  end

  assign axi_rresp = read_error ? SLVERR : OKAY;

endmodule
