utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_input.odb 6_0_eco_input.sdc
set block [ord::get_db_block]

source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] eco_vt.tcl]

# MARGINS
# The step reads the same extraction as sign-off, so its margins only cover
# the small change that its own cells make to the wiring, not the gap between
# placement estimates and extraction that the flow's margins are for (setup
# 25 ps, hold 8 ps, slew 20 %, capacitance 10 %).
set ::env(SETUP_SLACK_MARGIN) 2
set ::env(HOLD_SLACK_MARGIN) 2
set ::env(SLEW_MARGIN) 5
set ::env(CAP_MARGIN) 5

# PARASITICS
# The final report's own extraction of the routed block (eco_common.tcl).
read_parasitics $::env(RESULTS_DIR)/6_0_eco_input.spef
read_mode func
slack_report "before repair, func mode"

# At most this many threshold-voltage swaps for each side in each mode.
set vt_steps 40
if {[info exists ::env(ECO_VT_STEPS)]} {
  set vt_steps $::env(ECO_VT_STEPS)
}

# SNAPSHOT
# Unchanged cells stay locked during legalization, and the nets of every cell
# that is new, resized or moved lose their wires before the router runs.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers

# CELLS FOR THE ROUTER
# The design-rule and hold repairs add buffers, which the router must then
# connect. On R8's routed block the router, alone in its own process, grew to
# 49.0 GB a fifth of the way through its first pass and was ended by the
# kernel; with guides only on the changed nets, jemalloc or two glibc arenas
# it still grew too fast or stalled (run R8). On this machine the step
# therefore repairs setup and hold by threshold-voltage swaps alone
# (eco_vt.tcl). The kit's RVT, LVT and SLVT forms of a cell share footprint,
# pins and wires, so a swap keeps the routing as it is.
# ECO_ADD_CELLS=1 runs the repairs that add cells instead, for a machine with
# the memory.
set add_cells 0
if {[info exists ::env(ECO_ADD_CELLS)]} {
  set add_cells $::env(ECO_ADD_CELLS)
}

# The global router's incremental mode takes the wires off every net of a
# cell whose master changes, a threshold-voltage swap too (three nets of R8's
# swapped cell were left open), so it runs only with the repairs, whose nets
# the router connects again.
if {!$add_cells} {
  # SWAPS IN FUNC MODE
  # Setup first, with hold kept at its margin or where it was, then hold
  # with setup kept so.
  eco_vt::load_rvt
  eco_vt::repair max $::env(SETUP_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN) $vt_steps "setup, func mode"
  eco_vt::repair min $::env(HOLD_SLACK_MARGIN) $::env(SETUP_SLACK_MARGIN) $vt_steps "hold, func mode"
}
if {$add_cells} {
  global_route -start_incremental

  # DESIGN RULES
  # Each corner keeps its own slews, and sign-off judges slew at SS, TT and
  # FF, so the typical corner is loaded too (CORNERS of this step).
  repair_design_helper

  # HOLD IN BOTH MODES
  # As after the tree (post_cts.tcl): the shift SDC is read with the
  # functional exceptions between the clocks (hold false paths and maximum
  # delays) taken out and the scan enable free.
  repair_timing_helper -hold
}
read_mode func
unset_path_exceptions -from [get_clocks ring_clk] -to [get_clocks core_clk]
unset_path_exceptions -from [get_clocks core_clk] -to [get_clocks ring_clk]
read_sdc [file join $sdc_folder shift.sdc]
unset_case_analysis [get_ports scan_en]
slack_report "shift mode before hold repair"
if {$add_cells} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
} else {
  utl::info FLW 995 "ECO: no design-rule repair and no cell added (ECO_ADD_CELLS is 0)."
  eco_vt::repair min $::env(HOLD_SLACK_MARGIN) $::env(SETUP_SLACK_MARGIN) $vt_steps "hold, shift mode"
  eco_vt::repair max $::env(SETUP_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN) $vt_steps "setup, shift mode"
}
read_mode func

# SETUP
# With the repairs that add cells, the resizer's threshold-voltage swaps run
# inside the global router's incremental mode, which takes the wires off the
# swapped cell's nets for the router to connect again; outside that mode the
# resizer's first swap stopped the tool (signal 11 in the global router's
# dirty-net callback, R8's ECO step). The step's own swaps (eco_vt.tcl) go
# through the timer's replace_cell alone, which keeps the wires.
if {$add_cells} {
  repair_timing_helper -setup -sequence vt_swap -skip_last_gasp
} else {
  # The shift mode's swaps may have moved func mode's slack.
  eco_vt::repair max $::env(SETUP_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN) $vt_steps "setup, func mode again"
  eco_vt::repair min $::env(HOLD_SLACK_MARGIN) $::env(SETUP_SLACK_MARGIN) $vt_steps "hold, func mode again"
  eco_vt::report
  slack_report "after threshold-voltage repair, func mode"
}

# PLACEMENT
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [vt_base [lindex [dict get $before $name] 0]] eq [vt_base [[$inst getMaster] getName]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
# The new and resized cells get the padding of the placement stages, so that
# the router finds access to their pins.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# TOUCHED NETS
# A cell that only changed its threshold voltage (the same cell name but for
# the _L, _SL or _R ending, at the same place) keeps its wires (see
# vt_base above).
set touched {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name]} {
    set was [dict get $before $name]
    if {$was eq $now} {
      continue
    }
    if {[vt_base [lindex $was 0]] eq [vt_base [lindex $now 0]] && [lindex $was 1] eq [lindex $now 1]} {
      incr swapped
      continue
    }
  }
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 990 "ECO: $moved cells new, resized or moved, $swapped swapped in threshold voltage only; wires of $destroyed of [dict size $touched] touched nets removed."
global_connect
if {$add_cells} {
  global_route -end_incremental
}

# ROUTING
# The router works over the whole block even for a few nets. On R7b's routed
# block, in this step's process beside its timing data, it was stopped by the
# machine's memory at 46.5 GB a fifth of the way through its first pass (run
# R7c). It therefore runs only when a net lost its wires, and then in a
# process of its own (eco_route.tcl), from the database written here with
# its global routes; the fill and the extraction follow in a third
# (eco_finish.tcl).
if {$moved == 0} {
  utl::info FLW 992 "ECO: no cell new, resized or moved; the routing stays as it is."
  finish_eco
} else {
  utl::info FLW 993 "ECO: $moved cells to route; the router runs in a process of its own."
  orfs_write_db $::env(RESULTS_DIR)/6_0_eco_unrouted.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_0_eco_unrouted.sdc
}
