# Power grid: M1 and M2 rails, M5 and M6 straps, M7 straps as the block's supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The tag macro stack lies between two VDD feed rows of the chip's M8 grid, and its current
# runs along the M7 straps above it. At a 10.8 um pitch two VDD straps carried it, and 90% of
# the drop lay in them (run signoff-3). M7 can be no wider than 0.64 um, so the pitch is 3.6.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.256 -pitch 3.6 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between M6 and M7 stand 34 nm apart, and the rule deck wants 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# data macros, whose M4 supply bars are reached by the M5 straps above them
define_pdn_grid -name data_macros -voltage_domains CORE -macro -cells {fakeram7_64x256} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid data_macros -layers {M4 M5}

# dense M5 and M6 straps over the tag macros
# The stack's macros stand 48 nm apart, so a halo to the north or south would overlap the
# next macro's grid, and pdngen then drops half of the straps and vias over the middle two.
define_pdn_grid -name tag_macros -voltage_domains CORE -macro -cells {fakeram7_64x28} \
  -halo {2.0 0.0 2.0 0.0}
add_pdn_stripe -grid tag_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid tag_macros -layer M6 -width 0.288 -spacing 0.096 -pitch 1.08 -offset 0.1
add_pdn_connect -grid tag_macros -layers {M4 M5}
add_pdn_connect -grid tag_macros -layers {M5 M6}
add_pdn_connect -grid tag_macros -layers {M6 M7} -cut_pitch {0.078 0.078}
