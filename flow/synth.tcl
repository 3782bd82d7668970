# Makalu-L1D synthesis for ASAP7, run by the flow's Yosys
yosys -import

set top $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_FILES)

# design
set parameters {}
dict for {name value} $::env(VERILOG_TOP_PARAMS) {
  lappend parameters -G $name=$value
}
read_slang --top $top --ignore-assertions -D SYNTHESIS {*}$parameters {*}$::env(VERILOG_FILES)
setattr -unset init
hierarchy -check -top $top

# generic synthesis
set synth_args [list {*}$::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top $top -flatten -run :fine {*}$synth_args
synth -top $top -run fine: {*}$synth_args
opt -purge

# Registers take the name of the signal they drive, so that they keep their RTL names in
# the netlist for equivalence and scan.
splitnets
yosys rename -wire {t:$_*DFF*}

# dont_use list
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}

# flops from the first threshold voltage only, DFFHQNx1 class
set flop_library [lsearch -inline -glob $::env(LIB_FILES) "*_SEQ_$::env(PRIMARY_VT)_*"]
dfflibmap -liberty $flop_library {*}$dont_use
opt

# logic, mapped for delay at the core clock
setundef -zero
set libraries {}
foreach library $::env(LIB_FILES) {
  lappend libraries -liberty $library
}
set constraints $::env(OBJECTS_DIR)/abc.constr
set constraint_file [open $constraints w]
puts $constraint_file "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraint_file "set_load $::env(ABC_LOAD_IN_FF)"
close $constraint_file
abc -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$libraries {*}$dont_use \
  -constr $constraints -D $::env(ABC_CLOCK_PERIOD_IN_PS)

splitnets
opt_clean -purge

# ties and feedthrough buffers
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports
tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$libraries
check -assert -mapped

write_verilog -nohex -nodec $results/1_2_yosys.v
