# Slew repair on the routed database, ahead of the timing ECO
# Global routing can read a high-fanout net within the slew limit that the extracted route
# breaks, on a driver that is already the strongest cell of its footprint (run signoff-g1:
# 27 loads of one 95-load net up to 30 ps over the 320 ps limit). Each net with a pin over
# the limit after extraction gets a second buffer for the half of its loads farthest from
# the driver. The bank is then routed again in full with placement frozen, because the
# router restarted in place on a routed bank reworked about a thousand places and did not
# converge (signoff-3, and this stage's first version in run signoff-g1). The timing ECO then
# runs on this database.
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
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getOrigin] [$inst getOrient]]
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

  # only the new buffers are placed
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
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list {*}[$inst getOrigin] [$inst getOrient]]
  }

  # every signal net is routed again, with the flow's layers and router settings
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
  }
  set_thread_count $::env(NUM_CORES)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  pin_access
  global_route -congestion_report_file $::env(REPORTS_DIR)/5_4_slew_congestion.rpt \
    -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_slew_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/5_4_slew_maze.log -droute_end_iter 64 -verbose 1 \
    -drc_report_iter_step 5
  set violations [detailed_route_num_drvs]
  puts $report "router violations: $violations"
  if {$violations} {
    close $report
    write_db $::env(RESULTS_DIR)/5_4_slew_failed.odb
    error "slew_split: $violations router violations remain"
  }

  # no instance moved in the route
  set moved {}
  dict for {name location} $placed {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [list {*}[$inst getOrigin] [$inst getOrient]] ne $location} {
      lappend moved $name
    }
  }
  if {[llength $moved]} {
    error "slew_split: instances moved in the route: [join [lrange $moved 0 19] {, }]"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  if {![design_is_routed]} {
    error "slew_split: the design has unrouted nets"
  }
}
close $report
orfs_write_db $::env(RESULTS_DIR)/5_4_routed.odb
