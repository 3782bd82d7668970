# 1,066 MHz grade: reg_clk's insertion delay brought up to clk's, then the released repair
# The tree builder sizes each clock's tree alone, so the few reg_clk registers are clocked about
# 260 ps ahead of the clk registers at SS (grt of run grade-1). Every path from clk to reg_clk,
# rst_n into the counter reads among them, loses that much of its cycle, and every path back
# needs as much hold delay. A chain of buffers ahead of the reg_clk tree takes up the difference.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
estimate_parasitics -placement
sta::worst_slack_cmd max

# the chain stands beside the tree's root buffer
set port_net [[$block findBTerm reg_clk] getNet]
foreach iterm [$port_net getITerms] {
  lassign [$iterm getAvgXY] found x y
}
set location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]

# Each buffer adds about 15 ps at SS. The chain stops within half a buffer of the clk mean,
# because a later reg_clk costs the paths back to clk as much as an earlier one costs these.
set clk_mean [mean_clock_arrival clk slow]
set index 0
while {[set shortfall [expr {$clk_mean - [mean_clock_arrival reg_clk slow]}]] > 8.0 && $index < 40} {
  insert_buffer -net [get_nets [$port_net getName]] -buffer_cell $::env(REG_CLK_DELAY_CELL) \
    -location $location -buffer_name "reg_clk_delay_$index"
  set port_net [[$block findBTerm reg_clk] getNet]
  incr index
  estimate_parasitics -placement
}
utl::info FLW 950 "reg_clk delayed by $index buffers: its mean register clock arrival at SS is [format %.1f [mean_clock_arrival reg_clk slow]] ps against clk's [format %.1f $clk_mean] ps."

source [file join [file dirname [info script]] clock_tree_repair.tcl]
