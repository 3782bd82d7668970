# Hand-off comparison of the revisions' routed DEFs with the base's: outline, macros and power grid

COMPARE_BASE_DEF ?= $(FLOW_WORK)/results/asap7/makalu_l1d/base/6_final.def
COMPARE_FINAL_DEF ?= $(FLOW_WORK)/results/asap7/makalu_l1d/final/6_final.def
COMPARE_ECO1_DEF ?= $(FLOW_WORK)/results/asap7/makalu_l1d/final_eco1/6_final.def
COMPARE_1066_DEF ?= $(FLOW_WORK)/results/asap7/makalu_l1d/final_1066/6_final.def
COMPARE_ALTERED ?= $(FLOW_WORK)/altered-defs
COMPARE_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
COMPARE_LEFS ?= $(COMPARE_LEF_DIR)/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(COMPARE_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram7_64x256 fakeram7_64x28,$(COMPARE_LEF_DIR)/$(macro).lef)
COMPARE_DEFS = $(OPENROAD_PYTHON) scripts/compare_defs.py --lef $(COMPARE_LEFS)

.PHONY: compare-defs compare-defs-fails

# The DEFs are not built here, because each comes from a full flow run. A missing one fails.
# The final drop, the ECO 1 revision and the 1,066 MHz grade are each compared with the base.
compare-defs:
	@status=0; \
	$(COMPARE_DEFS) --base $(COMPARE_BASE_DEF) --final $(COMPARE_FINAL_DEF) || status=1; \
	$(COMPARE_DEFS) --base $(COMPARE_BASE_DEF) --final $(COMPARE_ECO1_DEF) || status=1; \
	$(COMPARE_DEFS) --base $(COMPARE_BASE_DEF) --final $(COMPARE_1066_DEF) || status=1; \
	exit $$status

# Two copies of the base DEF must each fail against it: one with the first data macro moved
# east by one site and the grid kept, which must fail on that macro alone, and one without
# the first M7 strap of VDD, which must fail on that strap alone.
compare-defs-fails:
	@mkdir -p $(COMPARE_ALTERED)
	printf '%s\n' 'foreach lef {$(COMPARE_LEFS)} { read_lef $$lef }' \
		'read_def $(COMPARE_BASE_DEF)' \
		'set block [ord::get_db_block]' \
		'set step [[[lindex [$$block getRows] 0] getSite] getWidth]' \
		'foreach inst [$$block getInsts] {' \
		'  if {[[$$inst getMaster] getName] eq "fakeram7_64x256"} {' \
		'    set macro $$inst' \
		'    break' \
		'  }' \
		'}' \
		'set status [$$macro getPlacementStatus]' \
		'lassign [$$macro getLocation] x y' \
		'$$macro setPlacementStatus PLACED' \
		'$$macro setLocation [expr {$$x + $$step}] $$y' \
		'$$macro setPlacementStatus $$status' \
		'write_def $(COMPARE_ALTERED)/moved.def' \
		'set names [open $(COMPARE_ALTERED)/moved.txt w]' \
		'puts $$names [string map {\\ {}} [$$macro getName]]' \
		'close $$names' \
		'$$macro setPlacementStatus PLACED' \
		'$$macro setLocation $$x $$y' \
		'$$macro setPlacementStatus $$status' \
		'foreach swire [[$$block findNet VDD] getSWires] {' \
		'  foreach box [$$swire getWires] {' \
		'    if {![info exists strap] && ![$$box isVia] && [[$$box getTechLayer] getName] eq "M7"} {' \
		'      set strap $$box' \
		'    }' \
		'  }' \
		'}' \
		'odb::dbSBox_destroy $$strap' \
		'write_def $(COMPARE_ALTERED)/strap.def' > $(COMPARE_ALTERED)/alter.tcl
	openroad -no_splash -exit $(COMPARE_ALTERED)/alter.tcl > $(COMPARE_ALTERED)/alter.log 2>&1 \
		|| { tail $(COMPARE_ALTERED)/alter.log; exit 1; }
	@macro=$$(cat $(COMPARE_ALTERED)/moved.txt); \
	$(COMPARE_DEFS) --base $(COMPARE_BASE_DEF) --final $(COMPARE_ALTERED)/moved.def \
		> $(COMPARE_ALTERED)/moved.log 2>&1; \
	status=$$?; grep "^FAIL" $(COMPARE_ALTERED)/moved.log; \
	if [ $$status -eq 1 ] && grep -qF "FAIL: macro $$macro is" $(COMPARE_ALTERED)/moved.log \
		&& [ $$(grep -c "^FAIL" $(COMPARE_ALTERED)/moved.log) -eq 2 ]; then \
		echo "compare_defs.py failed on the moved macro $$macro alone, as it must"; \
	else echo "compare_defs.py did not fail on the moved macro $$macro alone (exit $$status)"; exit 1; fi
	@$(COMPARE_DEFS) --base $(COMPARE_BASE_DEF) --final $(COMPARE_ALTERED)/strap.def \
		> $(COMPARE_ALTERED)/strap.log 2>&1; \
	status=$$?; grep "^FAIL" $(COMPARE_ALTERED)/strap.log; \
	if [ $$status -eq 1 ] && grep -q "^FAIL: VDD M7 wire .* only in base$$" $(COMPARE_ALTERED)/strap.log \
		&& [ $$(grep -c "^FAIL" $(COMPARE_ALTERED)/strap.log) -eq 2 ]; then \
		echo "compare_defs.py failed on the removed M7 strap alone, as it must"; \
	else echo "compare_defs.py did not fail on the removed M7 strap alone (exit $$status)"; exit 1; fi
