# The macros' clock pins join the register tree first (see pre_cts.tcl).
source [file join [file dirname [info script]] macro_clocks.tcl]

# The chains are stitched again by clock gate and leaf (see scan_restitch.tcl).
source [file join [file dirname [info script]] scan_restitch.tcl]

# Reading the SDC again with the tree built moves every port budget onto the
# mean clock arrival (a reference pin) and propagates the clocks.
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
