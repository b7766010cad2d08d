SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/polar_decoder.toml

.PHONY: all cases model-test bench mutants coverage early check-floorplan reset-four-state reset-paths picture picture-routed ci signoff own-checks clean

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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(FLOW_CORES) --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,coverage -j $(FLOW_CORES) --out build/signoff/coverage

reset-four-state:
	BUILD_DIR=build/reset_four_state scripts/reset_four_state.sh

.PHONY: parameter-check
parameter-check:
	BUILD_DIR=build/parameter_check scripts/parameter_check.sh

reset-paths: synth
	NETLIST=$(FLOW_RESULTS)/1_2_yosys.v sta -no_splash -exit scripts/reset_paths.tcl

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

# The final database is the ECO step's (flow/flow.mk). The marker picture is
# drawn from the last router report, the ECO step's or else the flow's, and only
# when one exists. RUN names the run in the titles (make picture-routed RUN=R7).
FINAL_ODB = $(ECO_RESULTS)/6_final.odb
FINAL_GDS = $(ECO_RESULTS)/6_final.gds
ROUTE_REPORT = $(firstword $(wildcard $(FLOW_WORK)/reports/asap7/polar_decoder/eco/6_0_eco_drc.rpt) \
  $(FLOW_WORK)/reports/asap7/polar_decoder/base/5_route_drc.rpt)

picture-routed:
	test -f $(FINAL_ODB)
	mkdir -p build
	rm -f build/routed.def
	openroad -no_splash -exit <(echo "read_db $(FINAL_ODB); write_def build/routed.def")
	$$PYTHON_EXE scripts/layout_picture.py build/routed.def runs/routed.png --label "$(RUN)"
	if [ -f $(ROUTE_REPORT) ]; then \
	  $$PYTHON_EXE scripts/marker_picture.py build/routed.def $(ROUTE_REPORT) runs/routed_markers.png \
	    --label "$(RUN)" --table build/routed_markers.rst; \
	else \
	  echo "no router report at $(ROUTE_REPORT), so runs/routed_markers.png is not drawn"; \
	fi

# SIGN-OFF
# The whole block from the RTL to GDS, the sign-off command on it, and then the
# project's own measurements on the same database. Each own check prints its
# verdict; the summary fails if any of them failed or did not run. The hand-off
# views are built from the same database, and -k keeps the own checks running
# when one of them fails.
SIGNOFF_OUT = build/signoff/full
OWN = build/own
PARASITICS = $(SIGNOFF_OUT)/parasitics
OWN_CHECKS = reset-paths scan-shift reset-four-state utilization clock-tree slvt-share gated-flop-share power-ratio

