SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/polar_decoder.toml

.PHONY: all cases model-test bench mutants early check-floorplan picture ci signoff clean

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
FLOORPLAN_ODB = $(FLOW_RESULTS)/2_floorplan.odb
GPL_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb

early: gpl
	signoff run $(SIGNOFF_CONFIG) --early $(GPL_ODB) -j $(FLOW_CORES) --out build/signoff/early

check-floorplan: gpl
	$(PYTHON) scripts/floorplan_check.py $(FLOORPLAN_ODB) $(GPL_ODB)

# LAYOUT PICTURE
picture: place
	openroad -no_splash -exit <(echo "read_db $(PLACED_ODB); write_def build/placed.def")
	$$PYTHON_EXE scripts/layout_picture.py build/placed.def runs/placed.png

ci: model-test mutants early check-floorplan

clean:
	rm -rf build/*
