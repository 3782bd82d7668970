# ECO 1: route of the nets that the netlist change touched, alone, on the routed bank
#
# A router session on a routed database runs pin access, track assignment and three passes
# over every window of the die before it repairs anything, and its checker then finds
# markers in the flow's own route that the flow's router never reported, so it reworks the
# whole bank (runs signoff-3 and signoff-f1, and the run record of eco1-1). The touched nets
# are therefore routed in a scratch session read from DEF, in which every other net is held
# as special wiring, and their wiring is copied back into the database.

set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "database"}]
set work $::env(RESULTS_DIR)/eco1_route
file mkdir $work
set nets_file $::env(RESULTS_DIR)/5_3_eco1_nets.txt
if {[info exists ::env(ECO_NETS)]} {
  set nets_file $::env(ECO_NETS)
}
set touched [split [string trim [read [open $nets_file]]] \n]
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_CORES)

proc step {label} {
  puts [format "eco_route: %-22s %7.1f s" $label [expr {[clock milliseconds] / 1000.0 - $::start}]]
}
set start [expr {[clock milliseconds] / 1000.0}]

# A held net gets its own wire as special wiring and becomes special, together with its
# pins. The router then sees it as fixed shapes of that net and routes nothing of it.
proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }

  # Patches (RECT) are no path shapes, and the decoder's getRect takes no Tcl arguments.
  # Their offsets are read from the raw wire in order, and placed at the decoder's point.
  set offsets {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 31) == 14} {
      lappend offsets [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
        [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
    }
  }
  if {[llength $offsets]} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set index 0
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $::odb::dbWireDecoder_RECT} {
        lassign [$decoder getPoint] x y
        lassign [lindex $offsets $index] dx1 dy1 dx2 dy2
        odb::dbSBox_create $swire [$decoder getLayer] [expr {$x + $dx1}] [expr {$y + $dy1}] \
          [expr {$x + $dx2}] [expr {$y + $dy2}] NONE
        incr index
      }
    }
  }

  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
}

# Wiring on M1 and M2, and the vias that land on them, may run over the filler sites that the
# new cells took, whose own shapes on those layers (pins and obstructions) the held wiring
# would then short. Such a net is routed again instead of held. The new cells' boxes, 50 nm
# larger on each side, are binned in 5 um squares so that each shape checks a few boxes.
proc load_new_cells {} {
  global new_cell_bins
  set new_cell_bins {}
  set block [ord::get_db_block]
  foreach name [split [string trim [read [open $::env(RESULTS_DIR)/5_3_eco1_cells.txt]]] \n] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco_route: new cell $name is not in the block"
    }
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] - 50}] [expr {[$box yMin] - 50}] [expr {[$box xMax] + 50}] [expr {[$box yMax] + 50}]]
    lassign $area x1 y1 x2 y2
    for {set bx [expr {$x1 / 5000}]} {$bx <= $x2 / 5000} {incr bx} {
      for {set by [expr {$y1 / 5000}]} {$by <= $y2 / 5000} {incr by} {
        dict lappend new_cell_bins "$bx,$by" $area
      }
    }
  }
}

proc crosses_new_cell {net} {
  global new_cell_bins
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ne "M1" && $layer ne "M2"} {
        continue
      }
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      for {set bx [expr {$x1 / 5000}]} {$bx <= $x2 / 5000} {incr bx} {
        for {set by [expr {$y1 / 5000}]} {$by <= $y2 / 5000} {incr by} {
          if {![dict exists $new_cell_bins "$bx,$by"]} {
            continue
          }
          foreach area [dict get $new_cell_bins "$bx,$by"] {
            lassign $area a1 b1 a2 b2
            if {$x1 < $a2 && $x2 > $a1 && $y1 < $b2 && $y2 > $b1} {
              return 1
            }
          }
        }
      }
    }
  }
  return 0
}

# DEF wiring of one net into a new dbWire, in the way the DEF reader encodes it
proc encode_net {net text} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set tokens [regexp -all -inline {\S+} [string range $text [string first "+ ROUTED" $text] end]]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set x 0
  set y 0
  for {set i 1} {$i < [llength $tokens]} {incr i} {
    set token [lindex $tokens $i]
    switch -- $token {
      ROUTED - NEW {
        incr i
        $encoder newPath [$tech findLayer [lindex $tokens $i]] ROUTED
      }
      ( {
        set values {}
        for {incr i} {[lindex $tokens $i] ne ")"} {incr i} {
          lappend values [lindex $tokens $i]
        }
        if {[lindex $values 0] ne "*"} {
          set x [lindex $values 0]
        }
        if {[lindex $values 1] ne "*"} {
          set y [lindex $values 1]
        }
        if {[llength $values] == 3} {
          $encoder addPoint $x $y [lindex $values 2]
        } else {
          $encoder addPoint $x $y
        }
      }
      RECT {
        lassign [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]] dx1 dy1 dx2 dy2
        $encoder addRect $dx1 $dy1 $dx2 $dy2
        incr i 6
      }
      MASK {
        incr i
      }
      ";" {
        break
      }
      default {
        set via [$tech findVia $token]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } elseif {[set via [$block findVia $token]] ne "NULL"} {
          $encoder addVia $via
        } else {
          error "via $token of net [$net getName] is in neither the technology nor the block"
        }
      }
    }
  }
  $encoder end
}

