# 1,066 MHz grade: the released layer capacity, and the clock nets on M4 to M7
source [file join [file dirname [info script]] global_route_layers.tcl]

# Clock nets routed on M2 and M3, at two to three times the resistance of M4 and up, put the
# load return registers at the east edge 55 ps after the clk mean at SS, against 38 ps with
# the tree builder's M5 estimate and a limit of 46.9 ps (grt of run grade-2).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
