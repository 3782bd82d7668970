# Flow with OpenROAD-flow-scripts to GDS, and the floorplan checks

FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
WAYS ?= 4

FLOW_WORK := build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/makalu_l1d/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/makalu_l1d/$(FLOW_VARIANT)
FLOW_STAMPS = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
# ROUTE_END_ITERATION ends detailed routing after that pass, counted from 0 (the router
# goes on to 64 by default). A capped route leaves violations, so it serves only a first
# look at sign-off, in a flow variant of its own.
ROUTE_END_ITERATION ?=
# The stock flow's steps run one after another even when make was started with -j.
# A variant with settings of its own names its file last in FLOW_CONFIG, which includes config.mk.
FLOW_CONFIG ?= flow/config.mk
ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(lastword $(FLOW_CONFIG)) \
	WORK_HOME=$(CURDIR)/$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) WAYS=$(WAYS) \
	$(if $(ROUTE_END_ITERATION),DETAILED_ROUTE_END_ITERATION=$(ROUTE_END_ITERATION))
OPENROAD_PYTHON = openroad -python -no_splash -exit

# stage inputs
# config.mk lists its settings stage by stage, and a stage reads it up to the next heading.
FLOW_RTL = $(or $(VERILOG_FILES),$(sort $(wildcard rtl/*.sv)))
FLOW_SDC ?= constraints/makalu_l1d_func.sdc
# scripts that a variant's own settings add to a stage
VARIANT_PLACE_INPUTS ?=
VARIANT_CTS_INPUTS ?=
VARIANT_GRT_INPUTS ?=
VARIANT_ECO_INPUTS ?=
SYNTH_INPUTS = $(FLOW_RTL) flow/synth.tcl $(FLOW_SDC)
FLOORPLAN_INPUTS = flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_INPUTS = flow/scan_stitch.tcl flow/supplies.tcl flow/place_checks.tcl flow/place_report.tcl $(VARIANT_PLACE_INPUTS)
CTS_INPUTS = flow/clock_tree_prepare.tcl flow/clock_tree_repair.tcl flow/stage_report.tcl $(VARIANT_CTS_INPUTS)
GRT_INPUTS = flow/global_route_layers.tcl flow/global_route_report.tcl flow/stage_report.tcl $(VARIANT_GRT_INPUTS)
ECO_INPUTS = flow/eco_extract.tcl flow/eco.tcl flow/stage_report.tcl $(VARIANT_ECO_INPUTS)
# A variant that sets ROUTE_SLEW_REPAIR = 1 runs the slew repair between the route and the
# timing ECO, and the ECO's hash takes its hash in.
ROUTE_SLEW_REPAIR ?=
SLEW_INPUTS = flow/slew_extract.tcl flow/slew_split.tcl flow/global_route_layers.tcl
ifeq ($(ROUTE_SLEW_REPAIR),1)
ECO_INPUTS += $(FLOW_STAMPS)/slew.hash
endif
FINAL_INPUTS = flow/final_summary.tcl flow/stage_report.tcl

.PHONY: synth floorplan place cts grt route slew eco final core-size check-floorplan check-floorplan-fails FORCE

synth: $(FLOW_STAMPS)/synth.done
floorplan: $(FLOW_STAMPS)/floorplan.done
place: $(FLOW_STAMPS)/place.done
cts: $(FLOW_STAMPS)/cts.done
grt: $(FLOW_STAMPS)/grt.done
route: $(FLOW_STAMPS)/route.done
slew: $(FLOW_STAMPS)/slew.done
eco: $(FLOW_STAMPS)/eco.done
final: $(FLOW_STAMPS)/final.done

# A stage reruns when the content of its inputs, or of the stage before it, changes. Each
# hash file is rewritten only when the hash differs, so a newer date alone reruns nothing.
# Sources are named from the checkout, so that a checkout elsewhere reuses a build folder.
define content_hash
	@mkdir -p $(@D)
	@{ echo "WAYS=$(WAYS) $(patsubst $(CURDIR)/%,%,$(FLOW_RTL))"; $(if $(3),echo "$(3)";) \
		sed -s '/^# $(2)$$/,$$d' $(FLOW_CONFIG); cat $(1); } \
		| sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_STAMPS)/synth.hash: FORCE
	$(call content_hash,$(SYNTH_INPUTS),floorplan)

$(FLOW_STAMPS)/floorplan.hash: $(FLOW_STAMPS)/synth.done FORCE
	$(call content_hash,$(FLOW_STAMPS)/synth.hash $(FLOORPLAN_INPUTS),placement)

$(FLOW_STAMPS)/place.hash: $(FLOW_STAMPS)/floorplan.done FORCE
	$(call content_hash,$(FLOW_STAMPS)/floorplan.hash $(PLACE_INPUTS),clock tree)

$(FLOW_STAMPS)/cts.hash: $(FLOW_STAMPS)/place.done FORCE
	$(call content_hash,$(FLOW_STAMPS)/place.hash $(CTS_INPUTS),global route)

$(FLOW_STAMPS)/grt.hash: $(FLOW_STAMPS)/cts.done FORCE
	$(call content_hash,$(FLOW_STAMPS)/cts.hash $(GRT_INPUTS),detailed route)

$(FLOW_STAMPS)/route.hash: $(FLOW_STAMPS)/grt.done FORCE
	$(call content_hash,$(FLOW_STAMPS)/grt.hash,eco,$(if $(ROUTE_END_ITERATION),ROUTE_END_ITERATION=$(ROUTE_END_ITERATION)))

$(FLOW_STAMPS)/slew.hash: $(FLOW_STAMPS)/route.done FORCE
	$(call content_hash,$(FLOW_STAMPS)/route.hash $(SLEW_INPUTS),finish)

$(FLOW_STAMPS)/eco.hash: $(FLOW_STAMPS)/route.done $(if $(filter 1,$(ROUTE_SLEW_REPAIR)),$(FLOW_STAMPS)/slew.done) FORCE
	$(call content_hash,$(FLOW_STAMPS)/route.hash $(ECO_INPUTS),finish)

$(FLOW_STAMPS)/final.hash: $(FLOW_STAMPS)/eco.done FORCE
	$(call content_hash,$(FLOW_STAMPS)/eco.hash $(FINAL_INPUTS),end)

# synthesis
$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.hash
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.v
	@grep "cells$$" $(FLOW_REPORTS)/synth_stat.txt | head -1
	touch $@

# the core size that puts the scan netlist at 44% outside the macros
core-size: synth
	$(OPENROAD_PYTHON) flow/core_size.py $(FLOW_RESULTS)/1_synth.odb

# floorplan, macros, taps, grid and scan swap
$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.hash
	$(ORFS) do-floorplan
	touch $@

# placement, then the checks that stop the flow, and the summary with its picture
$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place.hash
	$(ORFS) do-place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_checks.tcl RUN_LOG_NAME_STEM=3_6_place_checks
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_7_place_report
	cp $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/placed.odb
	touch $@

# clock tree, then repair at both corners in POST_CTS_TCL
$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/cts.hash
	$(ORFS) clean_cts
	$(ORFS) do-cts
	touch $@

# global route, repair on its parasitics and antennas
$(FLOW_STAMPS)/grt.done: $(FLOW_STAMPS)/grt.hash
	rm -f $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc
	$(ORFS) do-grt
	touch $@

# detailed route and filler cells, kept apart so that the ECO always starts from the route
$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/route.hash
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_4_routed.odb
	touch $@

# slew repair of the route: it starts from the route's filled database, so it gives the same
# result however often it runs, and it writes the database that the timing ECO reads
$(FLOW_STAMPS)/slew.done: $(FLOW_STAMPS)/slew.hash
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/slew_extract.tcl RUN_LOG_NAME_STEM=5_4_slew_extract
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/slew_split.tcl RUN_LOG_NAME_STEM=5_4_slew
	cat $(FLOW_REPORTS)/5_4_slew.txt
	touch $@

# timing ECO on extracted parasitics; it writes 5_route.odb, which the finish stage reads
$(FLOW_STAMPS)/eco.done: $(FLOW_STAMPS)/eco.hash
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco
	cat $(FLOW_REPORTS)/5_5_eco.txt
	touch $@

# final database with extraction, the GDS, and the summary with its picture
$(FLOW_STAMPS)/final.done: $(FLOW_STAMPS)/final.hash
	$(ORFS) do-finish
	$(ORFS) do-gds
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/final_summary.tcl RUN_LOG_NAME_STEM=6_2_final_summary
	touch $@

# floorplan and scan targets on the placed design
CHECK_UTILIZATION ?= 44
CHECK_UTILIZATION_TOLERANCE ?= 1
check-floorplan: place
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --odb $(FLOW_RESULTS)/placed.odb \
		--synth $(FLOW_RESULTS)/1_synth.odb --config $(FLOW_CONFIG) \
		--utilization $(CHECK_UTILIZATION) --tolerance $(CHECK_UTILIZATION_TOLERANCE)

# The same check on a copy with one north data macro turned to face away from the band must
# fail, and name that macro.
check-floorplan-fails: place
	@mkdir -p $(FLOW_WORK)/altered
	printf '%s\n' 'read_db $(FLOW_RESULTS)/placed.odb' \
		'foreach inst [[ord::get_db_block] getInsts] {' \
		'  if {[[$$inst getMaster] getName] eq "fakeram7_64x256" && [$$inst getOrient] eq "R180"} {' \
		'    $$inst setPlacementStatus PLACED' \
		'    $$inst setOrient R0' \
		'    $$inst setPlacementStatus FIRM' \
		'    break' \
		'  }' \
		'}' \
		'write_db $(FLOW_WORK)/altered/placed.odb' > $(FLOW_WORK)/altered/alter.tcl
	openroad -no_splash -exit $(FLOW_WORK)/altered/alter.tcl
	@$(OPENROAD_PYTHON) scripts/check_floorplan.py --odb $(FLOW_WORK)/altered/placed.odb \
		--synth $(FLOW_RESULTS)/1_synth.odb --config flow/config.mk > $(FLOW_WORK)/altered/check.log 2>&1; \
	status=$$?; grep "^FAIL" $(FLOW_WORK)/altered/check.log; \
	if [ $$status -eq 1 ] && grep -q "^FAIL: slice [4-7] macro is R0" $(FLOW_WORK)/altered/check.log; then \
		echo "check_floorplan.py failed on the altered floorplan, as it must"; \
	else echo "check_floorplan.py did not fail on the altered floorplan (exit $$status)"; exit 1; fi

FORCE:
