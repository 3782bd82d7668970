# Macro clock pins back on the register tree, then timing repaired against the built tree
source [file join [file dirname [info script]] stage_report.tcl]
set block [ord::get_db_block]

# constraints again, with propagated clocks and port budgets counted from the tree
set ::clock_tree_built 1
source $::env(FUNC_SDC)
estimate_parasitics -placement

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_input_of {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL"} {
    return $clock_pin
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

# clock arrival at a pin at the fast corner, in seconds, or empty where none is found
proc fast_arrival {iterm} {
  sta::worst_slack_cmd max
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} {
    return ""
  }
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    if {[dict exists $corners fast]} {
      return [dict get $corners fast]
    }
  }
  return ""
}

# the clock net that most of a macro's input registers hang on
proc launching_clock_net {inst} {
  set counts {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [driver_of $net]
      if {$driver eq ""} {
        break
      }
      set source [$driver getInst]
      set clock_pin [$source findITerm CLK]
      if {$clock_pin ne "NULL"} {
        dict incr counts [[$clock_pin getNet] getName]
        break
      }
      if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} {
        break
      }
      set net [[clock_input_of $source] getNet]
    }
  }
  set best ""
  set most 0
  dict for {name count} $counts {
    if {$count > $most} {
      set best $name
      set most $count
    }
  }
  return $best
}

# a point 3 um outside the macro edge nearest to its pin, for the pin's buffer
proc beside_pin {inst pin buffer} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  lassign [$pin getAvgXY] found x y
  set gap [expr {3 * $dbu}]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set distances [list \
    [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
    [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
  set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
  switch $nearest {
    0 { return [list [expr {[$box xMin] - $gap - $width}] $y] }
    1 { return [list [expr {[$box xMax] + $gap}] $y] }
    2 { return [list $x [expr {[$box yMin] - $gap - $height}]] }
    3 { return [list $x [expr {[$box yMax] + $gap}]] }
  }
}

set buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set macro_index 0

# Each macro goes on the lowest net of the tree that is not behind a clock gate and is at
# least MACRO_CLOCK_ADVANCE ps ahead of its input registers at the fast corner, which covers
# most of its 50 ps input hold.
set advance [expr {$::env(MACRO_CLOCK_ADVANCE) * 1e-12}]
dict for {name original} $::macro_clock_nets {
  set inst [$block findInst $name]
  set leaf_name [launching_clock_net $inst]
  if {$leaf_name eq ""} {
    utl::warn FLW 941 "No input register found for macro $name, left on net $original."
    [$inst findITerm clk] connect [$block findNet $original]
    continue
  }

  # nets from the leaf up to the clock port, each with the pin through which the chain enters it
  set net [$block findNet $leaf_name]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      break
    }
  }
  set nets [list $net]
  set pins [list $iterm]
  set lowest 0
  while {[set driver [driver_of $net]] ne ""} {
    set source [$driver getInst]
    set input [clock_input_of $source]
    set net [$input getNet]
    lappend nets $net
    lappend pins $input
    if {[string match ICG* [[$source getMaster] getName]]} {
      set lowest [expr {[llength $nets] - 1}]
    }
  }

  set leaf_arrival [fast_arrival [lindex $pins 0]]
  set chosen [expr {[llength $nets] - 1}]
  set gained ""
  for {set level $lowest} {$level < [llength $nets]} {incr level} {
    set arrival [fast_arrival [lindex $pins $level]]
    if {$leaf_arrival eq "" || $arrival eq ""} {
      utl::warn FLW 943 "No clock arrival on net [[lindex $nets $level] getName], macro $name goes one stage above its gate."
      set chosen [expr {min($lowest + 1, [llength $nets] - 1)}]
      break
    }
    set gained [expr {($leaf_arrival - $arrival) * 1e12}]
    if {$gained >= $::env(MACRO_CLOCK_ADVANCE)} {
      set chosen $level
      break
    }
  }
  # Each macro clock pin loads 25 fF, as much as the rest of a branch net. Hung on the net
  # directly, two tag macros slowed the east branch of the register tree by about 60 ps, and
  # the load return registers behind it missed the port skew limit (run signoff-2). So each
  # macro gets a buffer of its own beside its clock pin, and goes one stage higher while the
  # buffer's delay leaves it less than the advance ahead.
  set clock_pin [$inst findITerm clk]
  set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$macro_index"]
  set macro_net [odb::dbNet_create $block "macro_clock_$macro_index"]
  incr macro_index
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $nets $chosen]
  [$buffer findITerm Y] connect $macro_net
  $clock_pin connect $macro_net
  $buffer setLocation {*}[beside_pin $inst $clock_pin $buffer]
  $buffer setPlacementStatus PLACED

  while 1 {
    estimate_parasitics -placement
    set gained [expr {($leaf_arrival - [fast_arrival $clock_pin]) * 1e12}]
    if {$gained >= $::env(MACRO_CLOCK_ADVANCE) || $chosen == [llength $nets] - 1} {
      break
    }
    incr chosen
    [$buffer findITerm A] connect [lindex $nets $chosen]
  }
  set net [lindex $nets $chosen]
  utl::info FLW 942 "Macro $name behind [$buffer getName] on net [$net getName], $chosen stages above $leaf_name, [format %.1f $gained] ps ahead at the fast corner."
}
estimate_parasitics -placement

# the clock gate whose tree a register hangs on, or empty for the free tree
proc gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[set driver [driver_of $net]] ne ""} {
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} {
      return $source
    }
    set net [[clock_input_of $source] getNet]
  }
  return ""
}

# The evict_data registers hang on a gated tree that the tree builder balanced coarsely,
# 51.5 ps ahead of the clk mean at SS against the 52 ps that port registers may stand off
# (cts-4). A gate whose port registers stand more than three quarters of that ahead gets
# one more buffer of the tree after it. The window is 5% of the loaded clk period.
sta::worst_slack_cmd max
set mean [mean_clock_arrival clk slow]
set early_limit [expr {0.75 * 0.05 * [[sta::find_clock clk] period] * 1e12}]
set early_gates {}
set delay_index 0
foreach group {req st ld fill evict} {
  foreach register [port_registers $group] {
    set inst [sta::sta_to_db_inst $register]
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins [get_full_name $register]/CLK] vertices] 0] rise]
    if {![dict exists $arrivals clk slow]} {
      continue
    }
    set offset [expr {[dict get $arrivals clk slow] * 1e12 - $mean}]
    set gate [gate_of $inst]
    if {$offset < -$early_limit && $gate ne ""} {
      dict set early_gates [$gate getName] $gate
    }
  }
}
dict for {name gate} $early_gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  lassign [[$gate findITerm GCLK] getAvgXY] found x y
  insert_buffer -net [get_nets [$gated_net getName]] -buffer_cell $::env(CTS_BUF_LIST) \
    -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
    -buffer_name "port_delay_buffer_$delay_index"
  incr delay_index
  utl::info FLW 944 "Delayed the tree of gate $name by one buffer: its port registers stood more than [format %.1f $early_limit] ps ahead of the clk mean."
}
estimate_parasitics -placement

# setup, then hold, at the slow and fast corners
repair_timing_helper -setup

# Hold repair may use the kit's delay cells, which the platform bars along with the other
# xp cells. One delay cell stands for two or three buffers, and most hold paths are scan
# connections in the crowded channels.
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing_helper -hold
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

stage_report 4_cts