# Corner spacing markers of the router's checker between routed and held wiring, in
# 50 um tiles (about 15 s and 10 GB each) over the routed nets' new wiring. A check of the
# whole die at once took over 30 GB.
proc corner_pairs {nets label} {
  set tiles {}
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        for {set tx [expr {[$shape xMin] / 50000}]} {$tx <= [$shape xMax] / 50000} {incr tx} {
          for {set ty [expr {[$shape yMin] / 50000}]} {$ty <= [$shape yMax] / 50000} {incr ty} {
            dict set tiles "$tx $ty" 1
          }
        }
      }
    }
  }
  set pairs {}
  set index 0
  foreach tile [dict keys $tiles] {
    lassign $tile tx ty
    set box [list [expr {$tx * 50000 - 1000}] [expr {$ty * 50000 - 1000}] \
      [expr {($tx + 1) * 50000 + 1000}] [expr {($ty + 1) * 50000 + 1000}]]
    set report $::work/eco_drc_${label}_$index.rpt
    drt::check_drc -box $box -output_file $report
    foreach {match first second} [regexp -all -inline {violation type: Corner Spacing\s+srcs: net:(\S+) net:(\S+)} [read [open $report]]] {
      lappend pairs [list $first $second]
    }
    incr index
  }
  puts "eco_route: corner spacing markers in [dict size $tiles] tiles, $label: [llength $pairs]"
  return $pairs
}

proc read_input_def {} {
  set lef $::platform/lef
  read_lef $lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $lef/fakeram7_64x256.lef
  read_lef $lef/fakeram7_64x28.lef
  read_def $::work/eco_input.def
  set_routing_layers -signal M2-M7
}

if {$stage eq "scratch"} {
  # scratch session from the DEF
  read_input_def
  set block [ord::get_db_block]
  step read_def

  # hold every other routed net
  set routed {}
  foreach name $touched {
    dict set routed $name 1
  }
  load_new_cells
  set held 0
  set cleared {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $routed [$net getName]]} {
      continue
    }
    if {[crosses_new_cell $net]} {
      odb::dbWire_destroy [$net getWire]
      lappend cleared [$net getName]
      continue
    }
    hold_net $net
    incr held
  }
  set list [open $work/eco_cleared.txt w]
  puts $list [join $cleared \n]
  close $list
  puts "eco_route: $held nets held as special wiring, [llength $cleared] over the new cells routed again"
  step hold

  # Global routing skips special nets, so it gives guides to the touched nets alone.
  global_route -allow_congestion -verbose
  step global_route

  detailed_route -output_drc $work/eco_route_drc.rpt -droute_end_iter 20 -verbose 1
  set violations [detailed_route_num_drvs]
  step detailed_route
  write_def $work/eco_routed.def
  if {$violations} {
    error "eco_route: $violations router violations remain, see $work/eco_route_drc.rpt"
  }
  exit
}

# database session: touched nets lose their wires and guides
read_db $::env(RESULTS_DIR)/5_3_eco1.odb
set block [ord::get_db_block]
proc unroute {names} {
  set nets {}
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "eco_route: touched net $name is not in the block"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    lappend nets $net
  }
  return $nets
}

