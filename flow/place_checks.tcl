# Placed design against its constraints, macros and supplies; any failure stops the flow
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Object queries fail when they match nothing, so that a constraint cannot silently lapse.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::unchecked_$command
  proc ::$command {args} [format {
    set found [::unchecked_%1$s {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      error "%1$s $args matches nothing"
    }
    return $found
  } $command]
}
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  lappend failures "constraints: $message"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::unchecked_$command ::$command
}

# timing checks
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
  puts $setup_report
  lappend failures "check_setup reports unconstrained or unclocked objects"
}

# macros: placed, fixed, inside the core, on the grid and clear of each other
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] == 0} {
  lappend failures "no macros found"
}

# standard cells legal
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# supplies: every supply pin on its net, and each net reaching every instance from its pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply $net: $message"
  }
}

if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL: $failure"
  }
  utl::error FLW 930 "[llength $failures] placement checks failed."
}
utl::info FLW 931 "Placement checks passed: constraints, macros, placement and supplies."
