# Router trial tool, not part of make signoff.
# Global and detailed routing of a clip written by clip.tcl, with the
# flow's layer range and global-route adjustments (pre_grt.tcl) and the
# router's default settings.
#   env CLIP     clip database
#   env TAG      name of the marker report
#   env THREADS  thread count
#   env ITER     last router pass (0 is the first)
#   env PREP     optional script sourced before routing (a trial's change)
#   env STEPS    optional router schedule (route_steps.tcl); the
#                router then runs its passes one at a time, and ITER is unused
#   env ADJ_M2 ADJ_M3 ADJ_M4  optional global-route adjustments in place of
#                the flow's 0.70, 0.55 and 0.35
#   env CLOCK_LAYERS  optional layer range of clock nets in place of M2-M7
#                (the flow's is M4-M7)
read_db $::env(CLIP)
if {[info exists ::env(PREP)]} {
  source $::env(PREP)
}
set_thread_count $::env(THREADS)
foreach net [[ord::get_db_block] getNets] {
  $net clearGuides
}
set clock_layers M2-M7
if {[info exists ::env(CLOCK_LAYERS)]} {
  set clock_layers $::env(CLOCK_LAYERS)
}
set_routing_layers -signal M2-M7 -clock $clock_layers
foreach {layer adjustment} {M2 0.70 M3 0.55 M4 0.35} {
  if {[info exists ::env(ADJ_$layer)]} {
    set adjustment $::env(ADJ_$layer)
  }
  set_global_routing_layer_adjustment $layer $adjustment
}
set_global_routing_layer_adjustment M5-M7 0.15
set start [clock seconds]
global_route -congestion_iterations 30 -verbose
puts "CLIP global route [expr {[clock seconds] - $start}] s"
set start [clock seconds]
if {[info exists ::env(STEPS)]} {
  detailed_route -output_drc $::env(TAG).drc.rpt -verbose 1 -single_step_dr
  source $::env(STEPS)
} else {
  detailed_route -output_drc $::env(TAG).drc.rpt -verbose 1 -droute_end_iter $::env(ITER)
}
puts "CLIP detailed route [expr {[clock seconds] - $start}] s"
