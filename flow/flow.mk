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
# AO221, AO32, OA211, OA222, AO222 and OA33 are left out everywhere: on R6's
# router report AO221x1, OA211x2 and AO32x1 held 62 % of the M2 end-of-line
# keep-outs on 9.8 % of the cell area, and on a clip of the placed block the
# router's first two passes left 57 % and 90 % fewer violations without these
# families, for 3.9 % more cell area at synthesis (run E10).
FLOW_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* \
  AO221x*_ASAP7* AO32x*_ASAP7* OA211x*_ASAP7* OA222x*_ASAP7* AO222x*_ASAP7* OA33x*_ASAP7*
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

# The routing step is the project's own (route.tcl), and the flow then finds
# it done and goes on with the fill cells.
route: grt
	$(MAKE) -f $(FLOW_ROOT)/flow.mk $(FLOW_RESULTS)/5_2_route.odb
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' route

$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_ROOT)/scripts/route.tcl
	rm -f $@
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' run RUN_SCRIPT=$(FLOW_ROOT)/scripts/route.tcl \
	  RUN_LOG_NAME_STEM=5_2_route
	test -f $@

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

# ECO
# Repair on the routed block (eco.tcl), written as the fill step of its own
# variant, whose final report and GDS the flow then makes. When the repair
# moved or added cells, the router (eco_route.tcl) and then the fill and the
# extraction (eco_finish.tcl) run in processes of their own, since the router
# keeps its memory to its end. The step is redone only when the content of
# its inputs changes.
ECO_RESULTS = $(FLOW_WORK)/results/asap7/polar_decoder/eco
ECO_INPUTS  = $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(FLOW_RESULTS)/6_final.spef \
  $(FLOW_ROOT)/scripts/eco.tcl $(FLOW_ROOT)/scripts/eco_vt.tcl $(FLOW_ROOT)/flow.mk \
  $(FLOW_ROOT)/scripts/eco_common.tcl $(FLOW_ROOT)/scripts/eco_route.tcl $(FLOW_ROOT)/scripts/eco_finish.tcl \
  $(FLOW_ROOT)/scripts/layer_rc.tcl $(FLOW_ROOT)/constraints/func.sdc $(FLOW_ROOT)/constraints/shift.sdc \
  $(FLOW_ROOT)/config.mk
# The step's hold swaps take cells to RVT, so its corner lists, LEF list and
# GDS list carry RVT besides the flow's LVT and SLVT. The resizer of
# ECO_ADD_CELLS=1 keeps to the flow's cells.
ECO_VT = LVT SLVT RVT
ECO = $(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE) *_ASAP7_75t_R' ASAP7_USE_VT='$(ECO_VT)' FLOW_VARIANT=eco

.PHONY: eco eco-inputs
eco: finish
	$(MAKE) -f $(FLOW_ROOT)/flow.mk eco-inputs
	$(MAKE) -f $(FLOW_ROOT)/flow.mk $(ECO_RESULTS)/6_final.gds

eco-inputs:
	mkdir -p $(ECO_RESULTS)
	sha256sum $(ECO_INPUTS) | cut -d ' ' -f 1 > $(ECO_RESULTS)/inputs.sha.new
	if cmp -s $(ECO_RESULTS)/inputs.sha.new $(ECO_RESULTS)/inputs.sha; then \
	  rm $(ECO_RESULTS)/inputs.sha.new; else mv $(ECO_RESULTS)/inputs.sha.new $(ECO_RESULTS)/inputs.sha; fi

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/inputs.sha
	rm -f $@ $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/6_0_eco_unrouted.* \
	  $(ECO_RESULTS)/6_0_eco_routed.* $(FLOW_WORK)/reports/asap7/polar_decoder/eco/6_0_eco_drc.rpt
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_eco_input.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_eco_input.sdc
	cp $(FLOW_RESULTS)/6_final.spef $(ECO_RESULTS)/6_0_eco_input.spef
	$(ECO) CORNERS='slow typical fast' run RUN_SCRIPT=$(FLOW_ROOT)/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	if test -f $(ECO_RESULTS)/6_0_eco_unrouted.odb; then \
	  $(ECO) CORNERS='slow typical fast' run RUN_SCRIPT=$(FLOW_ROOT)/scripts/eco_route.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_route && \
	  $(ECO) CORNERS='slow typical fast' run RUN_SCRIPT=$(FLOW_ROOT)/scripts/eco_finish.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_finish; fi
	test -f $@ && test -f $(ECO_RESULTS)/6_1_fill.sdc

# The flow's own SDC step would copy the routing step's SDC, which this variant
# lacks, so the ECO's SDC is copied here.
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO) do-6_report
	test -f $@

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ECO) do-gds
	test -f $@
