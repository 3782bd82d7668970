# Global-route slack, clock tree and area
source [file join [file dirname [info script]] stage_report.tcl]
stage_report 5_1_grt

# congestion map over the placed cells
gui::show [format {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -width 1600 %s
} $::env(REPORTS_DIR)/5_1_grt_congestion.png] false
