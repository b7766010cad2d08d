# Shared by the ECO step's scripts (eco.tcl and eco_route.tcl).

# The kit's threshold-voltage variants of a cell differ only in the implant
# layers, so a swap between them keeps the cell's pins and wires.
proc vt_base {master} {
  regsub {_ASAP7_75t_(L|SL|R)$} $master {} base
  return $base
}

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
# The extraction rewrites every net's wires in its own order, and on R8's
# block a database written after it lost six wires and opened three nets in
# the GDS (sign-off's LVS check). The step therefore reads the final report's
# SPEF, which that report writes after its database, and extracts only after
# its own database is written. The rules file has one corner, so the SPEF
# serves every corner.
source $::env(LAYER_PARASITICS_FILE)
proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# FILL AND RESULT
# Fill and the step's database, then the extraction for the slack report.
# The filler placer fills beside each cell with fill of the cell's own
# threshold voltage, so the list holds RVT fill too (flow.mk) when hold swaps
# have made RVT cells.
proc finish_eco {} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_0_eco_output.spef
  read_parasitics $::env(RESULTS_DIR)/6_0_eco_output.spef
  read_mode func
  slack_report "after repair, func mode"
}
