# Routed design at both corners on extracted parasitics, router markers and a picture
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(RESULTS_DIR)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# The flow's own report reads the SPEF for one corner only, so it is read here for each.
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
source [file join [file dirname [info script]] stage_report.tcl]
stage_report 6_final

# router markers and antennas
set markers 0
if {[file exists $::env(REPORTS_DIR)/5_route_drc.rpt]} {
  set markers [regexp -all -line {^violation type} [read [open $::env(REPORTS_DIR)/5_route_drc.rpt]]]
}
set report [open $::env(REPORTS_DIR)/6_final_summary.txt a]
puts $report "router markers $markers"
close $report
check_antennas -report_file $::env(REPORTS_DIR)/6_final_antennas.log

# picture of the routed layout
gui::show [format {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -width 1600 %s
} $::env(REPORTS_DIR)/6_final.png] false
