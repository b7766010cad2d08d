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

proc repair_passes {state label} {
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
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_${label}$pass.rpt
    set state [grt_state]
    grt_report "after $label $pass" $state
  }
  return $state
}

set state [grt_state]
grt_report "as the stage left it" $state
set state [repair_passes $state pass]

# SHIFT MODE HOLD
# The tree stage repairs shift-mode hold on placement estimates
# (post_cts.tcl), and the passes above see the functional SDC alone. In run
# R9 sign-off read one shift-mode hold miss on the routed block's
# extraction, -27.0 ps at SS from scan_in[0] to the scan input of
# u_ring/core_data_high[8]: the ring clock reached that register at 316.4 ps,
# and no stage after the tree had timed the path. The shift view is read as
# the tree stage reads it, hold is repaired on the global routes with the same
# margin, the functional SDC is read back, and the passes above run again if
# the repair left the functional view unclean.
unset_path_exceptions -from [get_clocks ring_clk] -to [get_clocks core_clk]
unset_path_exceptions -from [get_clocks core_clk] -to [get_clocks ring_clk]
read_sdc [file join [file dirname $::env(DESIGN_SDC_FILE)] shift.sdc]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
utl::info FLW 985 [format "Global-route database, shift mode before hold repair: hold %.1f ps." \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_shift.rpt
estimate_parasitics -global_routing
utl::info FLW 985 [format "Global-route database, shift mode after hold repair: hold %.1f ps." \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
read_sdc $::env(DESIGN_SDC_FILE)
set state [grt_state]
grt_report "after the shift-mode hold repair" $state
set state [repair_passes $state "final pass"]

# Repair adds buffers, which the flow would leave off the supplies.
source [file join [file dirname [info script]] connect_supplies.tcl]