# The views and own checks run after any verdict. The target then fails unless
# the verdict is SIGNOFF PASS: SIGNOFF OPEN and PARTIAL exit 0 from the command,
# and neither is signed off.
signoff: eco
	verdict=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(FLOW_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || verdict=$$?; \
	$(PYTHON) scripts/verdict.py $(SIGNOFF_OUT)/report.json || verdict=1; \
	$(MAKE) -k handoff own-checks && exit $$verdict

$(OWN)/final.v: $(FINAL_ODB)
	mkdir -p $(OWN)
	openroad -no_splash -exit <(echo "read_db $(FINAL_ODB); write_verilog $@")

own-checks:
	mkdir -p $(OWN)
	rm -f $(OWN)/*.verdict
	-$(MAKE) -k $(addprefix $(OWN)/,$(addsuffix .verdict,$(OWN_CHECKS)))
	$(PYTHON) scripts/own_summary.py $(OWN) $(OWN_CHECKS)

$(OWN)/reset-paths.verdict: $(OWN)/final.v
	NETLIST=$(OWN)/final.v sta -no_splash -exit scripts/reset_paths.tcl 2>&1 | tee $(OWN)/reset-paths.log | tail -n 4
	grep -E 'PASS|FAIL' $(OWN)/reset-paths.log | tail -n 1 > $@

$(OWN)/scan-shift.verdict: $(OWN)/final.v
	$(PYTHON) scripts/scan_shift.py $(OWN)/final.v --chains 16 --work $(OWN)/scan_shift 2>&1 | tee $(OWN)/scan-shift.log
	grep -E 'PASS|FAIL' $(OWN)/scan-shift.log | tail -n 1 > $@

$(OWN)/reset-four-state.verdict:
	BUILD_DIR=$(OWN)/reset_four_state scripts/reset_four_state.sh 2>&1 | tee $(OWN)/reset-four-state.log
	grep -E 'RESET FOUR STATE (PASS|FAIL)' $(OWN)/reset-four-state.log | tail -n 1 > $@

$(OWN)/utilization.verdict: $(FINAL_ODB)
	$(PYTHON) scripts/floorplan_check.py $(FLOORPLAN_ODB) $(FINAL_ODB) 2>&1 | tee $(OWN)/utilization.log
	grep -E 'PASS|FAIL' $(OWN)/utilization.log | tail -n 1 > $@

$(OWN)/clock-tree.verdict: $(FINAL_ODB)
	SPEF_SLOW=$(PARASITICS)/SS.spef SPEF_TYPICAL=$(PARASITICS)/TT.spef SPEF_FAST=$(PARASITICS)/FF.spef \
	  scripts/clock_tree.sh $(FINAL_ODB) $(OWN)/clock_tree 2>&1 | tee $(OWN)/clock-tree.log
	grep -E 'PASS|FAIL' $(OWN)/clock-tree.log | tail -n 1 > $@

$(OWN)/slvt-share.verdict: $(FINAL_ODB)
	ODB=$(FINAL_ODB) openroad -no_splash -exit scripts/slvt_share.tcl 2>&1 | tee $(OWN)/slvt-share.log
	grep -E 'PASS|FAIL' $(OWN)/slvt-share.log | tail -n 1 > $@

$(OWN)/gated-flop-share.verdict: $(FINAL_ODB)
	ODB=$(FINAL_ODB) openroad -no_splash -exit scripts/gated_flop_share.tcl 2>&1 | tee $(OWN)/gated-flop-share.log
	grep -E 'PASS|FAIL' $(OWN)/gated-flop-share.log | tail -n 1 > $@

$(OWN)/power-ratio.verdict: $(OWN)/final.v
	$(PYTHON) scripts/power_ratio.py $(OWN)/final.v --spef typical=$(PARASITICS)/TT.spef \
	  --build $(OWN)/power 2>&1 | tee $(OWN)/power-ratio.log
	grep -E 'PASS|FAIL' $(OWN)/power-ratio.log | tail -n 1 > $@

# POWER SUMMARY
# Rewrites the generated tables of doc/power.rst from the power-ratio check's
# dumps, at TT and SS. RUN names the run in the tables (make power-summary RUN=R7).
.PHONY: power-summary
power-summary: $(OWN)/power-ratio.verdict
	$(PYTHON) scripts/power_summary.py $(OWN)/final.v --run "$(RUN)" --dumps $(OWN)/power \
	  --spef TT=$(PARASITICS)/TT.spef --spef SS=$(PARASITICS)/SS.spef \
	  --build $(OWN)/power_summary --doc doc/power.rst

# HAND-OFF
# Views of the final block for chip integration, from the final database and
# sign-off's parasitics. None of them is committed. The SPEF files are copies of
# sign-off's extraction, which are the same at all three corners because the kit
# has one RC rule file. The SDC files are func.sdc and shift.sdc as written back
# by OpenROAD at TT, so that they need no helper script and name the reference
# registers of the port budgets directly.
HANDOFF = build/handoff
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_CORNERS = SS TT FF
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7
HANDOFF_MACROS := $(shell sed -n 's/^MACRO_NAMES *= *//p' flow/config.mk)
HANDOFF_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/polar_decoder_$(corner).lib)
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/polar_decoder_$(corner).spef)
HANDOFF_SDCS = $(HANDOFF)/polar_decoder_func.sdc $(HANDOFF)/polar_decoder_shift.sdc
HANDOFF_NETLISTS = $(HANDOFF)/polar_decoder.v $(HANDOFF)/polar_decoder_supplies.v
HANDOFF_OPENROAD = openroad -no_splash -threads 1 -exit
HANDOFF_SESSION = PLATFORM_DIR=$(HANDOFF_PLATFORM) MACRO_NAMES="$(HANDOFF_MACROS)" ODB=$(FINAL_ODB)

.PHONY: handoff handoff-check
handoff: $(HANDOFF)/polar_decoder.gds $(HANDOFF)/polar_decoder.lef $(HANDOFF_LIBS) $(HANDOFF_NETLISTS) \
  $(HANDOFF_SPEFS) $(HANDOFF_SDCS)

