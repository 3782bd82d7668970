# Data macros in two rows flush with the north and south core edges, tag macros in the band
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# The slice or way number is the first index in the instance name.
proc macros_by_index {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {![regexp {\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> index]} {
      utl::error FLW 901 "No index in the name of macro [$inst getName]."
    }
    dict set found $index $inst
  }
  return $found
}

set data_macros [macros_by_index fakeram7_64x256]
if {[lsort -integer [dict keys $data_macros]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 902 "Expected data macros of slices 0 to 7, found [dict keys $data_macros]."
}

# data macros
# Each row is two facing pairs. A pair's pins face each other across a channel, and the two
# pairs stand back to back in the middle. Slices 0 to 3 are the south row (R0 and MY keep the
# address and clock pins at the top), 4 to 7 the north row (MX and R180 put them at the bottom),
# so that these pins face the center band.
set data_master [[dict get $data_macros 0] getMaster]
set data_width [expr {[$data_master getWidth] / double($dbu)}]
set data_height [expr {[$data_master getHeight] / double($dbu)}]
set channel [expr {($core_urx - $core_llx - 4 * $data_width) / 2}]
if {$channel < 18} {
  utl::error FLW 903 "Channels of $channel um are too narrow for the data macros."
}
set columns [list \
  $core_llx \
  [expr {$core_llx + $data_width + $channel}] \
  [expr {$core_llx + 2 * $data_width + $channel}] \
  [expr {$core_urx - $data_width}]]
set south_y $core_lly
set north_y [expr {$core_ury - $data_height}]
foreach slice {0 1 2 3} column {0 1 2 3} orient {MY R0 MY R0} {
  place_macro -macro_name [[dict get $data_macros $slice] getName] \
    -location [list [lindex $columns $column] $south_y] -orientation $orient -exact
}
foreach slice {4 5 6 7} column {0 1 2 3} orient {R180 MX R180 MX} {
  place_macro -macro_name [[dict get $data_macros $slice] getName] \
    -location [list [lindex $columns $column] $north_y] -orientation $orient -exact
}

# tag macros
# Stacked in the middle of the band above the east channel, clear of the data macros, with
# their pins to the west, where the tag compare sits.
set tag_macros [macros_by_index fakeram7_64x28]
set tag_master [[lindex [dict values $tag_macros] 0] getMaster]
set tag_width [expr {[$tag_master getWidth] / double($dbu)}]
set tag_height [expr {[$tag_master getHeight] / double($dbu)}]
set stack_height [expr {[dict size $tag_macros] * $tag_height}]
set tag_x [expr {$core_urx - $data_width - ($channel + $tag_width) / 2}]
set tag_y [expr {($core_lly + $core_ury - $stack_height) / 2}]
foreach way [lsort -integer [dict keys $tag_macros]] {
  place_macro -macro_name [[dict get $tag_macros $way] getName] \
    -location [list $tag_x [expr {$tag_y + $way * $tag_height}]] -orientation R0
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
