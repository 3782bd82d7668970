# ECO 1 netlist change on the final drop's routed database: the CTRL[3] merge disable
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_start.odb 5_3_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(REPORTS_DIR)/5_3_eco1.txt w]

# nets that carry the RTL signals to gate, and the mapped patch logic
source $::env(ECO1_LOCATED)
source $::env(ECO1_CELLS)

proc register {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    set base [regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] {}]
    if {$base eq $name} {
      return $inst
    }
  }
  error "no register $name in the routed database"
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc named_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the routed database"
  }
  return $net
}

# The net inside a port's buffer: the output of an input port's only buffer, or the input of
# an output port's driving buffer.
proc port_inside {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
      return [pin_net $inst Y]
    }
    if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
      return [pin_net $inst A]
    }
  }
  return $net
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc new_cell {master name} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "could not create $name ($master)"
  }
  lappend ::eco_new_cells $cell
  return $cell
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::eco_touched_nets [$net getName] $net
}

# Every input pin on net moves to replacement, except the pins of keep.
proc move_loads {net replacement keep} {
  dict set ::eco_touched_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [lsearch -exact $keep [$iterm getInst]] >= 0} {
      continue
    }
    connect [$iterm getInst] [[$iterm getMTerm] getName] $replacement
  }
}

set eco_new_cells {}
set eco_touched_nets {}
set start_cells [llength [$block getInsts]]

# existing registers
set address_held [register regs.address_held]
set data_held [register regs.data_held]
set address_is_ctrl [register regs.address_is_ctrl]
set data_strobe [register regs.data_strobe]
set data_bit2 [register {regs.data_bits[2]}]
set counter_enable [register counter_enable]
set opening [register scheduler.opening]
set take_picked [register scheduler.take_picked]
set read_data3 [register {axi_rdata[3]}]
set read_data8 [register {axi_rdata[8]}]

# New flops are scan flops of the kind that the flow's scan swap makes, each on the clock
# leaf and scan enable of a flop of its chain, and put into the chain just ahead of it.
proc new_flop {name neighbour} {
  set name [string map {[ \\[ ] \\]} $name]
  set flop [new_cell [[$neighbour getMaster] getName] $name]
  connect $flop CLK [pin_net $neighbour CLK]
  connect $flop SE [pin_net $neighbour SE]
  connect $flop SI [pin_net $neighbour SI]
  set out [new_net "${name}_qn"]
  connect $flop QN $out
  connect $neighbour SI $out
  return $flop
}

set data_bit3 [new_flop {regs.data_bits[3]$_DFFE_PP_} $data_bit2]
set merge_disable [new_flop {merge_disable$_SDFFE_PN0P_} $counter_enable]
set merge_off [new_flop {merge_off$_DFFE_PP_} $opening]

# axi_wdata[3] reached no cell, so it gets an input buffer like its neighbours
set wdata3_buffer [new_cell BUFx2_ASAP7_75t_L eco1_wdata3_buffer]
connect $wdata3_buffer A [[$block findBTerm {axi_wdata[3]}] getNet]
set wdata3 [new_net eco1_wdata3]
connect $wdata3_buffer Y $wdata3

# the gated nets: the inverted store answer and the four record compares of a store
proc located {signal} {
  set nets {}
  foreach form {equal inverse} {
    foreach name [set ::eco_${form}($signal)] {
      if {[string match "1'b*" $name]} {
        continue
      }
      lappend nets $form [named_net $name]
    }
  }
  if {![llength $nets]} {
    error "no net of the routed database carries $signal"
  }
  return $nets
}

# A located net driven by a buffer or inverter from another located net of the same signal
# follows its gated source, so only the sources are gated.
proc located_sources {signal} {
  set nets [located $signal]
  set names {}
  foreach {form net} $nets {
    lappend names [$net getName]
  }
  set sources {}
  foreach {form net} $nets {
    set source 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set input [pin_net [$iterm getInst] A]
        if {[lsearch -exact $names [$input getName]] >= 0} {
          set source 0
        }
      }
    }
    if {$source} {
      lappend sources $form $net
    }
  }
  return $sources
}

proc equal_net {signal} {
  foreach {form net} [located $signal] {
    if {$form eq "equal"} {
      return $net
    }
  }
  error "no net of the routed database equals $signal"
}

set answer_sources [located_sources scheduler.store_answer]
if {[llength $answer_sources] != 2 || [lindex $answer_sources 0] ne "inverse"} {
  error "the inverted store answer is not one net: $answer_sources"
}
set answer_n [lindex $answer_sources 1]

