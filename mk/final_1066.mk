# 1,066 MHz grade: the ECO 1 revision's sources, with eco/final_1066/*.patch where there is one,
# through the released flow in a variant of its own

GRADE_DIR := build/final_1066
GRADE_SRC := $(GRADE_DIR)/src
GRADE_CONFIG := signoff/makalu_l1d_1066.toml
GRADE_DESIGN := $(GRADE_DIR)/design.json
GRADE_STAMPS := build/flow/stamps/final_1066
GRADE_REPORTS := build/flow/reports/asap7/makalu_l1d/final_1066
GRADE_PATCHES = $(sort $(wildcard eco/final_1066/*.patch))
GRADE_ENTRY = python3 -c 'import functools, json, sys; value = functools.reduce(lambda d, k: d[k], sys.argv[2:], json.load(open(sys.argv[1]))); print("\n".join(value) if isinstance(value, list) else value)' $(CURDIR)/$(GRADE_SRC)/design.json

.PHONY: final-1066-src synth-1066 place-1066 grt-1066 layout-1066

final-1066-src: $(GRADE_DESIGN)

# Built from the ECO 1 revision's copy in the same way as that copy is built from the final drop.
$(GRADE_DESIGN): $(ECO1_DESIGN) $(GRADE_PATCHES) mk/final_1066.mk
	@rm -rf $(GRADE_SRC).new
	@mkdir -p $(GRADE_DIR)
	cp -r $(ECO1_SRC) $(GRADE_SRC).new
	@for patch_file in $(GRADE_PATCHES); do \
	  echo "patch -p1 < $$patch_file"; \
	  patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(GRADE_SRC).new < $$patch_file \
	    || { echo "$$patch_file does not apply"; exit 1; }; \
	done
	@if diff -rq $(GRADE_SRC).new $(GRADE_SRC) > /dev/null 2>&1; then \
	  rm -rf $(GRADE_SRC).new; \
	else \
	  rm -rf $(GRADE_SRC); mv $(GRADE_SRC).new $(GRADE_SRC); \
	fi
	@python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); \
	  moved = lambda paths: [sys.argv[2] + "/" + path for path in paths]; \
	  design["files"] = moved(design["files"]); design["inc"] = moved(design["inc"]); \
	  design["bench"]["files"] = moved(design["bench"]["files"]); design["bench"]["inc"] = moved(design["bench"]["inc"]); \
	  print(json.dumps(design, indent=2))' $(GRADE_SRC)/design.json $(GRADE_SRC) > $@.new
	@mv $@.new $@

# The grade's flow: the released stages and scripts, with the settings of flow/final_1066.mk.
GRADE_FLOW = $(MAKE) --no-print-directory FLOW_VARIANT=final_1066 \
	FLOW_CONFIG="flow/config.mk flow/final_1066.mk" FLOW_SDC=constraints/makalu_l1d_1066_func.sdc \
	VARIANT_CTS_INPUTS=flow/final_1066_clock_tree.tcl ROUTE_SLEW_REPAIR=1 \
	VERILOG_FILES="$$($(GRADE_ENTRY) files | sed 's|^|$(CURDIR)/$(GRADE_SRC)/|' | tr '\n' ' ')"

synth-1066: final-1066-src
	$(GRADE_FLOW) synth

place-1066: final-1066-src
	$(GRADE_FLOW) place

grt-1066: final-1066-src
	$(GRADE_FLOW) grt

layout-1066: final-1066-src
	$(GRADE_FLOW) final

.PHONY: test-1066 test-1066-bench early-1066 check-floorplan-1066 views-1066 signoff-1066

# function checks of the grade through its own configuration
test-1066: final-1066-src
	signoff run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff-1066-function

# CI leaves out the grade's coverage and mutants, which make signoff runs, to stay near 20 minutes.
test-1066-bench: final-1066-src
	signoff run $(GRADE_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff-1066-bench

early-1066: place-1066
	signoff run $(GRADE_CONFIG) --early $(FLOW_WORK)/results/asap7/makalu_l1d/final_1066/placed.odb -j $(SIGNOFF_CORES) --out build/signoff-1066-early

# The grade keeps the final drop's core, in which the requirements put the final drop near 48%.
check-floorplan-1066: place-1066
	$(GRADE_FLOW) check-floorplan CHECK_UTILIZATION=48 CHECK_UTILIZATION_TOLERANCE=2

# hand-off views of the grade, with its own functional constraints
views-1066: final-1066-src
	$(GRADE_FLOW) views

# The frozen pins and outline are read from the final drop's routed database, which make
# signoff builds before this target.
signoff-1066: final-1066-src layout-1066 views-1066
	@status=0; \
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-signoff OWN_ODB=$(FLOW_WORK)/results/asap7/makalu_l1d/final_1066/6_final.odb \
		OWN_RTL="$$($(GRADE_ENTRY) files | sed 's|^|$(GRADE_SRC)/|' | tr '\n' ' ')" || status=1; \
	exit $$status

# Worst setup slack at SS of each family of the plan's budget table, on one stage's database of
# the grade (FAMILY_STAGE=3_place, 4_cts, 5_1_grt or 6_final), as sign-off's func mode sees it.
FAMILY_STAGE ?= 5_1_grt
GRADE_ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/final_1066.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_WORK) FLOW_VARIANT=final_1066 WAYS=$(WAYS)

.PHONY: family-1066

family-1066:
	@mkdir -p $(GRADE_DIR)
	FAMILY_ODB=$(FAMILY_STAGE).odb FAMILY_SDC=$(FAMILY_STAGE).sdc FAMILY_REPORT=$(CURDIR)/$(GRADE_DIR)/family_$(FAMILY_STAGE).txt \
	  $(if $(filter 6_final,$(FAMILY_STAGE)),FAMILY_SPEF=$(CURDIR)/$(FLOW_WORK)/results/asap7/makalu_l1d/final_1066/6_final.spef) \
	  $(GRADE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/family_report.tcl RUN_LOG_NAME_STEM=family_$(FAMILY_STAGE) \
	  > $(GRADE_DIR)/family_$(FAMILY_STAGE).log 2>&1 || { tail $(GRADE_DIR)/family_$(FAMILY_STAGE).log; exit 1; }
	cat $(GRADE_DIR)/family_$(FAMILY_STAGE).txt

.PHONY: slew-1066

slew-1066: final-1066-src
	$(GRADE_FLOW) slew
