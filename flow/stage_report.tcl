# Slack at both corners, clock latency and skew, area and utilization of a stage
proc stage_report {stage} {
  if {[info commands mean_clock_arrival] eq ""} {
    source /opt/signoff/sdc.tcl
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report [open $::env(REPORTS_DIR)/${stage}_summary.txt w]

  # slack by corner, ps
  foreach scene {slow fast} {
    foreach {delay check} {max setup min hold} {
      set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
      set worst [get_property [lindex $paths 0] slack]
      puts $report [format "%-5s %-5s worst slack %8.1f ps" $check $scene $worst]
    }
  }
  sta::redirect_string_begin
  report_tns -max -digits 1
  report_tns -min -digits 1
  puts $report [string trim [sta::redirect_string_end]]

  # clock tree
  foreach clock {clk reg_clk} {
    foreach scene {slow fast} {
      puts $report [format "%-7s %-4s mean register clock arrival %6.1f ps" $clock $scene \
        [mean_clock_arrival $clock $scene]]
    }
  }
  sta::redirect_string_begin
  report_clock_latency -digits 1
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
  puts $report [sta::redirect_string_end]

  # area, without taps and fill
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set free_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu - $macro_area}]
  puts $report [format "cells %d, cell area %.1f um2, utilization outside the macros %.1f%%" \
    $cells $cell_area [expr {100 * $cell_area / $free_area}]]

  # worst paths
  sta::redirect_string_begin
  report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} -digits 1
  report_checks -path_delay min -scenes fast -group_path_count 3 -fields {fanout capacitance slew} -digits 1
  puts $report [sta::redirect_string_end]
  close $report
  utl::info FLW 950 "Wrote $::env(REPORTS_DIR)/${stage}_summary.txt"
}
