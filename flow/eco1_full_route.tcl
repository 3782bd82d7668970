# ECO 1: route of the whole bank again, with the ECO's placement frozen
#
# This is the fallback of review row R38. The route of the touched nets alone
# (flow/eco1_route.tcl, run eco1-1) holds every other net as special wiring, and the router's
# checker does not hold the corner spacing rule between its wiring and special wiring: with
# one held partner net made special again on the routed database, the router's own check no
# longer finds a marker that sign-off's routing check reports. Run eco1-1 therefore left 44
# corner spacing markers. Here every signal net is routed again from global routing on, with
# the flow's own layer adjustments and router settings, while no instance moves: there is no
# repair, no legalisation and no antenna repair (the kit has no diode cell).

set start [expr {[clock milliseconds] / 1000.0}]
proc step {label} {
  puts [format "eco1_full_route: %-16s %7.1f s" $label [expr {[clock milliseconds] / 1000.0 - $::start}]]
}
set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/5_3_eco1.odb
set block [ord::get_db_block]

# Placement as the ECO left it: remember every instance's origin and orientation.
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list {*}[$inst getOrigin] [$inst getOrient]]
}

# Every signal net loses its wiring and guides. Supply nets are special and keep theirs.
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  $net clearGuides
}
puts "eco1_full_route: wiring of $cleared signal nets removed"
step clear

# the flow's global route (flow/config.mk, flow/global_route_layers.tcl)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/5_4_eco1_congestion.rpt \
  -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
step global_route

# the flow's detailed route
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco1_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/5_4_eco1_maze.log -droute_end_iter 64 -verbose 1 \
  -drc_report_iter_step 5
set violations [detailed_route_num_drvs]
step detailed_route
if {$violations} {
  write_db $::env(RESULTS_DIR)/5_4_eco1_route_failed.odb
  error "eco1_full_route: $violations router violations remain"
}

# no instance moved
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    lappend moved "$name (new)"
  } elseif {[dict get $placed $name] ne [list {*}[$inst getOrigin] [$inst getOrient]]} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "eco1_full_route: instances moved or added: [join [lrange $moved 0 19] {, }]"
}

global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco1_antennas.txt
if {![design_is_routed]} {
  error "eco1_full_route: the design has unrouted nets"
}
write_db $::env(RESULTS_DIR)/5_4_routed.odb
step write_db

set report [open $::env(REPORTS_DIR)/5_4_eco1_route.txt w]
puts $report "method: every signal net routed again, placement frozen (review row R38)"
puts $report "signal nets whose wiring was removed: $cleared"
puts $report "instances moved or added by the route: 0"
puts $report "router violations at the end: $violations"
puts $report [format "wall time %.0f s" [expr {[clock milliseconds] / 1000.0 - $::start}]]
close $report
