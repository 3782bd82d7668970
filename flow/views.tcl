# Hand-off views of the final database at the one corner in CORNERS
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)
set views $::env(VIEWS_DIR)

# ASAP7 has one extraction rule set, so both corners carry the same parasitics.
read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
file copy -force $::env(RESULTS_DIR)/6_final.spef $views/makalu_l1d_$corner.spef

# Functional constraints without the port drivers, which the timing model would otherwise count
# into every arc.
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
set constraints [read [open $::env(FUNC_SDC)]]
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
eval $constraints

write_timing_model -scene $corner -library_name makalu_l1d_$corner $views/makalu_l1d_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/makalu_l1d.lef
}
