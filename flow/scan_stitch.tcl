# Sixteen scan chains stitched by location, one clock each
# Chains 0 to 14 take the clk flops, one strip of the core each from west to east, running
# south down the strip's west half and back north up its east half. Chain 15 takes the reg_clk
# flops. SDFH has only QN, so every stage inverts.
global block dbu
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# clock port behind a clock pin, through clock gates and repeaters
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[is_repeater $source]} {
      set net [[input_of $source] getNet]
    } else {
      break
    }
  }
  utl::error FLW 921 "No clock port found for [$inst getName]."
}

# flops whose D comes straight from a flop of the other clock, the first stage of a synchronizer
proc is_first_stage {inst clock} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set source [$driver getInst]
    if {[string match SDFH* [[$source getMaster] getName]]} {
      return [expr {[clock_of $source] ne $clock}]
    }
    if {![is_repeater $source]} {
      return 0
    }
    set net [[input_of $source] getNet]
  }
  return 0
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]]
}

# boustrophedon over slabs of four rows, southward or northward
proc snake {insts direction} {
  global dbu
  set slab [expr {2 * 4 * 0.27 * $dbu}]
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set row [expr {int($y / $slab)}]
    if {$direction eq "south"} {
      set row [expr {-$row}]
    }
    if {$row % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $row $x $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc by_x {insts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [center $inst] 0] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

# flops by clock
set flops [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend flops [clock_of $inst] $inst
  }
}
if {[lsort [dict keys $flops]] ne {clk reg_clk}} {
  utl::error FLW 922 "Scan flops on clocks [dict keys $flops], expected clk and reg_clk."
}

# chains
set chains {}
set clk_flops [by_x [dict get $flops clk]]
set count [llength $clk_flops]
for {set chain 0} {$chain < 15} {incr chain} {
  set strip [lrange $clk_flops [expr {$chain * $count / 15}] [expr {($chain + 1) * $count / 15 - 1}]]
  set half [expr {[llength $strip] / 2}]
  set west [snake [lrange $strip 0 [expr {$half - 1}]] south]
  set east [snake [lrange $strip $half end] north]
  lappend chains [list clk [concat $west $east]]
}
lappend chains [list reg_clk [snake [dict get $flops reg_clk] south]]

# A chain must not end on a synchronizer's first stage, so such a flop trades places with the
# nearest earlier one that is not.
set checked {}
foreach item $chains {
  lassign $item clock members
  set last [expr {[llength $members] - 1}]
  for {set i $last} {$i >= 0 && [is_first_stage [lindex $members $i] $clock]} {incr i -1} {}
  if {$i < 0} {
    utl::error FLW 923 "Every flop of a $clock chain is a synchronizer's first stage."
  }
  if {$i != $last} {
    set members [concat [lrange $members 0 $i-1] [lrange $members $i+1 end] [list [lindex $members $i]]]
  }
  lappend checked [list $clock $members]
}

# scan_out ports are tied low until now
proc free_output {bterm} {
  set net [$bterm getNet]
  set driver [driver_of $net]
  $bterm disconnect
  if {$driver ne "" && [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [$driver getInst]
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# a buffer at the port, just inside the core below the north pins
proc port_buffer {bterm input output} {
  global block dbu
  set cell BUFx2_ASAP7_75t_L
  set name "[string map {[ _ ] {}} [$bterm getName]]_buffer"
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  $inst setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] \
    [expr {[$core yMax] - [[$inst getMaster] getHeight]}]
  $inst setPlacementStatus PLACED
}

# stitch
set index 0
foreach item $checked {
  lassign $item clock members
  set in [$block findBTerm "scan_in\[$index\]"]
  set previous [odb::dbNet_create $block "scan_in_$index"]
  port_buffer $in [$in getNet] $previous
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set out [$block findBTerm "scan_out\[$index\]"]
  free_output $out
  set out_net [odb::dbNet_create $block "scan_out_$index"]
  $out connect $out_net
  port_buffer $out $previous $out_net
  utl::info FLW 920 "Scan chain $index: [llength $members] flops on $clock."
  incr index
}
