# Final drop: the base sources patched by eco/final/*.patch, with lint, bench, its sign-off
# configuration and the flow through placement

FINAL_DIR := build/final
FINAL_SRC := $(FINAL_DIR)/src
FINAL_CONFIG := signoff/makalu_l1d_final.toml
# the patched design.json with its sources named from the project root, for signoff
FINAL_DESIGN := $(FINAL_DIR)/design.json
FINAL_PATCHES = $(sort $(wildcard eco/final/*.patch))
FINAL_COPIED := rtl tb macros model tests design.json
# an entry of the patched design.json, one line per list item
FINAL_ENTRY = python3 -c 'import functools, json, sys; value = functools.reduce(lambda d, k: d[k], sys.argv[2:], json.load(open(sys.argv[1]))); print("\n".join(value) if isinstance(value, list) else value)' $(CURDIR)/$(FINAL_SRC)/design.json
FINAL_CELLS := $(FINAL_DIR)/ICGx1_ASAP7_75t_R.sv
FINAL_MACROS := macros/fakeram7_64x256.sv macros/fakeram7_64x28.sv
FINAL_BENCH_DIR := $(FINAL_DIR)/bench
FINAL_BENCH_BIN := $(FINAL_BENCH_DIR)/obj/makalu_l1d_tb
FINAL_BENCH_TIMEOUT := 600
# scan netlist cell area of the base revision, and the core outside the macros that it sized
FINAL_BASE_AREA := 6592.5

.PHONY: final-src final-lint final-bench-build final-bench-sim final-synth-area test-final
.PHONY: place-final check-floorplan-final early-final grt-final layout-final

final-src: $(FINAL_DESIGN)

# The copy is rebuilt next to the old one and swapped in only when it differs, so that an
# unchanged source keeps its dates and the bench is not rebuilt. It is remade only when a
# patch or a base source changes, because jobs that read it may run side by side.
$(FINAL_DESIGN): $(FINAL_PATCHES) $(shell find $(FINAL_COPIED) -type f -not -path '*/__pycache__/*') mk/final.mk
	@rm -rf $(FINAL_SRC).new
	@mkdir -p $(FINAL_SRC).new
	cp -r $(FINAL_COPIED) $(FINAL_SRC).new/
	@for patch_file in $(FINAL_PATCHES); do \
	  echo "patch -p1 < $$patch_file"; \
	  patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(FINAL_SRC).new < $$patch_file \
	    || { echo "$$patch_file does not apply"; exit 1; }; \
	done
	@if diff -rq $(FINAL_SRC).new $(FINAL_SRC) > /dev/null 2>&1; then \
	  rm -rf $(FINAL_SRC).new; \
	else \
	  rm -rf $(FINAL_SRC); mv $(FINAL_SRC).new $(FINAL_SRC); \
	fi
	@python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); \
	  moved = lambda paths: [sys.argv[2] + "/" + path for path in paths]; \
	  design["files"] = moved(design["files"]); design["inc"] = moved(design["inc"]); \
	  design["bench"]["files"] = moved(design["bench"]["files"]); design["bench"]["inc"] = moved(design["bench"]["inc"]); \
	  print(json.dumps(design, indent=2))' $(FINAL_SRC)/design.json $(FINAL_SRC) > $@.new
	@mv $@.new $@

# the kit's clock gate for lint and the bench, its enable latched while CLK is low
$(FINAL_CELLS):
	mkdir -p $(FINAL_DIR)
	printf '%s\n' \
	  'module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);' \
	  '  logic enable_latched;' \
	  '  always_latch' \
	  '    if (!CLK)' \
	  '      enable_latched = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latched;' \
	  'endmodule' > $@

final-lint: final-src $(FINAL_CELLS)
	cd $(FINAL_SRC) && verilator --lint-only -Wall --top-module makalu_l1d \
	  $$($(FINAL_ENTRY) files) $(FINAL_MACROS) $(CURDIR)/$(FINAL_CELLS)
	@echo "final-lint: clean"

# The file lists come from the patched design.json, so a bench patch can add files and runs.
final-bench-build: final-src $(FINAL_CELLS)
	@$(MAKE) --no-print-directory $(FINAL_BENCH_BIN)

$(FINAL_BENCH_BIN): $(FINAL_CELLS) $(wildcard $(FINAL_SRC)/design.json $(FINAL_SRC)/rtl/*.sv $(FINAL_SRC)/tb/*.sv $(FINAL_SRC)/macros/*.sv)
	@mkdir -p $(FINAL_BENCH_DIR)
	cd $(FINAL_SRC) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
	  --top-module $$($(FINAL_ENTRY) bench top) -Mdir $(CURDIR)/$(FINAL_BENCH_DIR)/obj -o makalu_l1d_tb \
	  $$($(FINAL_ENTRY) bench files) $$($(FINAL_ENTRY) files) $(FINAL_MACROS) \
	  $(CURDIR)/$(FINAL_CELLS) > $(CURDIR)/$(FINAL_BENCH_DIR)/build.log 2>&1

# Runs start in the patched copy, where the bench finds its case files.
final-bench-sim: final-bench-build
	@status=0; \
	runs=$$($(FINAL_ENTRY) bench plusargs); \
	while IFS= read -r run; do \
	  name=$$(echo $$run | sed 's/^+//; s/ +/,/g'); \
	  start=$$(date +%s.%N); \
	  (cd $(FINAL_SRC) && timeout $(FINAL_BENCH_TIMEOUT) $(CURDIR)/$(FINAL_BENCH_BIN) $$run +period_ns=$(BENCH_PERIOD)) \
	    > $(FINAL_BENCH_DIR)/$$name.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(FINAL_BENCH_DIR)/$$name.log | tail -1); \
	  cycles=$$(sed -n 's/^FIGURE cycles //p' $(FINAL_BENCH_DIR)/$$name.log | tail -1); \
	  printf '%-32s %-11s %7s cycles %6.2f s\n' "$$name" "$${verdict:-NO VERDICT}" "$$cycles" "$$seconds"; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done <<< "$$runs"; \
	exit $$status

# The held-line wait cases run again with three ways, in a bench build of its own. Its copy of
# the bench sets the bank's WAYS, since the bench that sign-off runs overrides no parameter.
FINAL_WAYS3_DIR := $(FINAL_DIR)/bench_ways3
FINAL_WAYS3_BIN := $(FINAL_WAYS3_DIR)/obj/makalu_l1d_tb
WAYS3_RUNS := +test=held_wait_own_fill +test=held_wait_fill_stream +test=held_wait_stale_victim

.PHONY: final-bench-ways3

$(FINAL_WAYS3_BIN): $(FINAL_CELLS) $(wildcard $(FINAL_SRC)/design.json $(FINAL_SRC)/rtl/*.sv $(FINAL_SRC)/tb/*.sv $(FINAL_SRC)/macros/*.sv)
	@mkdir -p $(FINAL_WAYS3_DIR)
	sed 's/^  makalu_l1d dut ($$/  makalu_l1d #(.WAYS (WAYS)) dut (/' $(FINAL_SRC)/tb/makalu_l1d_tb.sv > $(FINAL_WAYS3_DIR)/makalu_l1d_tb.sv
	@grep -q '^  makalu_l1d #(.WAYS (WAYS)) dut ($$' $(FINAL_WAYS3_DIR)/makalu_l1d_tb.sv \
	  || { echo "the bench's instance of makalu_l1d was not found"; exit 1; }
	cd $(FINAL_SRC) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 -DMAKALU_TB_WAYS=3 \
	  --top-module $$($(FINAL_ENTRY) bench top) -Mdir $(CURDIR)/$(FINAL_WAYS3_DIR)/obj -o makalu_l1d_tb \
	  $$($(FINAL_ENTRY) bench files | sed 's|^tb/makalu_l1d_tb.sv$$|$(CURDIR)/$(FINAL_WAYS3_DIR)/makalu_l1d_tb.sv|') \
	  $$($(FINAL_ENTRY) files) $(FINAL_MACROS) \
	  $(CURDIR)/$(FINAL_CELLS) > $(CURDIR)/$(FINAL_WAYS3_DIR)/build.log 2>&1

final-bench-ways3: final-src $(FINAL_CELLS)
	@$(MAKE) --no-print-directory $(FINAL_WAYS3_BIN)
	@status=0; \
	for run in $(WAYS3_RUNS); do \
	  name=$$(echo $$run | sed 's/^+//'); \
	  (cd $(FINAL_SRC) && timeout $(FINAL_BENCH_TIMEOUT) $(CURDIR)/$(FINAL_WAYS3_BIN) $$run +period_ns=$(BENCH_PERIOD)) \
	    > $(FINAL_WAYS3_DIR)/$$name.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(FINAL_WAYS3_DIR)/$$name.log | tail -1); \
	  cycles=$$(sed -n 's/^FIGURE cycles //p' $(FINAL_WAYS3_DIR)/$$name.log | tail -1); \
	  printf '%-32s %-11s %7s cycles, WAYS = 3\n' "$$name" "$${verdict:-NO VERDICT}" "$$cycles"; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

# function checks of the final drop through its own configuration
test-final: final-src
	signoff run $(FINAL_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff-final-function

# The final drop runs the base revision's flow in a variant of its own, from the patched RTL.
FINAL_FLOW = $(MAKE) --no-print-directory FLOW_VARIANT=final ROUTE_SLEW_REPAIR=1 \
	FLOW_CONFIG="flow/config.mk flow/final_drop.mk" VARIANT_PLACE_INPUTS=flow/place_fanout.tcl \
	VERILOG_FILES="$$($(FINAL_ENTRY) files | sed 's|^|$(CURDIR)/$(FINAL_SRC)/|' | tr '\n' ' ')"

place-final: final-src
	$(FINAL_FLOW) place

# The requirements put the final drop near 48% in the base revision's core.
check-floorplan-final: place-final
	$(FINAL_FLOW) check-floorplan CHECK_UTILIZATION=48 CHECK_UTILIZATION_TOLERANCE=2

# the later stages of the final drop, and its sign-off with the frozen pins and outline
grt-final: final-src
	$(FINAL_FLOW) grt

layout-final: final-src
	$(FINAL_FLOW) final

early-final: place-final
	signoff run $(FINAL_CONFIG) --early $(FLOW_WORK)/results/asap7/makalu_l1d/final/placed.odb -j $(SIGNOFF_CORES) --out build/signoff-final-early

# Synthesis of the patched RTL, and its scan netlist's cell area against the base revision's,
# in the base revision's core.
final-synth-area: final-src
	$(FINAL_FLOW) synth
	@$(OPENROAD_PYTHON) flow/core_size.py $(FLOW_WORK)/results/asap7/makalu_l1d/final/1_synth.odb \
	  > $(FINAL_DIR)/core_size.log 2>&1 || { cat $(FINAL_DIR)/core_size.log; exit 1; }
	@core=$$(sed -n 's/^export CORE_AREA ?= //p' flow/config.mk); \
	awk -v base=$(FINAL_BASE_AREA) -v core="$$core" ' \
	  /^scan netlist cell area/ { area = $$5; macros = $$8 } \
	  END { \
	    split(core, edge, " "); \
	    outside = (edge[3] - edge[1]) * (edge[4] - edge[2]) - macros; \
	    printf "final drop scan netlist cell area %.1f um2, base %.1f um2 (%+.1f um2, %+.1f%%)\n", \
	      area, base, area - base, 100 * (area - base) / base; \
	    printf "utilization in the base core (%.1f um2 outside the macros): %.1f%%, base %.1f%%\n", \
	      outside, 100 * area / outside, 100 * base / outside; \
	  }' $(FINAL_DIR)/core_size.log
