# Pins by interface and slice, on the edge that faces their logic
global dbu die_llx die_lly die_urx die_ury pin_length
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_llx [expr {[$die xMin] / double($dbu)}]
set die_lly [expr {[$die yMin] / double($dbu)}]
set die_urx [expr {[$die xMax] / double($dbu)}]
set die_ury [expr {[$die yMax] / double($dbu)}]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

set macro_width 33.25
set macro_height 46.8
set channel [expr {($core_urx - $core_llx - 4 * $macro_width) / 2}]
set pin_length 0.5

proc bits {name first last} {
  set names {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

proc on_track {layer_name position} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set dbu [$block getDbUnitsPerMicron]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set track [expr {round(($position * $dbu - $origin) / double($step))}]
  return [expr {($origin + $track * $step) / double($dbu)}]
}

proc place_row {edge names center pitch layers} {
  global dbu die_llx die_lly die_urx die_ury pin_length
  set start [expr {$center - $pitch * ([llength $names] - 1) / 2.0}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set position [on_track $layer [expr {$start + $index * $pitch}]]
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    switch $edge {
      west  { set location [list [expr {$die_llx + $pin_length / 2}] $position] }
      east  { set location [list [expr {$die_urx - $pin_length / 2}] $position] }
      south { set location [list $position [expr {$die_lly + $pin_length / 2}]] }
      north { set location [list $position [expr {$die_ury - $pin_length / 2}]] }
    }
    if {$edge in {west east}} {
      set size [list $pin_length $width]
    } else {
      set size [list $width $pin_length]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

# west edge, request and store response in the center band
# Store data and byte enables of slices 0 to 3 lie south of the request controls, 4 to 7 north.
# rst_n leads the row at its south end, next to fill_ready's corner, because the gate between
# the two pins has only the resets' budget.
set west {rst_n}
for {set slice 0} {$slice < 4} {incr slice} {
  lappend west {*}[bits req_wdata [expr {16 * $slice}] [expr {16 * $slice + 15}]]
  lappend west {*}[bits req_be [expr {2 * $slice}] [expr {2 * $slice + 1}]]
}
lappend west st_valid st_miss st_ready req_valid req_ready req_write {*}[bits req_addr 0 19]
lappend west clk {*}[bits req_addr 20 39]
for {set slice 4} {$slice < 8} {incr slice} {
  lappend west {*}[bits req_wdata [expr {16 * $slice}] [expr {16 * $slice + 15}]]
  lappend west {*}[bits req_be [expr {2 * $slice}] [expr {2 * $slice + 1}]]
}
lappend west reg_rst_n reg_clk
set band_center [expr {($core_lly + $core_ury) / 2}]
set band_height [expr {$core_ury - $core_lly - 2 * $macro_height}]
place_row west $west $band_center [expr {0.9 * $band_height / [llength $west]}] {M4 M6}

# east edge, load return in the center band
set east {}
for {set slice 0} {$slice < 4} {incr slice} {
  lappend east {*}[bits ld_data [expr {16 * $slice}] [expr {16 * $slice + 15}]]
}
lappend east ld_valid ld_miss ld_ready
for {set slice 4} {$slice < 8} {incr slice} {
  lappend east {*}[bits ld_data [expr {16 * $slice}] [expr {16 * $slice + 15}]]
}
place_row east $east $band_center [expr {0.9 * $band_height / [llength $east]}] {M4 M6}

# south edge, fill and eviction data at the channel of their slice
# Slices 0, 1, 4 and 5 share the west channel, 2, 3, 6 and 7 the east one. Each slice takes
# both halves of a fill or eviction beat.
set south_pitch 0.144
set channel_centers [list \
  [expr {$core_llx + $macro_width + $channel / 2}] \
  [expr {$core_urx - $macro_width - $channel / 2}]]
foreach slices {{0 1 4 5} {2 3 6 7}} center $channel_centers {
  set names {}
  foreach slice $slices {
    foreach bus {fill_data evict_data} {
      lappend names {*}[bits $bus [expr {16 * $slice}] [expr {16 * $slice + 15}]]
      lappend names {*}[bits $bus [expr {128 + 16 * $slice}] [expr {128 + 16 * $slice + 15}]]
    }
  }
  place_row south $names $center $south_pitch {M5 M7}
}

# south edge, fill and eviction control between the channels
set south_control [list fill_valid fill_last {*}[bits fill_state 0 1] {*}[bits fill_addr 8 39] \
  evict_valid evict_ready evict_last {*}[bits evict_addr 8 39]]
set die_center [expr {($die_llx + $die_urx) / 2}]
place_row south $south_control $die_center $south_pitch {M5 M7}

# fill_ready at the west end of the south edge
# It is rst_n gated through one AND, a pin-to-pin path, so it stands at the corner nearest rst_n.
place_row south {fill_ready} [expr {$core_llx + 1.0}] 0 {M5}

# north edge, registers at the center on M5
set axi {axi_awvalid axi_awready}
lappend axi {*}[bits axi_awaddr 0 11] {*}[bits axi_awprot 0 2] axi_wvalid axi_wready
lappend axi {*}[bits axi_wdata 0 31] {*}[bits axi_wstrb 0 3] axi_bvalid axi_bready
lappend axi {*}[bits axi_bresp 0 1] axi_arvalid axi_arready {*}[bits axi_araddr 0 11]
lappend axi {*}[bits axi_arprot 0 2] axi_rvalid axi_rready {*}[bits axi_rdata 0 31]
lappend axi {*}[bits axi_rresp 0 1]
place_row north $axi $die_center 0.144 {M5}

# north edge, scan on M7
# Chains 0 to 14 run down and back up a strip of the core each, west to east, so each
# strip's pins stand over it. Chain 15 holds the reg_clk flops of the register block.
set strip [expr {($core_urx - $core_llx) / 15}]
for {set chain 0} {$chain < 15} {incr chain} {
  set center [expr {$core_llx + ($chain + 0.5) * $strip}]
  place_row north [list "scan_in\[$chain\]"] [expr {$center - $strip / 4}] 0 {M7}
  place_row north [list "scan_out\[$chain\]"] [expr {$center + $strip / 4}] 0 {M7}
}
place_row north {scan_in[15] scan_en scan_out[15]} $die_center 0.512 {M7}
