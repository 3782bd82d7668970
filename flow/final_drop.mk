# Makalu-L1D final drop and ECO 1 revision: the released settings, and these revisions' own below them
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# design

# synthesis

# floorplan

# placement
# Global routing read the slew of the chunk-select buffer nets far under what the route gave:
# 199 ps against 330 ps at FF on a net of 141 loads, and 239 against 286 ps on one of 85
# (run relayout-1, ECO 1 revision). Nets of up to 64 loads read at most 41% under the route.
# The placement's design repair therefore splits every net of more than 64 loads, and aims
# 20% under the slew limit instead of 10%.
export SLEW_MARGIN = 20
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/place_fanout.tcl
export PLACE_MAX_FANOUT = 64

# clock tree

# global route

# detailed route

# eco
# The final drop's sign-off read one path 1.9 ps under the timing ECO's own reading (rst_n to
# axi_rdata[23], -0.9 against +1.0 ps at SS, run relayout-3), so its ECO repairs setup to 5 ps.
# The ECO 1 revision keeps the margin of 0, under which it signed off (signoff-e2).
ifeq ($(FLOW_VARIANT),final)
export ECO_SETUP_MARGIN = 5
endif

# finish
