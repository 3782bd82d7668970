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

# Late port registers get a branch of their own. The load return registers at the east edge
# hang on leaves at the far end of level-3 nets up to 53 um long, and stood up to 55 ps after
# the clk mean at SS at global route against a limit of 46.9 ps (run grade-2), 17 ps more
# than the tree builder's estimate. Each such leaf buffer is moved off its level-3 net onto a
# new buffer beside it, driven from the net above, so the long level-3 wire leaves its path.
source [file join [file dirname [info script]] stage_report.tcl]

proc grade_driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set late_limit [expr {$::env(PORT_REGISTER_LATE_PS) * 1e-12}]
set clk_mean_seconds [expr {[mean_clock_arrival clk slow] * 1e-12}]
set late_leaves {}
foreach group {req st ld fill evict} {
  foreach register [port_registers $group] {
    set pin [get_pins [get_full_name $register]/CLK]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals clk slow] || [dict get $arrivals clk slow] - $clk_mean_seconds < $late_limit} {
      continue
    }
    set leaf_net [[[sta::sta_to_db_inst $register] findITerm CLK] getNet]
    set leaf_driver [grade_driver_of $leaf_net]
    if {$leaf_driver eq "" || ![string match BUF* [[[$leaf_driver getInst] getMaster] getName]]} {
      continue
    }
    dict set late_leaves [[$leaf_driver getInst] getName] [$leaf_driver getInst]
  }
}

# one new buffer for the late leaves of each level-3 buffer, at their centre
set branches {}
dict for {name leaf} $late_leaves {
  set parent_driver [grade_driver_of [[$leaf findITerm A] getNet]]
  if {$parent_driver eq ""} {
    continue
  }
  dict lappend branches [[$parent_driver getInst] getName] $leaf
}
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set branch_index 0
dict for {name leaves} $branches {
  set parent [$block findInst $name]
  set source_net [[$parent findITerm A] getNet]
  set x 0
  set y 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    incr x $leaf_x
    incr y $leaf_y
  }
  set count [llength $leaves]
  set buffer [odb::dbInst_create $block $buffer_master "port_branch_buffer_$branch_index"]
  set branch_net [odb::dbNet_create $block "port_branch_$branch_index"]
  $branch_net setSigType CLOCK
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $branch_net
  foreach leaf $leaves {
    set input [$leaf findITerm A]
    $input disconnect
    $input connect $branch_net
  }
  $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 951 "Moved $count late port register leaves from under $name onto [$buffer getName]."
  incr branch_index
}
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_tree_repair.tcl]
