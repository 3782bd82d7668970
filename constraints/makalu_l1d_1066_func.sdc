# Makalu-L1D functional mode, 1,066 MHz grade (ps, fF)
# The released constraints with the grade's period. Port budgets stay at the released figures,
# because the wires outside the bank do not shrink with the clock.
source /opt/signoff/sdc.tcl

# clocks
set clk_period 937.5
create_clock -name clk -period $clk_period [get_ports clk]

# reg_clk is clk divided by two outside the bank. Its period is derived from clk's, because
# periods that do not divide exactly leave OpenSTA a 0.1 ps window between the two domains.
create_clock -name reg_clk -period [expr {2 * $clk_period}] [get_ports reg_clk]

set_clock_uncertainty -setup 31 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clk and reg_clk come through separate distribution outside the bank, so the ports may
# be up to 25 ps apart. Paths between the two clocks carry that skew on top, since chip
# timing with the bank's Liberty view never sees them.
set port_skew 25
set_clock_uncertainty -from clk -to reg_clk -setup [expr {31 + $port_skew}]
set_clock_uncertainty -from reg_clk -to clk -setup [expr {31 + $port_skew}]
set_clock_uncertainty -from clk -to reg_clk -hold [expr {8 + $port_skew}]
set_clock_uncertainty -from reg_clk -to clk -hold [expr {8 + $port_skew}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they take 10%.
set macro_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# scan enable
# Held low for functional timing. The flow sets SCAN_ENABLE_FREE to leave it free, so that
# the shift paths get hold repair there too.
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en changes only between 100 MHz shift cycles, so the flow does not hold its setup
  # to the core clock. With scan_en free the scan inputs reach the scan-data pins, a path that
  # only shift mode has, at 10 ns, so their setup is not held to the core clock either.
  set_false_path -setup -from [get_ports scan_en]
  set_false_path -setup -from [get_ports {scan_in[*]}]
}

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets, counted from the mean clock arrival at the registers
set clk_outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]

# request and store response, west
set request_inputs [get_ports {req_valid req_write req_addr[*] req_wdata[*] req_be[*] st_ready}]
set request_outputs [get_ports {req_ready st_valid st_miss}]
set_input_delay {*}$clk_outside -max 420 $request_inputs
set_input_delay {*}$clk_outside -min 0 $request_inputs
set_output_delay {*}$clk_outside -max 420 $request_outputs
set_output_delay {*}$clk_outside -min 0 $request_outputs

# load return, east
set load_inputs [get_ports ld_ready]
set load_outputs [get_ports {ld_valid ld_miss ld_data[*]}]
set_input_delay {*}$clk_outside -max 520 $load_inputs
set_input_delay {*}$clk_outside -min 0 $load_inputs
set_output_delay {*}$clk_outside -max 520 $load_outputs
set_output_delay {*}$clk_outside -min 0 $load_outputs

# L2 fill and eviction, south
set l2_inputs [get_ports {fill_valid fill_addr[*] fill_state[*] fill_last fill_data[*] evict_ready}]
set l2_outputs [get_ports {fill_ready evict_valid evict_addr[*] evict_last evict_data[*]}]
set_input_delay {*}$clk_outside -max 470 $l2_inputs
set_input_delay {*}$clk_outside -min 0 $l2_inputs
set_output_delay {*}$clk_outside -max 470 $l2_outputs
set_output_delay {*}$clk_outside -min 0 $l2_outputs

# resets, one a clock
set_input_delay {*}$clk_outside -max 200 [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]
set_input_delay {*}$reg_outside -max 200 [get_ports reg_rst_n]
set_input_delay {*}$reg_outside -min 0 [get_ports reg_rst_n]

# AXI4-Lite registers, north
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_awprot[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
  axi_bready axi_arvalid axi_araddr[*] axi_arprot[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid
  axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$reg_outside -max 1040 $axi_inputs
set_input_delay {*}$reg_outside -min 0 $axi_inputs
set_output_delay {*}$reg_outside -max 1040 $axi_outputs
set_output_delay {*}$reg_outside -min 0 $axi_outputs

# scan ports, half a period of the chain's clock
# Chains 0 to 14 hold clk flops and chain 15 the reg_clk flops.
set clk_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
  scan_in[13] scan_in[14]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
  scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_outside -max [expr {0.5 * $clk_period}] $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max [expr {0.5 * $clk_period}] $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$reg_outside -max $clk_period [get_ports {scan_in[15]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_outside -max $clk_period [get_ports {scan_out[15]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[15]}]
