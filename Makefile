# Makalu-L1D build, test and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help
CONFIG := signoff/makalu_l1d.toml
SIGNOFF_CORES ?= 8

include $(sort $(wildcard mk/*.mk))

.PHONY: help own-tests test ci ci-tests ci-tests-eco1 ci-tests-1066 ci-flow ci-flow-final ci-flow-1066 early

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

# CI runs six jobs side by side. The tests are the long part: each function run compiles three
# Verilator models at make -j 4 and then runs its mutants at -j. The ECO 1 revision's tests get
# a job, base and final drop share one, and the grade's lock, design and bench checks take a
# third, with the three-way bench runs of the final drop and the ECO 1 revision. The flows keep their eight threads busy only in global placement, about two cores for
# a few minutes, so all three start at once and end well before the tests. Each test job gets
# a third of the cores, which the mutant runs fill once the flows are done.
CI_SIGNOFF_CORES ?= $(shell n=$$(( $$(nproc) / 3 )); echo $$(( n < 2 ? 2 : n )))

# The patched copies are made first, so no two jobs write them. Seven recipes can start at
# once: the three test jobs, the three placements and the ECO 1 revision's resynthesis.
ci: final-src final-eco1-src final-1066-src
	$(MAKE) -j 7 --output-sync=target ci-tests-eco1 ci-tests-1066 ci-tests ci-flow ci-flow-final ci-flow-1066 \
		SIGNOFF_CORES=$(CI_SIGNOFF_CORES)

ci-tests:
	$(MAKE) --no-print-directory test
	$(MAKE) --no-print-directory test-final

ci-tests-eco1:
	$(MAKE) --no-print-directory test-final-eco1

ci-tests-1066:
	$(MAKE) --no-print-directory test-1066-bench
	$(MAKE) --no-print-directory final-bench-ways3 final-eco1-bench-ways3

ci-flow: place check-floorplan check-floorplan-fails early

ci-flow-final: place-final check-floorplan-final early-final early-final-eco1

ci-flow-1066: place-1066 check-floorplan-1066 early-1066

# constraints and taps on the placed database, as CI runs them
early: place
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/placed.odb -j $(SIGNOFF_CORES) --out build/signoff-early
