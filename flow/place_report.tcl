# Placed design at the slow corner: slack, worst paths, area, cell mix, congestion and a picture
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/3_place_summary.txt w]

proc area_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

# slack
sta::redirect_string_begin
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
set text [sta::redirect_string_end]
puts $report "Slack (ps) with placement parasitics, setup at the slow corner\n$text"

# One line a path: slack, logic depth, cell and wire delay, start and end.
proc path_line {path_end} {
  set depth 0
  set wire 0.0
  set cell 0.0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      if {[get_property $pin direction] eq "input"} {
        set wire [expr {$wire + $step}]
      } else {
        set cell [expr {$cell + $step}]
        incr depth
      }
    }
    set previous $arrival
  }
  return [format "%8.1f %5d %8.1f %8.1f  %s -> %s" [get_property $path_end slack] $depth $cell $wire \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# worst path of each pipeline stage and interface
set data_macros [get_cells -filter "ref_name == fakeram7_64x256"]
set tag_macros [get_cells -filter "ref_name == fakeram7_64x28"]
set stages [list \
  "request and store pins to P0" [list -from [get_ports {req_* st_ready}]] \
  "ld_ready pin" [list -from [get_ports ld_ready]] \
  "fill and eviction pins" [list -from [get_ports {fill_* evict_ready}]] \
  "P1 to set buffer" [list -to [get_pins -hierarchical slice*buffer*/D]] \
  "P1 to clock gate enables" [list -to [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == ENA"]] \
  "P2 to data macros" [list -to [get_pins -of_objects $data_macros -filter "direction == input"]] \
  "P2 to tag macros" [list -to [get_pins -of_objects $tag_macros -filter "direction == input"]] \
  "P3 data macros to row read" [list -through [get_pins -of_objects $data_macros -filter "direction == output"]] \
  "P3 tag macros to compare" [list -through [get_pins -of_objects $tag_macros -filter "direction == output"]] \
  "P4 row read to return" [list -from [get_pins -hierarchical slice*row_read*/CLK] -to [get_pins -hierarchical return_queue*/D]] \
  "P4 snapshot to return" [list -from [get_pins -hierarchical slice*snap_second*/CLK] -to [get_pins -hierarchical return_queue*/D]] \
  "return register to pins" [list -to [get_ports {ld_valid ld_miss ld_data*}]] \
  "registers on reg_clk" [list -to [get_clocks reg_clk]] \
]
puts $report [format "%-30s %8s %5s %8s %8s  %s" stage slack depth cells wires path]
foreach {stage selection} $stages {
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 1 {*}$selection] {
    puts $report [format "%-30s %s" $stage [path_line $path_end]]
  }
}

# worst paths, one an endpoint
puts $report [format "\n%8s %5s %8s %8s  %s" slack depth cells wires path]
foreach path_end [find_timing_paths -path_delay max -scenes slow -sort_by_slack \
    -group_path_count 200 -endpoint_path_count 1] {
  puts $report [path_line $path_end]
}
sta::redirect_string_begin
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1
set text [sta::redirect_string_end]
puts $report "\n$text"

# area and utilization
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
set macro_area 0.0
set cell_area 0.0
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $inst]}]
    continue
  }
  set name [$master getName]
  regexp {_(L|R|SL)$} $name -> vt
  dict incr counts "vt $vt"
  switch -glob $name {
    TAPCELL* { set kind tap }
    SDFH* { set kind flop }
    ICG* { set kind "clock gate" }
    BUF* - INV* - HB* { set kind repeater }
    TIE* { set kind tie }
    default { set kind logic }
  }
  dict incr counts $kind
  dict incr counts cells
  if {$kind ne "tap"} {
    set cell_area [expr {$cell_area + [area_of $inst]}]
  }
}
set free_area [expr {$core_area - $macro_area}]
puts $report [format "core %.1f um2, macros %.1f um2, cells %.1f um2, utilization outside the macros %.1f%%" \
  $core_area $macro_area $cell_area [expr {100 * $cell_area / $free_area}]]
puts $report "cells [dict get $counts cells]"
foreach kind {flop "clock gate" repeater tie logic tap} {
  if {[dict exists $counts $kind]} {
    puts $report "  $kind [dict get $counts $kind]"
  }
}
foreach vt {L R SL} {
  set number [expr {[dict exists $counts "vt $vt"] ? [dict get $counts "vt $vt"] : 0}]
  puts $report [format "  %-2s %6d  %.1f%%" $vt $number [expr {100.0 * $number / [dict get $counts cells]}]]
}

close $report

# congestion, from a global route that is not kept
global_route -verbose -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt

# picture of the placed cells and macros, without the grid
gui::show [format {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  save_image -width 1600 %s
} $::env(REPORTS_DIR)/3_place.png] false
