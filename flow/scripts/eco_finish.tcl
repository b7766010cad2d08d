# The ECO step's end after its own routing (see eco.tcl and eco_route.tcl):
# fill and the step's database, then its extraction for the slack report.
utl::set_metrics_stage "eco_finish__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_routed.odb 6_0_eco_routed.sdc
source [file join [file dirname [info script]] eco_common.tcl]
finish_eco
