# Own sign-off checks: scan shift, unknowns after reset and SLVT share

OWN_DIR := build/own-checks
OWN_ODB ?= build/flow/results/asap7/makalu_l1d/base/6_final.odb
OWN_NETLIST ?=
OWN_SOURCE = $(if $(OWN_NETLIST),--netlist $(OWN_NETLIST),--odb $(OWN_ODB))
OWN_MACROS := macros/fakeram7_64x256.sv macros/fakeram7_64x28.sv
OWN_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SLVT_LIMIT_PCT ?= 32

# the bad inputs of the -fails targets start from the placed database
OWN_FAILS_ODB ?= build/flow/results/asap7/makalu_l1d/base/placed.odb
OWN_FAILS_DIR := $(OWN_DIR)/fails

.PHONY: scan-shift x-check slvt-share own-signoff
.PHONY: scan-shift-fails x-check-fails slvt-share-fails own-checks-fail

scan-shift:
	python3 scripts/scan_shift.py $(OWN_SOURCE) --work $(OWN_DIR)/scan-shift --macros $(OWN_MACROS)

x-check:
	python3 scripts/x_check.py --files $(OWN_RTL) --macros $(OWN_MACROS) --work $(OWN_DIR)/x-check

slvt-share:
	python3 scripts/slvt_share.py $(OWN_SOURCE) --work $(OWN_DIR)/slvt-share --limit-pct $(SLVT_LIMIT_PCT)

# every check on the final database, and a failure if any of them fails
own-signoff:
	@failed=""; \
	for check in scan-shift x-check slvt-share; do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check OWN_ODB=$(OWN_ODB) OWN_NETLIST=$(OWN_NETLIST) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own sign-off FAILED:$$failed"; exit 1; fi; \
	echo "own sign-off PASS"

# bad inputs
$(OWN_FAILS_DIR)/placed.v: $(OWN_FAILS_ODB)
	@mkdir -p $(@D)
	printf '%s\n' 'read_db $<' 'write_verilog $@' > $(OWN_FAILS_DIR)/write_verilog.tcl
	openroad -no_splash -exit $(OWN_FAILS_DIR)/write_verilog.tcl > $(OWN_FAILS_DIR)/write_verilog.log 2>&1

# Chains 4 and 9 trade their first flops, so scan_in[4] comes out at scan_out[9].
scan-shift-fails: $(OWN_FAILS_DIR)/placed.v
	sed 's/\.SI(scan_in_4)/.SI(swapped)/; s/\.SI(scan_in_9)/.SI(scan_in_4)/; s/\.SI(swapped)/.SI(scan_in_9)/' \
		$< > $(OWN_FAILS_DIR)/scan_swapped.v
	@if [ $$(diff $< $(OWN_FAILS_DIR)/scan_swapped.v | grep -c '^>') -ne 2 ]; then \
		echo "the chain heads scan_in_4 and scan_in_9 were not found in $<"; exit 1; fi
	@python3 scripts/scan_shift.py --netlist $(OWN_FAILS_DIR)/scan_swapped.v \
		--work $(OWN_FAILS_DIR)/scan-shift --macros $(OWN_MACROS) > $(OWN_FAILS_DIR)/scan-shift.log 2>&1; \
	status=$$?; grep "^FAIL" $(OWN_FAILS_DIR)/scan-shift.log; \
	if [ $$status -eq 1 ] && grep -q "^FAIL: chain 4 ends on scan_out\[9\]" $(OWN_FAILS_DIR)/scan-shift.log; then \
		echo "scan_shift.py failed on the swapped chains, as it must"; \
	else echo "scan_shift.py did not fail on the swapped chains (exit $$status)"; exit 1; fi

# The register block loses the reset of its write address holding register.
x-check-fails:
	@rm -rf $(OWN_FAILS_DIR)/rtl
	@mkdir -p $(OWN_FAILS_DIR)/rtl
	cp $(OWN_RTL) $(OWN_FAILS_DIR)/rtl/
	sed -i '0,/address_held <= 1.b0;/{/address_held <= 1.b0;/d}' $(OWN_FAILS_DIR)/rtl/makalu_regs.sv
	@if cmp -s rtl/makalu_regs.sv $(OWN_FAILS_DIR)/rtl/makalu_regs.sv; then \
		echo "the reset of address_held was not found in rtl/makalu_regs.sv"; exit 1; fi
	@python3 scripts/x_check.py --files $(patsubst rtl/%,$(OWN_FAILS_DIR)/rtl/%,$(OWN_RTL)) \
		--macros $(OWN_MACROS) --work $(OWN_FAILS_DIR)/x-check > $(OWN_FAILS_DIR)/x-check.log 2>&1; \
	status=$$?; grep "^FAIL" $(OWN_FAILS_DIR)/x-check.log; \
	if [ $$status -eq 1 ] && grep -q "^FAIL: axi_awready unknown" $(OWN_FAILS_DIR)/x-check.log; then \
		echo "x_check.py failed on the RTL without that reset, as it must"; \
	else echo "x_check.py did not fail on the RTL without that reset (exit $$status)"; exit 1; fi

# Every RVT cell becomes its SLVT twin.
slvt-share-fails: $(OWN_FAILS_DIR)/placed.v
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $(OWN_FAILS_DIR)/slvt_swapped.v
	@python3 scripts/slvt_share.py --netlist $(OWN_FAILS_DIR)/slvt_swapped.v \
		--work $(OWN_FAILS_DIR)/slvt-share > $(OWN_FAILS_DIR)/slvt-share.log 2>&1; \
	status=$$?; cat $(OWN_FAILS_DIR)/slvt-share.log; \
	if [ $$status -eq 1 ] && grep -q "^FAIL: SLVT share .* is over 32%" $(OWN_FAILS_DIR)/slvt-share.log; then \
		echo "slvt_share.py failed on the swapped cells, as it must"; \
	else echo "slvt_share.py did not fail on the swapped cells (exit $$status)"; exit 1; fi

own-checks-fail: scan-shift-fails x-check-fails slvt-share-fails
