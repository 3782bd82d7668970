# Worst setup slack at SS of each path family of the plan's budget table, on a stage's database
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FAMILY_ODB) $::env(FAMILY_SDC)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_ENABLE_FREE)
source $::env(FUNC_SDC)
if {[info exists ::env(FAMILY_SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(FAMILY_SPEF)
  }
} elseif {[string match 5_1* [file tail $::env(FAMILY_ODB)]]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set data_macros [get_cells -filter "ref_name == fakeram7_64x256"]
set tag_macros [get_cells -filter "ref_name == fakeram7_64x28"]
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == ENA"]
set clk_flops [all_registers -clock clk -edge_triggered]
set reg_flops [all_registers -clock reg_clk -edge_triggered]
set families [list \
  "silent-store detect to p2_changed" [list -to [get_pins -hierarchical access_pipeline.p2_changed*/D]] \
  "P1 compare to the byte clock-gate enables" [list -to $gate_enables] \
  "P2 macro input registers to macros" [list -to [get_pins -of_objects [concat $data_macros $tag_macros] -filter "direction == input"]] \
  "P3 data macros to row read register" [list -through [get_pins -of_objects $data_macros -filter "direction == output"]] \
  "P3 tag macros to compare" [list -through [get_pins -of_objects $tag_macros -filter "direction == output"]] \
  "P4 row read register to return queue" [list -from [get_pins -hierarchical slice*row_read*/CLK] -to [get_pins -hierarchical return_queue*/D]] \
  "request pins to P0" [list -from [get_ports {req_* st_ready}]] \
  "ld_ready to the return queue head" [list -from [get_ports ld_ready]] \
  "return registers to east pins" [list -to [get_ports {ld_valid ld_miss ld_data*}]] \
  "L2 pins to registers" [list -from [get_ports {fill_* evict_ready}] -to $clk_flops] \
  "registers to L2 pins" [list -to [get_ports {fill_ready evict_*}] -from $clk_flops] \
  "rst_n to clk flops" [list -from [get_ports rst_n] -to $clk_flops] \
  "rst_n to reg_clk flops" [list -from [get_ports rst_n] -to $reg_flops] \
  "rst_n to fill_ready" [list -from [get_ports rst_n] -to [get_ports fill_ready]] \
  "rst_n to req_ready" [list -from [get_ports rst_n] -to [get_ports req_ready]] \
  "AXI4-Lite pins to reg_clk registers" [list -from [get_ports axi_*] -to $reg_flops] \
  "AXI4-Lite outputs" [list -to [get_ports axi_*]] \
]
set report [open $::env(FAMILY_REPORT) w]
puts $report [format "%-44s %8s  %s" family "slack ps" path]
foreach {family selection} $families {
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1 {*}$selection]
  if {![llength $paths]} {
    puts $report [format "%-44s %8s" $family "no path"]
    continue
  }
  set path [lindex $paths 0]
  puts $report [format "%-44s %8.1f  %s -> %s" $family [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