# patch inputs and outputs
set patch_nets [dict create \
  reg_rst_n [port_inside reg_rst_n] \
  wvalid [port_inside axi_wvalid] \
  wready [port_inside axi_wready] \
  wdata3 $wdata3 \
  data3_qn [pin_net $data_bit3 QN] \
  address_held_qn [pin_net $address_held QN] \
  data_held_qn [pin_net $data_held QN] \
  address_is_ctrl_qn [pin_net $address_is_ctrl QN] \
  data_strobe_qn [pin_net $data_strobe QN] \
  ctrl3_qn [pin_net $merge_disable QN] \
  arvalid [port_inside axi_arvalid] \
  arready [port_inside axi_arready] \
  rdata3_released [pin_net $read_data3 D] \
  rdata8_released [pin_net $read_data8 D] \
  opening_next [pin_net $opening D] \
  take_next [pin_net $take_picked D] \
  merge_off_qn [pin_net $merge_off QN] \
  request_write [equal_net request_stage.request_write] \
  answer_n $answer_n]
for {set bit 0} {$bit < 12} {incr bit} {
  dict set patch_nets "araddr\[$bit\]" [port_inside "axi_araddr\[$bit\]"]
}
foreach output {data3_next ctrl3_next rdata3_next rdata8_next merge_off_next answer_n_gated match_keep match_drop} {
  dict set patch_nets $output [new_net eco1_$output]
}

# The clk copy takes CTRL[3] from reg_clk, whose flops are clocked about 170 ps ahead of the
# clk leaves at the slow corner, so the crossing needs delay for hold, as the released enables
# have (three HB4 cells on write_grouping_enable). One delay cell starts the chain here, and
# more join it after placement until hold is met.
set hold_master HB4xp67_ASAP7_75t_R
set hold_cells [list [new_cell $hold_master eco1_hold_0]]
connect [lindex $hold_cells 0] A [dict get $patch_nets ctrl3_qn]
dict set patch_nets ctrl3_delayed_qn [new_net eco1_ctrl3_delayed_qn]
connect [lindex $hold_cells 0] Y [dict get $patch_nets ctrl3_delayed_qn]

# The patch cells. Their inputs connect first, so that the gated nets can then move their
# loads past them.
set patch_cells {}
foreach entry $eco_patch_cells {
  lassign $entry master name pins
  set cell [new_cell $master $name]
  lappend patch_cells $cell
  foreach {pin net_name} $pins {
    if {![dict exists $patch_nets $net_name]} {
      dict set patch_nets $net_name [new_net eco1_$net_name]
    }
    connect $cell $pin [dict get $patch_nets $net_name]
  }
}

# flop inputs and the released read data terms
connect $data_bit3 D [dict get $patch_nets data3_next]
connect $merge_disable D [dict get $patch_nets ctrl3_next]
connect $merge_off D [dict get $patch_nets merge_off_next]
connect $read_data3 D [dict get $patch_nets rdata3_next]
connect $read_data8 D [dict get $patch_nets rdata8_next]

# gated answer
move_loads $answer_n [dict get $patch_nets answer_n_gated] $patch_cells

# Gated record compares. The netlist shares the two halves of each record's compare among
# the cells that use it, so the halves are gated, at the inputs of the gate that joins them:
# an active-high half (into an AND or a NAND) is ANDed with match_keep, and an active-low
# half (into an OR or a NOR) is ORed with match_drop.
set match_gates 0
for {set record 0} {$record < 4} {incr record} {
  foreach {form net} [located_sources "held_lines.request_match\[$record\]"] {
    set join {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set join [$iterm getInst]
      }
    }
    set master [[$join getMaster] getName]
    if {[regexp {^N?AND} $master]} {
      set polarity high
    } elseif {[regexp {^N?OR} $master]} {
      set polarity low
    } else {
      error "the compare of record $record ends in $master, which is neither an AND nor an OR"
    }
    foreach iterm [$join getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set half [$iterm getNet]
      set gate [new_cell [expr {$polarity eq "high" ? "AND2x2_ASAP7_75t_L" : "OR2x2_ASAP7_75t_L"}] eco1_match_gate_$match_gates]
      set gated [new_net eco1_match_gated_$match_gates]
      move_loads $half $gated {}
      connect $gate A $half
      connect $gate B [dict get $patch_nets [expr {$polarity eq "high" ? "match_keep" : "match_drop"}]]
      connect $gate Y $gated
      incr match_gates
    }
  }
}
puts $report "record compare halves gated: $match_gates"

