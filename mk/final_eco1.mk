# ECO 1 revision: the final drop's patched copy with eco/final_eco1/*.patch on top, its bench,
# its resynthesis for equivalence, and the ECO on the final drop's routed database

ECO1_DIR := build/final_eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_CONFIG := signoff/makalu_l1d_final_eco1.toml
ECO1_DESIGN := $(ECO1_DIR)/design.json
ECO1_PATCHES = $(sort $(wildcard eco/final_eco1/*.patch))
ECO1_ENTRY = python3 -c 'import functools, json, sys; value = functools.reduce(lambda d, k: d[k], sys.argv[2:], json.load(open(sys.argv[1]))); print("\n".join(value) if isinstance(value, list) else value)' $(CURDIR)/$(ECO1_SRC)/design.json
ECO1_BENCH_DIR := $(ECO1_DIR)/bench
ECO1_BENCH_BIN := $(ECO1_BENCH_DIR)/obj/makalu_l1d_tb

.PHONY: final-eco1-src final-eco1-lint final-eco1-bench-build final-eco1-bench-sim test-final-eco1

final-eco1-src: $(ECO1_DESIGN)

# Built from the final drop's patched copy in the same way as that copy is built from the base.
$(ECO1_DESIGN): $(FINAL_DESIGN) $(ECO1_PATCHES) mk/final_eco1.mk
	@rm -rf $(ECO1_SRC).new
	@mkdir -p $(ECO1_DIR)
	cp -r $(FINAL_SRC) $(ECO1_SRC).new
	@for patch_file in $(ECO1_PATCHES); do \
	  echo "patch -p1 < $$patch_file"; \
	  patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO1_SRC).new < $$patch_file \
	    || { echo "$$patch_file does not apply"; exit 1; }; \
	done
	@if diff -rq $(ECO1_SRC).new $(ECO1_SRC) > /dev/null 2>&1; then \
	  rm -rf $(ECO1_SRC).new; \
	else \
	  rm -rf $(ECO1_SRC); mv $(ECO1_SRC).new $(ECO1_SRC); \
	fi
	@python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); \
	  moved = lambda paths: [sys.argv[2] + "/" + path for path in paths]; \
	  design["files"] = moved(design["files"]); design["inc"] = moved(design["inc"]); \
	  design["bench"]["files"] = moved(design["bench"]["files"]); design["bench"]["inc"] = moved(design["bench"]["inc"]); \
	  print(json.dumps(design, indent=2))' $(ECO1_SRC)/design.json $(ECO1_SRC) > $@.new
	@mv $@.new $@

final-eco1-lint: final-eco1-src $(FINAL_CELLS)
	cd $(ECO1_SRC) && verilator --lint-only -Wall --top-module makalu_l1d \
	  $$($(ECO1_ENTRY) files) $(FINAL_MACROS) $(CURDIR)/$(FINAL_CELLS)
	@echo "final-eco1-lint: clean"

final-eco1-bench-build: final-eco1-src $(FINAL_CELLS)
	@$(MAKE) --no-print-directory $(ECO1_BENCH_BIN)

$(ECO1_BENCH_BIN): $(FINAL_CELLS) $(wildcard $(ECO1_SRC)/design.json $(ECO1_SRC)/rtl/*.sv $(ECO1_SRC)/tb/*.sv $(ECO1_SRC)/macros/*.sv)
	@mkdir -p $(ECO1_BENCH_DIR)
	cd $(ECO1_SRC) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
	  --top-module $$($(ECO1_ENTRY) bench top) -Mdir $(CURDIR)/$(ECO1_BENCH_DIR)/obj -o makalu_l1d_tb \
	  $$($(ECO1_ENTRY) bench files) $$($(ECO1_ENTRY) files) $(FINAL_MACROS) \
	  $(CURDIR)/$(FINAL_CELLS) > $(CURDIR)/$(ECO1_BENCH_DIR)/build.log 2>&1

final-eco1-bench-sim: final-eco1-bench-build
	@status=0; \
	runs=$$($(ECO1_ENTRY) bench plusargs); \
	while IFS= read -r run; do \
	  name=$$(echo $$run | sed 's/^+//; s/ +/,/g'); \
	  start=$$(date +%s.%N); \
	  (cd $(ECO1_SRC) && timeout $(FINAL_BENCH_TIMEOUT) $(CURDIR)/$(ECO1_BENCH_BIN) $$run +period_ns=$(BENCH_PERIOD)) \
	    > $(ECO1_BENCH_DIR)/$$name.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(ECO1_BENCH_DIR)/$$name.log | tail -1); \
	  cycles=$$(sed -n 's/^FIGURE cycles //p' $(ECO1_BENCH_DIR)/$$name.log | tail -1); \
	  printf '%-32s %-11s %7s cycles %6.2f s\n' "$$name" "$${verdict:-NO VERDICT}" "$$cycles" "$$seconds"; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done <<< "$$runs"; \
	exit $$status

# the held-line wait runs with three ways, as for the final drop
ECO1_WAYS3_DIR := $(ECO1_DIR)/bench_ways3
ECO1_WAYS3_BIN := $(ECO1_WAYS3_DIR)/obj/makalu_l1d_tb

.PHONY: final-eco1-bench-ways3

$(ECO1_WAYS3_BIN): $(FINAL_CELLS) $(wildcard $(ECO1_SRC)/design.json $(ECO1_SRC)/rtl/*.sv $(ECO1_SRC)/tb/*.sv $(ECO1_SRC)/macros/*.sv)
	@mkdir -p $(ECO1_WAYS3_DIR)
	cd $(ECO1_SRC) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 -DMAKALU_TB_WAYS=3 \
	  --top-module $$($(ECO1_ENTRY) bench top) -Mdir $(CURDIR)/$(ECO1_WAYS3_DIR)/obj -o makalu_l1d_tb \
	  $$($(ECO1_ENTRY) bench files) $$($(ECO1_ENTRY) files) $(FINAL_MACROS) \
	  $(CURDIR)/$(FINAL_CELLS) > $(CURDIR)/$(ECO1_WAYS3_DIR)/build.log 2>&1

final-eco1-bench-ways3: final-eco1-src $(FINAL_CELLS)
	@$(MAKE) --no-print-directory $(ECO1_WAYS3_BIN)
	@status=0; \
	for run in $(WAYS3_RUNS); do \
	  name=$$(echo $$run | sed 's/^+//'); \
	  (cd $(ECO1_SRC) && timeout $(FINAL_BENCH_TIMEOUT) $(CURDIR)/$(ECO1_WAYS3_BIN) $$run +period_ns=$(BENCH_PERIOD)) \
	    > $(ECO1_WAYS3_DIR)/$$name.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(ECO1_WAYS3_DIR)/$$name.log | tail -1); \
	  cycles=$$(sed -n 's/^FIGURE cycles //p' $(ECO1_WAYS3_DIR)/$$name.log | tail -1); \
	  printf '%-32s %-11s %7s cycles, WAYS = 3\n' "$$name" "$${verdict:-NO VERDICT}" "$$cycles"; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

# function checks of the ECO 1 revision through its own configuration
test-final-eco1: final-eco1-src
	signoff run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff-final-eco1-function

# The ECO 1 revision's flow variant. Its synthesis is not placed: it is the netlist that the
# ECO'd layout is proved against.
ECO1_FLOW = $(MAKE) --no-print-directory FLOW_VARIANT=final_eco1 \
	VERILOG_FILES="$$($(ECO1_ENTRY) files | sed 's|^|$(CURDIR)/$(ECO1_SRC)/|' | tr '\n' ' ')"

.PHONY: synth-final-eco1 early-final-eco1

synth-final-eco1: final-eco1-src
	$(ECO1_FLOW) synth

# CI places no ECO revision, so its constraints are held on the synthesized netlist.
early-final-eco1: synth-final-eco1
	signoff run $(ECO1_CONFIG) --early build/flow/results/asap7/makalu_l1d/final_eco1/1_2_yosys.v \
		-j $(SIGNOFF_CORES) --out build/signoff-final-eco1-early

# The ECO on the final drop's routed database, stage by stage. A stage reruns when the content
# of its inputs, or of the stage before it, changes, as in the released flow. The start is
# the final drop's routed database as make rebuilds it, whose finish stage hash it reads.
ECO1_ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_WORK) FLOW_VARIANT=final_eco1 WAYS=$(WAYS)
ECO1_RESULTS := build/flow/results/asap7/makalu_l1d/final_eco1
ECO1_REPORTS := build/flow/reports/asap7/makalu_l1d/final_eco1
ECO1_STAMPS := build/flow/stamps/final_eco1_layout
ECO1_START := build/flow/results/asap7/makalu_l1d/final
ECO1_NETLIST_INPUTS := flow/eco1.tcl flow/eco1_locate.py flow/eco1_reference.tcl flow/eco1_patch.v \
	flow/eco1_patch.tcl flow/eco1_patch_cells.py scripts/netlist.py
# The route of the ECO: the whole bank again with placement frozen (full, the fallback of review
# row R38), or the touched nets alone in a scratch session with every other net held (touched,
# the method of run eco1-1, which leaves corner spacing markers against the held wiring).
ECO1_ROUTE ?= full
ifeq ($(ECO1_ROUTE),full)
ECO1_ROUTE_SCRIPT := flow/eco1_full_route.tcl
ECO1_ROUTE_INPUTS := flow/eco1_full_route.tcl flow/global_route_layers.tcl
else ifeq ($(ECO1_ROUTE),touched)
ECO1_ROUTE_SCRIPT := flow/eco1_route.tcl
ECO1_ROUTE_INPUTS := flow/eco1_route.tcl
else
$(error ECO1_ROUTE is full or touched, not $(ECO1_ROUTE))
endif
# the routed drop's nets to gate, named by their RTL signals in the released final drop
ECO1_SIGNALS := scheduler.store_answer request_stage.request_write \
	held_lines.request_match[0] held_lines.request_match[1] held_lines.request_match[2] held_lines.request_match[3]
ECO1_LIB_FILES = $$($(ECO1_ORFS) -s print-LIB_FILES | sed 's/^LIB_FILES: //')
ECO1_DONT_USE = $$($(ECO1_ORFS) -s print-DONT_USE_CELLS | sed 's/^DONT_USE_CELLS: //')

.PHONY: layout-final-eco1

layout-final-eco1: $(ECO1_STAMPS)/final.done

define eco1_hash
	@mkdir -p $(@D)
	@cat $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(ECO1_STAMPS)/netlist.hash: layout-final final-src FORCE
	$(call eco1_hash,$(FLOW_WORK)/stamps/final/final.hash $(ECO1_NETLIST_INPUTS) $(addprefix $(FINAL_SRC)/,$(shell $(FINAL_ENTRY) files 2>/dev/null)))

$(ECO1_STAMPS)/route.hash: $(ECO1_STAMPS)/netlist.done FORCE
	$(call eco1_hash,$(ECO1_STAMPS)/netlist.hash $(ECO1_ROUTE_INPUTS) flow/config.mk)

$(ECO1_STAMPS)/eco.hash: $(ECO1_STAMPS)/route.done FORCE
	$(call eco1_hash,$(ECO1_STAMPS)/route.hash $(ECO_INPUTS) flow/config.mk)

$(ECO1_STAMPS)/final.hash: $(ECO1_STAMPS)/eco.done FORCE
	$(call eco1_hash,$(ECO1_STAMPS)/eco.hash $(FINAL_INPUTS) flow/eco1_picture.tcl flow/config.mk)

# netlist change and placement of the new cells
$(ECO1_STAMPS)/netlist.done: $(ECO1_STAMPS)/netlist.hash
	@mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS)
	cp $(ECO1_START)/6_final.odb $(ECO1_RESULTS)/5_3_start.odb
	cp $(ECO1_START)/6_final.sdc $(ECO1_RESULTS)/5_3_start.sdc
	LIB_FILES="$(ECO1_LIB_FILES)" WAYS=$(WAYS) REFERENCE_JSON=$(ECO1_RESULTS)/eco1_reference.json \
	  REFERENCE_FILES="$$($(FINAL_ENTRY) files | sed 's|^|$(CURDIR)/$(FINAL_SRC)/|' | tr '\n' ' ')" \
	  yosys -c flow/eco1_reference.tcl > $(ECO1_REPORTS)/5_3_eco1_reference.log 2>&1 \
	  || { tail $(ECO1_REPORTS)/5_3_eco1_reference.log; exit 1; }
	python3 flow/eco1_locate.py --netlist $(ECO1_START)/6_final.v --reference $(ECO1_RESULTS)/eco1_reference.json \
	  --liberty $(ECO1_LIB_FILES) --signal $(ECO1_SIGNALS) --tcl $(ECO1_RESULTS)/eco1_located.tcl \
	  > $(ECO1_REPORTS)/5_3_eco1_locate.txt; status=$$?; cat $(ECO1_REPORTS)/5_3_eco1_locate.txt; exit $$status
	LIB_FILES="$(ECO1_LIB_FILES)" DONT_USE_CELLS="$(ECO1_DONT_USE)" PATCH_VERILOG=flow/eco1_patch.v \
	  PATCH_JSON=$(ECO1_RESULTS)/eco1_patch.json yosys -c flow/eco1_patch.tcl > $(ECO1_REPORTS)/5_3_eco1_patch.log 2>&1 \
	  || { tail $(ECO1_REPORTS)/5_3_eco1_patch.log; exit 1; }
	python3 flow/eco1_patch_cells.py --json $(ECO1_RESULTS)/eco1_patch.json --tcl $(ECO1_RESULTS)/eco1_cells.tcl
	ECO1_LOCATED=$(CURDIR)/$(ECO1_RESULTS)/eco1_located.tcl ECO1_CELLS=$(CURDIR)/$(ECO1_RESULTS)/eco1_cells.tcl \
	  $(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco1.tcl RUN_LOG_NAME_STEM=5_3_eco1
	touch $@

# route of the ECO-placed bank
$(ECO1_STAMPS)/route.done: $(ECO1_STAMPS)/route.hash
	$(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/$(ECO1_ROUTE_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco1_$(ECO1_ROUTE)_route
	cp $(ECO1_RESULTS)/5_3_start.sdc $(ECO1_RESULTS)/5_route.sdc
	touch $@

# the released timing ECO, on this variant's route
$(ECO1_STAMPS)/eco.done: $(ECO1_STAMPS)/eco.hash
	$(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco
	cat $(ECO1_REPORTS)/5_5_eco.txt
	touch $@

# final database with extraction, the GDS, the summary with its picture, and the picture
# with the ECO's cells marked
$(ECO1_STAMPS)/final.done: $(ECO1_STAMPS)/final.hash
	$(ECO1_ORFS) do-finish
	$(ECO1_ORFS) do-gds
	$(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/final_summary.tcl RUN_LOG_NAME_STEM=6_2_final_summary
	$(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco1_picture.tcl RUN_LOG_NAME_STEM=6_3_eco1_picture
	touch $@

# hand-off views of the ECO 1 revision, as make views writes them for the base
ECO1_VIEWS_DIR := build/views/final_eco1

.PHONY: views-final-eco1 signoff-final-eco1

views-final-eco1: layout-final-eco1
	@mkdir -p $(ECO1_VIEWS_DIR)
	$(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_slow \
		CORNERS=slow VIEWS_DIR=$(CURDIR)/$(ECO1_VIEWS_DIR)
	$(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_fast \
		CORNERS=fast VIEWS_DIR=$(CURDIR)/$(ECO1_VIEWS_DIR)
	sed -i '1i # generated by make views-final-eco1 from the final_eco1 revision' $(ECO1_VIEWS_DIR)/makalu_l1d.lef
	sed -i '1i /* generated by make views-final-eco1 from the final_eco1 revision */' $(ECO1_VIEWS_DIR)/makalu_l1d_slow.lib \
		$(ECO1_VIEWS_DIR)/makalu_l1d_fast.lib
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1_VIEWS_DIR)/makalu_l1d.gds
	cp $(ECO1_RESULTS)/6_final.v $(ECO1_VIEWS_DIR)/makalu_l1d.v
	cp constraints/makalu_l1d_func.sdc constraints/makalu_l1d_shift.sdc $(ECO1_VIEWS_DIR)/

# The ECO 1 revision starts from the final drop's routed database, which its flow builds first.
signoff-final-eco1: final-eco1-src synth-final-eco1 layout-final-eco1 views-final-eco1
	@status=0; \
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-signoff OWN_ODB=$(ECO1_RESULTS)/6_final.odb \
		OWN_RTL="$$($(ECO1_ENTRY) files | sed 's|^|$(ECO1_SRC)/|' | tr '\n' ' ')" || status=1; \
	exit $$status
