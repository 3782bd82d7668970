# Testbench: case files from the reference model, and the bench runs with Verilator

BENCH_DIR := build/bench
BENCH_BIN := $(BENCH_DIR)/obj/makalu_l1d_tb
BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_SOURCES := tb/makalu_tb_pkg.sv tb/makalu_l1d_tb.sv
BENCH_MACROS := macros/fakeram7_64x256.sv macros/fakeram7_64x28.sv
BENCH_CELLS := $(BENCH_DIR)/ICGx1_ASAP7_75t_R.sv
BENCH_PERIOD := 1.0416
BENCH_RUNS := \
	"+test=directed" \
	"+test=random +seed=1" \
	"+test=random +seed=2" \
	"+test=random +seed=3 +ways_stress" \
	"+test=reset_core" \
	"+test=reset_reg" \
	"+test=enables" \
	"+test=registers" \
	"+test=workload"

.PHONY: cases bench-build bench-sim

cases:
	python3 model/make_cases.py --out tests/cases

# the kit's clock gate for these runs only, its enable latched while CLK is low
$(BENCH_CELLS):
	mkdir -p $(BENCH_DIR)
	printf '%s\n' \
	  'module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);' \
	  '  logic enable_latched;' \
	  '  always_latch' \
	  '    if (!CLK)' \
	  '      enable_latched = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latched;' \
	  'endmodule' > $@

$(BENCH_BIN): $(BENCH_SOURCES) $(BENCH_MACROS) $(BENCH_CELLS) design.json $(wildcard rtl/*.sv)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
	  --top-module makalu_l1d_tb -Mdir $(BENCH_DIR)/obj -o makalu_l1d_tb \
	  $(BENCH_SOURCES) $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_CELLS) > $(BENCH_DIR)/build.log 2>&1

bench-build: $(BENCH_BIN)

bench-sim: $(BENCH_BIN)
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | sed 's/^+//; s/ +/,/g'); \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) $$run +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$name.log | tail -1); \
	  cycles=$$(sed -n 's/^FIGURE cycles //p' $(BENCH_DIR)/$$name.log | tail -1); \
	  printf '%-32s %-11s %7s cycles %6.2f s\n' "$$name" "$${verdict:-NO VERDICT}" "$$cycles" "$$seconds"; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status
