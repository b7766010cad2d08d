# The ECO step's routing, in a process of its own (see eco.tcl): the router
# on the database that eco.tcl wrote with its global routes. The router keeps
# its memory to the end, so the fill and the extraction run in a third
# process (eco_finish.tcl).
utl::set_metrics_stage "eco_route__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_unrouted.odb 6_0_eco_unrouted.sdc
if {![grt::have_routes]} {
  utl::error FLW 994 "ECO: the database has no global routes."
}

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
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_routed.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_0_eco_routed.sdc
