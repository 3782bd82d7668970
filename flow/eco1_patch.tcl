# Yosys: the ECO 1 patch logic mapped to the kit's cells, as the flow's synthesis maps logic
yosys -import

read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_FILES)
read_verilog $::env(PATCH_VERILOG)
synth -top eco1_patch -flatten

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}
set libraries {}
foreach library $::env(LIB_FILES) {
  lappend libraries -liberty $library
}
abc {*}$libraries {*}$dont_use -D 500
opt_clean -purge
stat {*}$libraries
check -assert -mapped
write_json $::env(PATCH_JSON)
