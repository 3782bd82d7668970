# 1,066 MHz grade: slew repair on the routed database, ahead of the timing ECO
# Global routing read no pin over the slew limit, but the extracted route of grade-5 had 27
# loads of one 95-load net up to 30 ps over the 320 ps limit, and its driver was already the
# strongest cell of its footprint. Each net with a pin over the limit after extraction gets a
# second buffer for the half of its loads farthest from the driver, and the changed nets are
# routed again in place. The timing ECO then runs on this database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set report [open $::env(REPORTS_DIR)/5_4_slew.txt w]
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/5_3_fillcell.spef
}
set_propagated_clock [all_clocks]

# nets with a pin over the limit, by their driver
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set nets {}
foreach line [split $text \n] {
  if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  dict set nets [$net getName] $net
}
puts $report "nets with a pin over the slew limit: [dict size $nets]"

if {[dict size $nets]} {
  remove_fillers
  global_route -start_incremental
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation]]
  }

  set index 0
  dict for {name net} $nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] < 2} {
      puts $report "$name: no driver or a single load, left as it is"
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set ranked {}
    foreach load $loads {
      lassign [$load getAvgXY] found x y
      lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $load $x $y]
    }
    set far [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {[llength $ranked] / 2 - 1}]]
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $far {
      lassign $entry distance load x y
      lappend pins [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $far]
    set cell [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $cell]} {
      set cell $::env(SLEW_SPLIT_CELL)
    }
    insert_buffer -load_pins $pins -buffer_cell $cell \
      -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] \
      -buffer_name "slew_split_buffer_$index"
    puts $report "$name: [llength $loads] loads, the $count farthest moved behind slew_split_buffer_$index ($cell)"
    incr index
  }

  # only the new buffers move
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # the split nets and the nets of any moved cell lose their wires and are routed again
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  puts $report "nets routed again: [dict size $changed]"
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

  # as in the timing ECO: a pin without an access point takes its cell's nets with it
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_slew_drc.rpt -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$attempt == 4 || ![regexp {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $output -> cell_name]} {
      error $message
    }
    set inst [$block findInst $cell_name]
    puts $report "router attempt $attempt: no access point on $cell_name, whose nets are routed again"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  set violations [detailed_route_num_drvs]
  puts $report "router violations: $violations"
  if {$violations} {
    error "final_1066_slew: $violations router violations remain"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}
close $report
orfs_write_db $::env(RESULTS_DIR)/5_4_routed.odb
