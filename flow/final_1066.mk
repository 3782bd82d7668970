# Makalu-L1D 1,066 MHz grade: the released settings, and the grade's own below them
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# design
export SDC_FILE = $(PROJECT_DIR)/constraints/makalu_l1d_1066_func.sdc

# synthesis
# ABC maps for delay at the grade's period. RVT logic is barred, so that every cone maps to
# LVT or SLVT: the long paths need about 100 ps each, and an LVT cell is about 20% faster than
# its RVT twin at SS without adding to the SLVT share. The RVT library stays loaded for the
# clock gate that the RTL names, and LVT stays first, so flops, ties, taps and fillers keep the
# released flavour.
export ABC_CLOCK_PERIOD_IN_PS = 937.5
override export DONT_USE_CELLS += *_ASAP7_75t_R

# floorplan

# placement

# clock tree
export FUNC_SDC = $(PROJECT_DIR)/constraints/makalu_l1d_1066_func.sdc
# SLVT tree buffers: about 15% less insertion delay at SS than LVT (316 against 364 ps at the
# tree, runs grade-1 and grade-2), so less derate on every clock path.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL
export POST_CTS_TCL = $(FLOW_SCRIPTS)/final_1066_clock_tree.tcl
export REG_CLK_DELAY_CELL = BUFx4f_ASAP7_75t_SL
# Port registers later than this after the clk mean at the tree's estimate get a branch of their
# own: a third of the 46.9 ps limit, since global routing added up to 17 ps on the long branches.
export PORT_REGISTER_LATE_PS = 15

# global route

# detailed route

# eco

# finish