# The route runs in a scratch session read from the DEF, with every other net held as
# special wiring. Held that way on the database itself, the router's write-back crashed
# (signal 11 in dbITerm::setAccessPoint). A held net cannot give way, so a violation that
# the router leaves against one puts that net among the routed ones for another try. The
# router also does not hold its wiring to the corner spacing rule against held wiring,
# which sign-off's routing check does, so after each splice a held net with a corner
# spacing marker against a routed one is routed again as well.
proc read_routes {names} {
  set routing {}
  foreach name $names {
    dict set routing $name ""
  }
  set file [open $::work/eco_routed.def]
  set in_nets 0
  set current ""
  while {[gets $file line] >= 0} {
    if {!$in_nets} {
      set in_nets [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    set text [string trimleft $line]
    if {[string match "- *" $text]} {
      set name [lindex [split $text " "] 1]
      set current [expr {[dict exists $routing $name] ? $name : ""}]
    }
    if {$current ne ""} {
      dict append routing $current " $text"
    }
  }
  close $file
  return $routing
}

set neighbours {}
set cleared {}
set corner_nets {}
for {set attempt 1} {1} {incr attempt} {
  set touched_nets [unroute $touched]
  set list [open $work/eco_nets.txt w]
  puts $list [join $touched \n]
  close $list
  write_def $work/eco_input.def
  step write_input_def

  if {[catch {exec env ECO_STAGE=scratch ECO_NETS=$work/eco_nets.txt openroad -no_init -exit [info script] >& $work/eco_scratch.log}]} {
    set added {}
    foreach {match name} [regexp -all -inline {net:(\S+)} [read [open $work/eco_route_drc.rpt]]] {
      if {[lsearch -exact $touched $name] < 0 && [lsearch -exact $added $name] < 0} {
        lappend added $name
      }
    }
    if {![llength $added] || $attempt == 4} {
      error "eco_route: router violations remain after $attempt tries, see $work/eco_route_drc.rpt"
    }
    puts "eco_route: try $attempt left violations against held nets [join $added {, }], which are routed again too"
    lappend neighbours {*}$added
    lappend touched {*}$added
    step scratch_route
    continue
  }
  step scratch_route

  # nets whose wiring ran over the new cells, routed again in the scratch session
  set over {}
  foreach name [split [string trim [read [open $work/eco_cleared.txt]]] \n] {
    if {$name ne "" && [lsearch -exact $touched $name] < 0} {
      lappend over $name
    }
  }
  lappend cleared {*}$over
  lappend touched {*}$over
  lappend touched_nets {*}[unroute $over]
  puts "eco_route: [llength $over] nets that ran over the new cells were routed again"

  # touched wiring into the database
  set routing [read_routes $touched]
  set spliced 0
  foreach net $touched_nets {
    set text [dict get $routing [$net getName]]
    if {[string first "+ ROUTED" $text] >= 0} {
      encode_net $net $text
      incr spliced
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "eco_route: net [$net getName] has pins but no route"
    }
  }
  puts "eco_route: $spliced of [llength $touched_nets] touched nets routed"
  step splice

  # corner spacing between routed and held wiring
  set added {}
  set corner_markers 0
  foreach pair [corner_pairs $touched_nets "try_$attempt"] {
    lassign $pair first second
    set first_routed [expr {[lsearch -exact $touched $first] >= 0}]
    set second_routed [expr {[lsearch -exact $touched $second] >= 0}]
    if {$first_routed != $second_routed} {
      incr corner_markers
    }
    if {$first_routed && !$second_routed && [lsearch -exact $added $second] < 0} {
      lappend added $second
    } elseif {$second_routed && !$first_routed && [lsearch -exact $added $first] < 0} {
      lappend added $first
    }
  }
  step drc_after
  if {![llength $added]} {
    break
  }
  if {$attempt == 4} {
    utl::warn FLW 964 "Corner spacing markers against held nets remain after $attempt tries: [join $added {, }]"
    break
  }
  puts "eco_route: try $attempt left corner spacing markers against held nets [join $added {, }], which are routed again too"
  lappend corner_nets {*}$added
  lappend touched {*}$added
}

# fill and supplies
if {[info exists ::env(FILL_CELLS)]} {
  set fill_cells $::env(FILL_CELLS)
} else {
  set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R
    DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
}
filler_placement $fill_cells
global_connect
step fill

# checks
check_placement -verbose
check_antennas -report_file $work/eco_antennas.txt
step placement_antennas

write_db $::env(RESULTS_DIR)/5_4_routed.odb
step write_db

set report [open $::env(REPORTS_DIR)/5_4_eco1_route.txt w]
puts $report "touched nets: [llength $touched_nets], routed again: $spliced, every other net held"
puts $report "held nets routed again after a router violation against them: [llength $neighbours] [join $neighbours { }]"
puts $report "nets routed again because their wiring ran over a new cell: [llength $cleared] [join $cleared { }]"
puts $report "held nets routed again after a corner spacing marker against them: [llength $corner_nets] [join $corner_nets { }]"
if {![catch {exec grep -E "nets held|optimization iteration|Total wire length|violations" $work/eco_scratch.log} lines]} {
  puts $report [string trim $lines]
}
puts $report "corner spacing markers between routed and held wiring after the last try: $corner_markers"
puts $report [format "wall time %.0f s" [expr {[clock milliseconds] / 1000.0 - $::start}]]
close $report
