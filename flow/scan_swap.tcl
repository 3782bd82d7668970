# Every flop becomes its scan twin, with SE on scan_en and SI left for stitching after placement
# scan_replace crashes on this kit, so the swap is done in the database. The new instance keeps
# the flop's name, so registers keep their RTL names.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

set left [llength [get_cells -quiet -filter "ref_name =~ DFF*"]]
if {$left > 0} {
  utl::error FLW 911 "$left flops have no scan twin."
}
utl::info FLW 910 "Swapped $swapped flops for scan flops."
