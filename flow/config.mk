# Makalu-L1D flow settings for OpenROAD-flow-scripts on ASAP7
export DESIGN_NAME = makalu_l1d
export DESIGN_NICKNAME = makalu_l1d
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_SCRIPTS := $(PROJECT_DIR)/flow

# Runs repeat exactly only at a fixed thread count.
export NUM_CORES = 8

# design
export WAYS ?= 4
export VERILOG_TOP_PARAMS = WAYS $(WAYS)
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/makalu_l1d_func.sdc
export SCAN_ENABLE_FREE = 1

# macros
MACRO_NAMES = fakeram7_64x256 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1041.6
export ASAP7_USE_VT = LVT RVT SLVT

# The platform sets the list after this file is read, so it is overridden here. DFFHQx4 has
# no scan twin, and the other entries are the platform's own.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# floorplan
# Sized from the first synthesis (flow/core_size.py): the scan netlist's 6,592.5 um2 of cells
# are 44% of the core outside the macros' 12,799.9 um2. The outline is 1.5 times wider than
# tall, and the west and east margins take up the rounding of the height to the track grid.
export DIE_AREA ?= 0 0 208.980 139.32
export CORE_AREA ?= 1.566 2.16 207.414 137.16
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
# One site of padding on each side of every cell leaves the router room for pin access on
# M2 and M3 in the channels, where the first routing pass left 20,317 violations without it.
export PLACE_DENSITY = 0.60
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# Repair aims 10% under the slew limit: the routed scan enable tree came out 7.6 ps over it
# at SS (run signoff-1), where the placement estimate had it within.
export SLEW_MARGIN = 10
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/supplies.tcl

# clock tree
# BUFx12-class buffers. The macros are taken off the clock nets while the tree is built and
# hung back on it afterwards, where POST_CTS_TCL also repairs timing at both corners.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
# Without a buffer distance the branch to the east half of the register tree was one 94 fF
# net (117 ps of slew, 92 ps of delay), which clocked the return queue 90 ps after the mean.
export CTS_BUF_DISTANCE = 60
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_tree_prepare.tcl

# Setup repair may not remove buffers, here or at global route. At global route it took a
# buffer out of the rst_n distribution and joined its 45 loads to a 60-load net, after the
# stage's slew repair had run, and the route then broke the slew limit on 57 pins (run
# signoff-3). Without it, the same global route met slew and setup (run grt-6).
export SKIP_BUFFER_REMOVAL = 1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/clock_tree_repair.tcl
export FUNC_SDC = $(PROJECT_DIR)/constraints/makalu_l1d_func.sdc
export MACRO_CLOCK_ADVANCE = 40
export HOLD_SLACK_MARGIN = 10

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_report.tcl

# detailed route

# eco
# Setup is repaired to 0 on the extracted parasitics that sign-off reads, and hold only where
# it misses, because a hold buffer must be routed, and the router started afresh on the
# routed bank reworks about a thousand places (run signoff-3).
export ECO_HOLD_MARGIN = 0
export ECO_SETUP_MARGIN = 0
# the buffer that the slew repair adds where a net's driver is no buffer
export SLEW_SPLIT_CELL = BUFx10_ASAP7_75t_SL

# finish
# The drop is judged from the chip grid's feed points at sign-off, so the flow's own analysis,
# which feeds the whole M7 pin, is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# flow/final_summary.tcl reports both corners on the extracted parasitics, so the flow's own
# metrics of the last stage are left out.
export SKIP_REPORT_METRICS = 1
