# Leaves that spread too far, straddle a macro or carry too much pin load are
# split first, so that the macro clock pins join the split leaves (see
# clock_leaves.tcl).
source [file join [file dirname [info script]] clock_leaves.tcl]

# The macros' clock pins join the register tree first (see pre_cts.tcl).
source [file join [file dirname [info script]] macro_clocks.tcl]

# The branches below the core clock's trunk are balanced, and the ring clock is
# brought near the core clock for shift mode (see clock_balance.tcl).
source [file join [file dirname [info script]] clock_balance.tcl]

# The clock cells are legalized once more and then held in place (FIRM), so
# that the legalization after the repairs here and at global routing moves the
# hold and slew buffers rather than the tree. In trial T24 the tree stage's
# final legalization had moved a delay buffer ahead of the table macro's clock
# buffer from the packed channel west of the macro to its east side, so that
# two BUFx2 drove 19 and 21 fF across it and the macro's clock came at 458 ps
# on global routes (336.7 ps on placement estimates).
detailed_placement
set clock_cells 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      incr clock_cells
    }
  }
}
utl::info FLW 984 "Clock cells held in place: $clock_cells."

# The chains are stitched again by clock gate and leaf (see scan_restitch.tcl).
source [file join [file dirname [info script]] scan_restitch.tcl]

# Reading the SDC again with the tree built moves every port budget onto the
# mean clock arrival (a reference pin) and propagates the clocks.
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper

# SHIFT MODE HOLD
# The functional SDC has no hold check between the two clocks, which are
# asynchronous there, and the flow repairs with it alone. In shift mode the
# tester clocks both pins from one edge, so the paths between them have hold
# checks (run R5: -119.5 ps at SS on 76 ring to core paths). The shift SDC is
# read over the functional one with the functional exceptions between the two
# clocks removed, hold is repaired with the same margin, and the functional
# SDC is read back. Both the hold false paths and the functional 1,176 ps
# maximum delays go: with the maximum delays left in place, a scan input timed
# at the shift budget of 3,000 ps into a ring register read -2,252 ps of setup
# slack, and the repair, which keeps setup, left that register's hold miss of
# -81.3 ps alone (run R8's ECO step, RSZ-0064).
unset_path_exceptions -from [get_clocks ring_clk] -to [get_clocks core_clk]
unset_path_exceptions -from [get_clocks core_clk] -to [get_clocks ring_clk]
read_sdc [file join [file dirname $::env(DESIGN_SDC_FILE)] shift.sdc]
# With the scan enable held at 1, OpenSTA passes no clock edge through a clock
# gate, so the registers behind gates are untimed here, while sign-off times
# them (run R6: the flow saw 2 shift-mode hold misses, sign-off 76, by up to
# -77.6 ps, all from gated ring registers). The enable is left free for the
# repair, which then also times the functional D paths at the tester clock.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
puts "Shift mode before hold repair:"
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
puts "Shift mode after hold repair:"
report_worst_slack -min
read_sdc $::env(DESIGN_SDC_FILE)
estimate_parasitics -placement

detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
