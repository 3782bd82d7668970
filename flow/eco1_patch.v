// Logic that the ECO 1 netlist change adds to the final drop's routed database. Every input is
// an existing net or the QN output of a new flop, and every output drives a D input or takes
// the place of a gated net. Flops have QN outputs only, so their values come in inverted.
// The clk copy reads CTRL[3] through delay cells (ctrl3_delayed_qn) for hold across the clocks.
module eco1_patch (
  // register block on reg_clk
  input  wire        reg_rst_n,
  input  wire        wvalid,
  input  wire        wready,
  input  wire        wdata3,
  input  wire        data3_qn,
  input  wire        address_held_qn,
  input  wire        data_held_qn,
  input  wire        address_is_ctrl_qn,
  input  wire        data_strobe_qn,
  input  wire        ctrl3_qn,
  input  wire        arvalid,
  input  wire        arready,
  input  wire [11:0] araddr,
  input  wire        rdata3_released,
  input  wire        rdata8_released,
  output wire        data3_next,
  output wire        ctrl3_next,
  output wire        rdata3_next,
  output wire        rdata8_next,

  // decision gating on clk
  input  wire        opening_next,
  input  wire        take_next,
  input  wire        merge_off_qn,
  input  wire        ctrl3_delayed_qn,
  input  wire        request_write,
  input  wire        answer_n,
  output wire        merge_off_next,
  output wire        answer_n_gated,
  output wire        match_keep,
  output wire        match_drop
);

  // write data holding flop of bit 3
  assign data3_next = (wvalid & wready) ? wdata3 : ~data3_qn;

  // CTRL[3]
  wire write_ctrl = ~address_held_qn & ~data_held_qn & ~address_is_ctrl_qn & ~data_strobe_qn;

  assign ctrl3_next = reg_rst_n & (write_ctrl ? ~data3_qn : ~ctrl3_qn);

  // read data bits 3 and 8
  wire read_taken = arvalid & arready;

  assign rdata3_next = rdata3_released | (read_taken & (araddr == 12'h004) & ~ctrl3_qn);
  assign rdata8_next = rdata8_released | (read_taken & (araddr == 12'h000));

  // copy of CTRL[3] on clk, held from a store's pick or take to its merge
  wire merge_hold = opening_next | take_next;

  assign merge_off_next = merge_hold ? ~merge_off_qn : ~ctrl3_delayed_qn;

  // P1 decision: a store with merging off is answered and finds no held line
  assign answer_n_gated = answer_n & merge_off_qn;
  assign match_keep = merge_off_qn | ~request_write;
  assign match_drop = ~merge_off_qn & request_write;

endmodule
