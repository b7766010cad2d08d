# DESIGN
FLOW_DIR              := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export DESIGN_ROOT    ?= $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME     = polar_decoder
export PLATFORM        = asap7

export VERILOG_FILES  ?= $(sort $(wildcard $(DESIGN_ROOT)/rtl/*.sv))
export SDC_FILE        = $(FLOW_DIR)/constraints/func.sdc

# The flow leaves scan_en free in func.sdc, so that placement and hold repair
# also see the shift paths. The hook after the tree reads the SDC again.
export SCAN_ENABLE_FREE = 1
export DESIGN_SDC_FILE  = $(SDC_FILE)

# MACROS
MACRO_NAMES            = fakeram7_64x256 fakeram_256x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# The fakeregfile ships no layout at all.
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
# Synthesis maps at the slow corner. Placement and repair see both corners, with
# the macros' only (typical) view in each list.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The ECO step on the routed block also repairs at the typical corner.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# LVT gives the flops and clock buffers, SLVT is there for repair.
export ASAP7_USE_VT    = LVT SLVT

# SYNTHESIS
export SYNTH_HDL_FRONTEND     = slang
export ABC_CLOCK_PERIOD_IN_PS = 1176

# The stock adder map (FAx1, HAxp5) gives slow carry chains at this clock.
export ADDER_MAP_FILE  =
export SYNTH_ARGS      = -noabc

# Units stay modules, so that cells can be counted and placed by unit.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 400

# FLOORPLAN
# The outline is fixed by flow/outline.mk, written by flow/scripts/outline.tcl.
# Before that exists the flow sizes the core from the same target.
export OUTLINE_FILE ?= $(FLOW_DIR)/outline.mk
-include $(OUTLINE_FILE)
ifeq ($(CORE_AREA),)
export CORE_UTILIZATION  = 54
export CORE_ASPECT_RATIO = 0.8
export CORE_MARGIN       = 1.08
endif

export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/scripts/floorplan.tcl
export PDN_TCL              = $(FLOW_DIR)/scripts/pdn.tcl
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/layer_rc.tcl

# Rows stop 1 um short of every macro as its keep-out. The pin channels are
# kept free of macros by the floorplan script. Partial blockages over them
# stopped the detailed placer (DPL-0036), so cells may use them freely.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl

# Repair adds buffers, which ORFS would leave off the supplies until the final report.
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/connect_supplies.tcl
export PLACE_DENSITY     = 0.60

# One site of padding on each side of every cell, in global and detailed
# placement. On R6's synthesis (trial T11c of run E7) the router's pin access
# then took 3 min 21 s instead of 10 min 39 s, and its first pass 61 min
# instead of 73, with 41,427 violations instead of 44,057. Lower densities
# without padding (0.56, 0.50) spread the registers and delayed the clock tree
# by 25 to 40 ps.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# Routability mode inflated cells by 220 % around the macro pin edges and then
# diverged (GPL-0305). Congestion is left to the pin channels and the router.
export GPL_ROUTABILITY_DRIVEN = 0

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# CLOCK TREE
# The macros' clock pins leave the tree builder's view and join the register
# tree after it (pre_cts.tcl, macro_clocks.tcl). Repair after the tree runs in
# the hook, once the SDC has been read again with the tree built, so that port
# budgets count from the mean clock arrival.
export PRE_CTS_TCL       = $(FLOW_DIR)/scripts/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL      = $(FLOW_DIR)/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN = 8
# Repair aims past the limits, since extracted parasitics after detailed
# routing came out slower than the global-route estimates (run R5: setup
# +0.01 ps at global route, -35.2 ps at sign-off; 36 pins over the 320 ps slew
# limit at SS, 369 ps at worst). Setup is repaired to 25 ps of slack, slew and
# capacitance to 20 % and 10 % under their limits.
export SETUP_SLACK_MARGIN = 25
export SLEW_MARGIN       = 20
export CAP_MARGIN        = 10
# The trunk and leaves use strong SLVT buffers. With LVT buffers the placed
# tree reached 415 ps at SS for 99 % of the registers.
export CTS_BUF_LIST      = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
# Further tree builder flags. The hook before the tree sets CTS_ARGS itself
# (clock_trunk.tcl). Without a diameter the builder clusters sinks by buffer
# load alone, and one leaf of a write_word_128 gate spread over 19 x 39 um
# with 89.3 ps of slew at TT on extracted parasitics (run R6).
export CTS_TREE_ARGS    ?= -sink_clustering_size 20 -sink_clustering_max_diameter 25

# ROUTING OF CLOCK NETS
# Clock nets route on M4 to M7. With M5 as their lowest layer the global
# router could not reach the leaf pins and overflowed every leaf cluster by
# about 185 tracks (run R1, first global route).
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/scripts/pre_grt.tcl
# The hook reads the stage's database again and repairs slew, hold and setup
# until its own estimate is clean (post_grt.tcl), then connects the buffers
# that repair added, which ORFS would leave off the supplies until the final
# report (1,572 pins in run R1).
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/post_grt.tcl

# FINAL DATABASE
# Port nets get their ports' names back before the final database and netlist
# are written (port_nets.tcl).
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/port_nets.tcl

# REPORTS
# Every stage's metrics report costs about half a minute at this size.
export SKIP_REPORT_METRICS = 1

# DETAILED ROUTING
# The routing step is the project's own (flow.mk, scripts/route.tcl) and runs
# the router with its stock schedule to its default iteration limit. A
# schedule whose later passes reroute only around violations took 60 % longer
# on a clip of R11's placement (run E13). The first pass took 49 to 64 min at
# 40 GB (runs R7b to R10), so nothing else should run beside it on a 48 GB
# machine.
