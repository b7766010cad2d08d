utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_input.odb 6_0_eco_input.sdc
set block [ord::get_db_block]
set sdc_folder [file dirname $::env(DESIGN_SDC_FILE)]

proc read_mode {mode} {
  set ::clock_tree_built 1
  read_sdc [file join $::sdc_folder $mode.sdc]
}

proc slack_report {title} {
  puts "ECO $title"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  puts "ECO slew violators [sta::max_slew_violation_count], capacitance violators [sta::max_capacitance_violation_count]"
}

# PARASITICS
# The same extraction as the final report, whose SPEF then serves every
# corner: the rules file has one corner only.
source $::env(LAYER_PARASITICS_FILE)
set spef $::env(RESULTS_DIR)/6_0_eco_input.spef
proc extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
extract $spef
read_mode func
slack_report "before repair, func mode"

# SNAPSHOT
# Unchanged cells stay locked during legalization, and the nets of every cell
# that is new, resized or moved lose their wires before the router runs.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# DESIGN RULES
# Each corner keeps its own slews, and sign-off judges slew at SS, TT and FF,
# so the typical corner is loaded too (CORNERS of this step).
repair_design_helper

# HOLD IN BOTH MODES
# As after the tree (post_cts.tcl): the shift SDC is read with the hold
# exceptions between the clocks taken out and the scan enable free.
repair_timing_helper -hold
read_mode func
unset_path_exceptions -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
read_sdc [file join $sdc_folder shift.sdc]
unset_case_analysis [get_ports scan_en]
slack_report "shift mode before hold repair"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
read_mode func

# SETUP
repair_timing_helper -setup

# PLACEMENT
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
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
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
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
utl::info FLW 990 "ECO: $moved cells new, resized or moved; wires of $destroyed of [dict size $touched] touched nets removed."
global_connect
global_route -end_incremental

# ROUTING
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args ECO_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1 {*}$route_args
if {![design_is_routed]} {
  utl::error FLW 991 "ECO: the design has unrouted nets."
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RESULT
extract $::env(RESULTS_DIR)/6_0_eco_output.spef
read_mode func
slack_report "after repair, func mode"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
