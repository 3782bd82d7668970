# Picture of the ECO 1 revision's routed layout with the ECO's new cells marked
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The new cells are a micron or less wide, so each also gets a label at the size of the
# picture.
set marks {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match eco1_* $name] || [string match merge_* $name] || [string match {regs.data_bits\\\[3\\\]*} $name]} {
    set box [$inst getBBox]
    lappend marks [list $name [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
  }
}
puts "marked cells: [llength $marks]"

gui::show [format {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Misc/Labels" visible true
  foreach mark {%s} {
    lassign $mark name x y
    gui::highlight_inst $name 0
    gui::add_label $x $y "O" center red 20
  }
  save_image -width 800 %s
} $marks $::env(REPORTS_DIR)/6_eco1_cells.png] false
