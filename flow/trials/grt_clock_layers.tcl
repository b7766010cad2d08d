# Trial tool, not part of make signoff.
# Given as RUN_SCRIPT to the flow (make run, CORNERS=typical) in a variant
# folder that holds a copy of a tree database (4_cts.odb and 4_cts.sdc):
# global routing as in the flow, then the clock pins over 60 ps, the worst
# clock slew and the register clock arrivals on global-route parasitics
# (trial T21 of run R8).
#   env GRT_VARIANT  base, clk_m3 or clk_m5 (lowest clock layer), or clk_ndr
#                    (the tree's non-default rule on every clock net)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
set variant $::env(GRT_VARIANT)
set block [ord::get_db_block]
if {$variant eq "clk_m3"} {
  set_routing_layers -clock M3-$::env(MAX_ROUTING_LAYER)
}
if {$variant eq "clk_m5"} {
  set_routing_layers -clock M5-$::env(MAX_ROUTING_LAYER)
}
if {$variant eq "clk_ndr"} {
  set rule [$block findNonDefaultRule CTS_NDR_10]
  if {$rule eq "NULL"} { foreach r [$block getNonDefaultRules] { set rule $r; break } }
  puts "TRIAL rule [$rule getName]"
  set n 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] eq "NULL"} {
      $net setNonDefaultRule $rule
      incr n
    }
  }
  puts "TRIAL rule set on $n clock nets"
}
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_$variant.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set over 0
set worst 0
set late 0
set early 1e9
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max_rise]
  if {$slew > 60} { incr over }
  if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival > $late} { set late $arrival }
  if {$arrival < $early} { set early $arrival }
}
puts [format "TRIAL %s clock pins over 60 ps: %d, worst %.1f ps at %s; arrival %.1f to %.1f ps" $variant $over $worst $worst_pin $early $late]
report_worst_slack -max
report_worst_slack -min
