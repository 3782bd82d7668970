# Makalu-L1D build, test and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help
CONFIG := signoff/makalu_l1d.toml
SIGNOFF_CORES ?= 8

include $(sort $(wildcard mk/*.mk))

.PHONY: help own-tests test function ci early

help:
	@echo "make test       own tests, then lock, design and bench through signoff"
	@echo "make function   bench, coverage and mutants through signoff"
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
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff-bench

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff-function

ci: test function place check-floorplan check-floorplan-fails early

# constraints and taps on the placed database, as CI runs them
early: place
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/placed.odb -j $(SIGNOFF_CORES) --out build/signoff-early
