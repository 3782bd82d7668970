# Makalu-L1D build, test and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help
CONFIG := signoff/makalu_l1d.toml
SIGNOFF_CORES ?= 8

include $(sort $(wildcard mk/*.mk))

.PHONY: help own-tests test ci ci-tests ci-tests-eco1 ci-flow ci-flow-final early

help:
	@echo "make test       own tests, then lock, design, bench, coverage and mutants through signoff"
	@echo "make place      flow through global placement"
	@echo "make early      signoff --early on the placed database"
	@echo "make ci         everything that CI runs"
	@echo "make model      Murphi models (outside CI)"
	@echo "make signoff    clean rebuild to GDS and the whole sign-off run"

# own tests: the committed case files are what the reference model writes
own-tests:
	python3 model/make_cases.py --out build/cases-check
	diff -r build/cases-check tests/cases

test: own-tests
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff-function

# CI runs the tests beside the flow. The flow takes its own NUM_CORES (8) threads, so signoff
# gets what the machine has left.
CI_SIGNOFF_CORES ?= $(shell n=$$(( $$(nproc) - 8 )); echo $$(( n < 2 ? 2 : n )))

# The tests of base and final drop one after the other, the ECO 1 revision's beside them, and
# the flows of base and final drop through placement. The patched copies are made first, so
# no two jobs write them.
ci: final-src final-eco1-src
	$(MAKE) -j 4 --output-sync=target ci-tests ci-tests-eco1 ci-flow ci-flow-final SIGNOFF_CORES=$(CI_SIGNOFF_CORES)

ci-tests:
	$(MAKE) --no-print-directory test
	$(MAKE) --no-print-directory test-final

ci-tests-eco1:
	$(MAKE) --no-print-directory test-final-eco1

ci-flow: place check-floorplan check-floorplan-fails early

ci-flow-final: place-final check-floorplan-final early-final early-final-eco1

# constraints and taps on the placed database, as CI runs them
early: place
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/placed.odb -j $(SIGNOFF_CORES) --out build/signoff-early
