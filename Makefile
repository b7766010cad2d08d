SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/polar_decoder.toml

.PHONY: all cases model-test bench mutants early check-floorplan ci signoff clean

all: bench

# MODEL AND CASES
cases:
	$(PYTHON) model/make_cases.py

model-test:
	$(PYTHON) tests/test_model.py

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

# FLOW
include flow/flow.mk

# CHECKS ON THE PLACED DESIGN
early: gpl
	signoff run $(SIGNOFF_CONFIG) --early $(GPL_ODB) --out build/signoff/early

check-floorplan: gpl
	$(PYTHON) scripts/floorplan_check.py $(GPL_ODB)

ci: model-test mutants early check-floorplan

clean:
	rm -rf build/*
