# Trial tool, not part of make signoff.
# Given as RUN_SCRIPT to the flow (make run) in a variant folder that holds a
# copy of the ECO step's 6_0_eco_unrouted.odb and .sdc: the ECO router with
# guides kept only on the nets without wires (trial of run R8).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_unrouted.odb 6_0_eco_unrouted.sdc
set block [ord::get_db_block]
set cleared 0
set kept 0
set keptnames {}
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
    incr cleared
  } else {
    incr kept
    lappend keptnames [$net getName]
  }
}
puts "TRIAL guides cleared on $cleared routed nets, kept on $kept unrouted nets"
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1 {*}$route_args
puts "TRIAL design_is_routed [design_is_routed]"
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_routed.odb
