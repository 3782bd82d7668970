# Clock wire model and macro clock pins before the tree is built
# The platform estimates clock wire at 51 ohm/um, while the tree is routed on M5 at about 19.
set_wire_rc -clock -layer M5

# The tree builder would give the macros a tree of their own, clocked well ahead of the flops
# that drive them. Their clock pins are taken off here and hung back on the register tree
# after the tree is built.
set ::macro_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  dict set ::macro_clock_nets [$inst getName] [[$clock_pin getNet] getName]
  $clock_pin disconnect
}
utl::info FLW 940 "Took [dict size $::macro_clock_nets] macro clock pins off the clock nets."
