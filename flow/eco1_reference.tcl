# Yosys: the released final drop's RTL through the flow's generic synthesis, with the signals
# that the ECO gates kept, for flow/eco1_locate.py. Registers take the names that the flow's
# synthesis gives them.
yosys -import

read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_FILES)
read_slang --top makalu_l1d --ignore-assertions -D SYNTHESIS -G WAYS=$::env(WAYS) {*}$::env(REFERENCE_FILES)
setattr -unset init
hierarchy -check -top makalu_l1d

setattr -set keep 1 makalu_scheduler*/w:store_answer

set synth_args [list -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top makalu_l1d -flatten -run :fine {*}$synth_args
synth -top makalu_l1d -run fine: {*}$synth_args
opt -purge
splitnets
yosys rename -wire {t:$_*DFF*}
techmap
opt_clean
write_json $::env(REFERENCE_JSON)