# Placement. Every new cell goes into the free or filler sites nearest the pins it connects,
# and no placed cell other than filler moves.
proc filler {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc anchor {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$peer getLocation] px py
      incr x $px
      incr y $py
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      incr x [$box xCenter]
      incr y [$box yCenter]
      incr count
    }
  }
  if {!$count} {
    error "[$inst getName] has no placed neighbour"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# occupied spans and filler cells of each row, by the row's lower edge
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows {}
foreach row [$block getRows] {
  dict set rows [[$row getBBox] yMin] $row
}
set taken {}
set fillers {}
set first_row [lindex [dict keys $rows] 0]
proc rows_of {box} {
  global rows row_height first_row
  set first $first_row
  set y [expr {$first + (([$box yMin] - $first + $row_height - 1) / $row_height) * $row_height}]
  set covered {}
  for {} {$y < [$box yMax]} {incr y $row_height} {
    if {[dict exists $rows $y]} {
      lappend covered $y
    }
  }
  return $covered
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  foreach y [rows_of $box] {
    if {[filler $inst]} {
      dict lappend fillers $y $inst
    } else {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach y [rows_of $box] {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

set removed_fillers 0

proc place_near {inst} {
  global block rows taken fillers site_width row_height removed_fillers
  lassign [anchor $inst] ax ay
  set width [[$inst getMaster] getWidth]
  set best {}
  for {set reach 4} {$reach <= 256 && ![llength $best]} {set reach [expr {$reach * 2}]} {
    dict for {y row} $rows {
      if {abs($y - $ay) > $reach * $row_height} {
        continue
      }
      set row_box [$row getBBox]
      set low [expr {max([$row_box xMin], $ax - $reach * $row_height)}]
      set high [expr {min([$row_box xMax], $ax + $reach * $row_height)}]
      set spans {}
      if {[dict exists $taken $y]} {
        set spans [lsort -integer -index 0 [dict get $taken $y]]
      }
      set x [$row_box xMin]
      foreach span [concat $spans [list [list [$row_box xMax] [$row_box xMax]]]] {
        lassign $span start end
        # the free stretch from x to start, cut to the window, on the site grid
        set from [expr {max($x, $low)}]
        set from [expr {[$row_box xMin] + (($from - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
        set to [expr {min($start, $high)}]
        if {$to - $from >= $width} {
          set spot [expr {min(max($ax - $width / 2, $from), $to - $width)}]
          set spot [expr {[$row_box xMin] + (($spot - [$row_box xMin]) / $site_width) * $site_width}]
          if {$spot < $from} {
            incr spot $site_width
          }
          if {$spot + $width <= $to} {
            set distance [expr {abs($spot + $width / 2 - $ax) + abs($y - $ay)}]
            if {![llength $best] || $distance < [lindex $best 0]} {
              set best [list $distance $spot $y [$row getOrient]]
            }
          }
        }
        set x [expr {max($x, $end)}]
      }
    }
  }
  if {![llength $best]} {
    error "no free sites near [$inst getName]"
  }
  lassign $best distance x y orient

  # fillers under the new cell give way
  set kept {}
  set here {}
  if {[dict exists $fillers $y]} {
    set here [dict get $fillers $y]
  }
  foreach other $here {
    set box [$other getBBox]
    if {[$box xMax] > $x && [$box xMin] < $x + $width} {
      odb::dbInst_destroy $other
      incr removed_fillers
    } else {
      lappend kept $other
    }
  }
  dict set fillers $y $kept
  dict lappend taken $y [list $x [expr {$x + $width}]]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $distance
}

foreach cell $eco_new_cells {
  set distance [place_near $cell]
  lassign [$cell getLocation] x y
  puts $report [format "placed %-36s %-24s at (%.3f, %.3f), %.1f um from its pins' centre" \
    [$cell getName] [[$cell getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$distance / 1000.0}]]
}

# Hold of the crossing on placement parasitics, which read a few ps from the routed
# extraction, so the chain grows until 20 ps are left at both corners.
set_propagated_clock [all_clocks]
set copy_pin [get_pins "merge_off\$_DFFE_PP_/D"]
proc copy_hold {} {
  global copy_pin
  estimate_parasitics -placement
  set worst 1e9
  foreach scene {slow fast} {
    set path [lindex [find_timing_paths -to $copy_pin -path_delay min -scenes $scene -group_path_count 1] 0]
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
set hold_slack [copy_hold]
while {$hold_slack < 20 && [llength $hold_cells] < 10} {
  set head [lindex $hold_cells 0]
  set cell [new_cell $hold_master eco1_hold_[llength $hold_cells]]
  set link [new_net eco1_hold_net_[llength $hold_cells]]
  connect $cell A [dict get $patch_nets ctrl3_qn]
  connect $cell Y $link
  connect $head A $link
  set hold_cells [linsert $hold_cells 0 $cell]
  place_near $cell
  set hold_slack [copy_hold]
}
puts $report [format "delay cells from CTRL\[3\] to its clk copy: %d, hold slack on placement parasitics %.1f ps" \
  [llength $hold_cells] $hold_slack]
if {$hold_slack < 20} {
  error "hold of the clk copy of CTRL\[3\] is not met with [llength $hold_cells] delay cells"
}

# The cut fillers leave gaps next to the new cells, which filler cells close again.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

puts $report "cells added: [llength $eco_new_cells], filler cells removed: $removed_fillers, cells in the database: $start_cells before, [llength [$block getInsts]] after"
set touched [lsort [dict keys $eco_touched_nets]]
puts $report "nets touched: [llength $touched]"
puts $report "  [join $touched "\n  "]"
set touched_file [open $::env(RESULTS_DIR)/5_3_eco1_nets.txt w]
puts $touched_file [join $touched \n]
close $touched_file
set cells_file [open $::env(RESULTS_DIR)/5_3_eco1_cells.txt w]
foreach cell $eco_new_cells {
  puts $cells_file [$cell getName]
}
close $cells_file
close $report

orfs_write_db $::env(RESULTS_DIR)/5_3_eco1.odb
