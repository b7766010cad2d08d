# ORFS
FLOW_HOME   ?= /opt/orfs/flow
FLOW_ROOT   := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
FLOW_WORK   ?= $(abspath $(FLOW_ROOT)/../build/flow)
FLOW_CORES  ?= 4
OUTLINE_FILE ?= $(FLOW_ROOT)/outline.mk
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/polar_decoder/base

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
# DFFHQx4 has no scan twin. Synthesis also leaves out the scan flops and SLVT,
# which only repair may use.
FLOW_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*
SYNTH_DONT_USE = $(FLOW_DONT_USE) SDF* *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) $(FLOW_ARGS)

.PHONY: synth floorplan gpl place cts grt route finish outline flow-report

# STAGES
# ORFS keeps a database after every step, so each target restarts from the
# first step whose inputs changed.
synth:
	$(ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth

floorplan: synth
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' floorplan

gpl: floorplan
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_RESULTS)/3_3_place_gp.odb

place: floorplan
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' place

cts: place
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' cts

grt: cts
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_RESULTS)/5_1_grt.odb

route: grt
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' route

finish: route
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' finish

# OUTLINE
# Run once at RTL freeze, after a floorplan, to fix the die and core. The old
# floorplan is removed, so that the next one is made on the fixed outline.
outline: floorplan
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' run RUN_SCRIPT=$(FLOW_ROOT)/scripts/outline.tcl \
	  RUN_LOG_NAME_STEM=outline OUTLINE_FILE=$(abspath $(OUTLINE_FILE))
	$(ORFS) clean_floorplan clean_place

# REPORT
flow-report:
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' run RUN_SCRIPT=$(FLOW_ROOT)/scripts/report.tcl \
	  RUN_LOG_NAME_STEM=report
