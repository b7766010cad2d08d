# REPAIR UNTIL THE WRITTEN DATABASE IS CLEAN
# The global-route stage repairs slew, then setup and hold, each followed by
# legalization and incremental global routing of the nets that moved. The
# database that it writes was not read again. On run R8 its repair ended at
# +8.0 ps of hold, but the stage's own database, read back with global-route
# parasitics, gave -43.3 ps at FF (63 endpoints, into the table macro) and
# 78 slew violations (up to 405 ps at SS against 320 ps, on the inputs of
# hold buffers and of u_ring): the hold buffers loaded nets that the
# slew repair had left, and legalization moved cells by up to 26.5 um. The
# same reading on the routed block's extraction gave -38.8 ps and 446 ps, so
# the estimate was not the fault; a hold repair run again on that database
# took it to -6.8 ps with 164 buffers.
#
# Here the stage's database is read again with fresh global-route parasitics,
# and setup (when negative), hold and slew are repaired again, each pass ending
# with legalization and incremental routing as the stage does, until nothing
# is left or three passes have run. The result of every pass is printed.
proc grt_state {} {
  estimate_parasitics -global_routing
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  return [list $hold $setup $slews $caps]
}

proc grt_report {label state} {
  lassign $state hold setup slews caps
  utl::info FLW 990 [format "Global-route database %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations." \
    $label $setup $hold $slews $caps]
}

set state [grt_state]
grt_report "as the stage left it" $state
for {set pass 1} {$pass <= 3} {incr pass} {
  lassign $state hold setup slews caps
  if {$hold >= 0 && $setup >= 0 && $slews == 0 && $caps == 0} {
    break
  }
  global_route -start_incremental
  if {$setup < 0} {
    repair_timing -setup -setup_margin 0 -repair_tns 100
  }
  if {$hold < 0} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  }
  # Slew last, since hold buffers load the nets they are put on (trial T22:
  # with slew first, a pass took hold from -9.7 to -7.5 ps and left 40 slew
  # violations where there had been 32).
  estimate_parasitics -global_routing
  if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_pass$pass.rpt
  set state [grt_state]
  grt_report "after pass $pass" $state
}

# Repair adds buffers, which the flow would leave off the supplies.
source [file join [file dirname [info script]] connect_supplies.tcl]