# The flow's GDS holds the macros as empty cells. The script gives each one its
# LEF outline on the boundary layer and its name as a label.
$(HANDOFF)/polar_decoder.gds: $(FINAL_GDS) $(FINAL_ODB) scripts/handoff/black_box_gds.py
	mkdir -p $(HANDOFF_LOGS)
	klayout -b -r scripts/handoff/black_box_gds.py -rd in_gds=$< -rd out_gds=$@.part \
	  -rd lefs="$(foreach name,$(HANDOFF_MACROS),$(HANDOFF_PLATFORM)/lef/$(name).lef)" \
	  > $(HANDOFF_LOGS)/gds.log 2>&1 || { tail -n 5 $(HANDOFF_LOGS)/gds.log; exit 1; }
	mv $@.part $@

$(HANDOFF)/polar_decoder.lef: $(FINAL_ODB) flow/scripts/handoff_lef.tcl
	mkdir -p $(HANDOFF_LOGS)
	ODB=$(FINAL_ODB) OUT=$@.part $(HANDOFF_OPENROAD) flow/scripts/handoff_lef.tcl \
	  > $(HANDOFF_LOGS)/lef.log 2>&1 || { tail -n 5 $(HANDOFF_LOGS)/lef.log; exit 1; }
	mv $@.part $@

$(HANDOFF_NETLISTS) &: $(FINAL_ODB) flow/scripts/handoff_netlist.tcl
	mkdir -p $(HANDOFF_LOGS)
	ODB=$(FINAL_ODB) OUT=$(HANDOFF)/polar_decoder.v.part OUT_SUPPLIES=$(HANDOFF)/polar_decoder_supplies.v.part \
	  $(HANDOFF_OPENROAD) flow/scripts/handoff_netlist.tcl \
	  > $(HANDOFF_LOGS)/netlist.log 2>&1 || { tail -n 5 $(HANDOFF_LOGS)/netlist.log; exit 1; }
	mv $(HANDOFF)/polar_decoder.v.part $(HANDOFF)/polar_decoder.v
	mv $(HANDOFF)/polar_decoder_supplies.v.part $(HANDOFF)/polar_decoder_supplies.v

# The models read func.sdc without a driving cell on the clock ports, so that
# the clock tree arcs start at the pins and carry no port driver.
$(HANDOFF)/model.sdc: flow/constraints/func.sdc
	mkdir -p $(HANDOFF)
	sed 's/^\(set_driving_cell .*\)\[all_inputs\]$$/\1[all_inputs -no_clocks]/' $< > $@.part
	grep -q -- '-no_clocks' $@.part
	! grep '^set_driving_cell' $@.part | grep -v -- '-no_clocks'
	mv $@.part $@

# One session per corner, with that corner's cells and parasitics only.
$(HANDOFF_LIBS): $(HANDOFF)/polar_decoder_%.lib: $(FINAL_ODB) $(PARASITICS)/%.spef $(HANDOFF)/model.sdc \
  flow/scripts/handoff_model.tcl flow/scripts/handoff_load.tcl
	mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_SESSION) CORNER=$* SPEF=$(PARASITICS)/$*.spef SDC=$(HANDOFF)/model.sdc OUT=$@.part \
	  $(HANDOFF_OPENROAD) flow/scripts/handoff_model.tcl \
	  > $(HANDOFF_LOGS)/model_$*.log 2>&1 || { tail -n 5 $(HANDOFF_LOGS)/model_$*.log; exit 1; }
	mv $@.part $@

$(HANDOFF_SDCS): $(HANDOFF)/polar_decoder_%.sdc: $(FINAL_ODB) $(PARASITICS)/TT.spef flow/constraints/%.sdc \
  flow/scripts/handoff_sdc.tcl flow/scripts/handoff_load.tcl
	mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_SESSION) CORNER=TT SPEF=$(PARASITICS)/TT.spef SDC=flow/constraints/$*.sdc OUT=$@.part \
	  $(HANDOFF_OPENROAD) flow/scripts/handoff_sdc.tcl \
	  > $(HANDOFF_LOGS)/sdc_$*.log 2>&1 || { tail -n 5 $(HANDOFF_LOGS)/sdc_$*.log; exit 1; }
	mv $@.part $@

$(HANDOFF_SPEFS): $(HANDOFF)/polar_decoder_%.spef: $(PARASITICS)/%.spef
	mkdir -p $(HANDOFF)
	cp $< $@.part
	mv $@.part $@

# Reads the LEF and each model on a wrapper with one instance of the block.
# It builds nothing, so run it after handoff.
handoff-check:
	TECH_LEF=$(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef tests/handoff/check.sh $(HANDOFF) $(HANDOFF)/check

ci: model-test parameter-check mutants coverage reset-four-state reset-paths early check-floorplan

clean:
	rm -rf build/*
