# Timing ECO on the routed database, on extracted parasitics at both corners
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_routed.odb 5_route.sdc
source [file join [file dirname [info script]] stage_report.tcl]
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_5_eco.txt w]

# The flow's last repair runs on global-route parasitics, and the router's detours and
# coupling then take up to 10 ps of the hold margin at the fast corner (run signoff-2).
# Repair here reads the same extraction as sign-off, so its margins can be small.
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)

# Extraction leaves the wires in a form that the detailed router reads as open nets, so the
# route is extracted in a session of its own (flow/eco_extract.tcl) and read here.
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/5_4_routed.spef
}

proc worst {delay scene} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
  return [get_property [lindex $paths 0] slack]
}

proc slack_line {label} {
  set line $label
  foreach scene {slow fast} {
    append line [format "  setup %s %+.1f ps  hold %s %+.1f ps" $scene [worst max $scene] $scene [worst min $scene]]
  }
  return $line
}

set_propagated_clock [all_clocks]
puts $report [slack_line "routed "]

# Setup first by threshold swaps alone. The kit's L, R and SL flavours of a cell share one
# footprint and pin shapes, so a swap to SL needs no placement or routing change.
proc swap_to_slvt {margin} {
  set swapped 0
  for {set round 0} {$round < 20} {incr round} {
    set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 50 -endpoint_path_count 1 -slack_max $margin]
    if {![llength $paths]} {
      break
    }
    set changed 0
    foreach path $paths {
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell eq ""} {
          continue
        }
        set master [get_property $cell ref_name]
        if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavour]} {
          continue
        }
        set twin [get_lib_cells -quiet */${stem}SL]
        if {$twin eq ""} {
          continue
        }
        replace_cell $cell [lindex $twin 0]
        incr changed
      }
    }
    incr swapped $changed
    if {!$changed} {
      break
    }
  }
  return $swapped
}

set setup_swaps 0
if {[worst max slow] < $setup_margin} {
  set setup_swaps [swap_to_slvt $setup_margin]
  puts $report "threshold swaps to SL for setup: $setup_swaps"
}

# Slew by the same swaps: the driver of a net with a pin over the limit goes to its SL twin,
# which has the same footprint and a stronger output. The routed bank had one such pin, 5.5 ps
# over after extraction, where global routing had seen none (run signoff-4).
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc swap_slew_drivers {} {
  set block [ord::get_db_block]
  set swapped 0
  for {set round 0} {$round < 5} {incr round} {
    set changed 0
    foreach pin [slew_violators] {
      set slash [string last / $pin]
      set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      }
      if {$inst eq "NULL"} {
        utl::warn FLW 962 "No instance for the slew violator $pin."
        continue
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set cell [$driver getInst]
        if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$cell getMaster] getName] -> stem]} {
          continue
        }
        set twin [[ord::get_db] findMaster ${stem}SL]
        if {$twin ne "NULL" && [$cell swapMaster $twin]} {
          incr changed
        }
      }
    }
    incr swapped $changed
    if {!$changed} {
      break
    }
  }
  return $swapped
}

set slew_pins [llength [slew_violators]]
if {$slew_pins} {
  set slew_swaps [swap_slew_drivers]
  puts $report "pins over the slew limit: $slew_pins, drivers swapped to SL: $slew_swaps, pins over after: [llength [slew_violators]]"
}

# Hold by the opposite swaps: cells on the data path of a hold miss at FF go to their slower
# twin (SL to L, L to R), and a swap stays only if setup at SS and slew stay met. This needs
# no route either, where a hold buffer starts the router afresh on the whole bank.
proc swap_for_hold {hold_margin setup_margin} {
  set swapped 0
  set tried {}
  for {set round 0} {$round < 10} {incr round} {
    set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -slack_max $hold_margin]
    if {![llength $paths]} {
      break
    }
    set changed 0
    foreach path $paths {
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell eq "" || [dict exists $tried [get_full_name $cell]]} {
          continue
        }
        dict set tried [get_full_name $cell] 1
        set master [get_property $cell ref_name]
        if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} {
          continue
        }
        set twin [get_lib_cells -quiet */${stem}[dict get {SL L L R} $flavour]]
        if {$twin eq ""} {
          continue
        }
        set slews [llength [slew_violators]]
        replace_cell $cell [lindex $twin 0]
        if {[worst max slow] < $setup_margin || [llength [slew_violators]] > $slews} {
          replace_cell $cell [lindex [get_lib_cells */$master] 0]
        } else {
          incr changed
        }
      }
    }
    incr swapped $changed
    if {!$changed} {
      break
    }
  }
  return $swapped
}

set hold_misses 0
foreach scene {slow fast} {
  if {[worst min $scene] < $hold_margin} {
    set hold_misses 1
  }
}
if {$hold_misses} {
  set hold_swaps [swap_for_hold $hold_margin $setup_margin]
  puts $report "threshold swaps to slower twins for hold: $hold_swaps"
}

set needs_hold 0
set needs_setup 0
foreach scene {slow fast} {
  if {[worst min $scene] < $hold_margin} {
    set needs_hold 1
  }
  if {[worst max $scene] < $setup_margin} {
    set needs_setup 1
  }
}

# What threshold swaps leave is repaired by sizing and hold buffers, which the router must
# then connect.
if {$needs_hold || $needs_setup} {
  # cells that the repair adds or resizes are the only ones that may move
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  remove_fillers

  # Setup is repaired by sizing and threshold swaps alone. Rebuffering and buffer removal
  # read global routes, which a routed database no longer holds, and stopped on that.
  global_route -start_incremental
  if {$needs_setup} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffering -skip_buffer_removal -skip_gate_cloning
  }
  if {$needs_hold} {
    set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
    set_dont_use $hold_cells
  }

  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      incr changed
    } elseif {![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus LOCKED
    }
  }
  puts $report "cells added or resized: $changed"

  # A resized cell can be too wide for its gap between locked neighbours. Then the
  # neighbours move too, and their nets are routed again with the rest.
  if {[catch {detailed_placement} message]} {
    utl::warn FLW 961 "Legalisation around locked cells failed, so every cell may move: $message"
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
    }
    detailed_placement
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # nets of new, resized and moved cells lose their wires and are routed again
  set nets {}
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  puts $report "cells new, resized or moved: $moved, nets routed again: [dict size $nets]"
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

  # A fresh router session can find no access point for a pin on a net that was not touched
  # (DRT-1231, run signoff-3). The nets of that pin's cell then lose their wires as well, and
  # the router starts again.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$attempt == 4 || ![regexp {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $output -> cell_name]} {
      error $message
    }
    set inst [$block findInst $cell_name]
    if {$inst eq "NULL"} {
      error "DRT-1231 on a pin of $cell_name, which is not in the block"
    }
    puts $report "router attempt $attempt: no access point on $cell_name, whose nets are routed again"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
} else {
  puts $report "no repair needed: hold margin $hold_margin ps, setup margin $setup_margin ps"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# timing of the written database
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_5_eco.spef
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/5_5_eco.spef
}
puts $report [slack_line "written"]
close $report
stage_report 5_5_eco
