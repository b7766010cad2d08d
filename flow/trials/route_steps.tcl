# Router trial tool, not part of make signoff.
# Sourced after detailed_route -single_step_dr (route_clip.tcl with STEPS). The stock schedule reroutes
# every net in its first three passes. Here only the first pass does, and every
# later pass reroutes the nets of the windows that hold a violation, with the
# window grid shifted from pass to pass and the costs doubled after each round
# of seven offsets, as the stock schedule does from its fourth pass on.
set route_pass_limit 64

drt::step_dr 7 0 3 8 0 8 0.95 1 true
set route_pass 1
set route_scale 1
while {[detailed_route_num_drvs] > 0 && $route_pass < $route_pass_limit} {
  foreach offset {0 -1 -2 -3 -4 -5 -6} {
    drt::step_dr 7 $offset 8 [expr {8 * $route_scale}] [expr {32 * $route_scale}] 8 0.95 0 false
    incr route_pass
    if {[detailed_route_num_drvs] == 0 || $route_pass >= $route_pass_limit} {
      break
    }
  }
  set route_scale [expr {$route_scale * 2}]
}
drt::step_end
utl::report "Router schedule: $route_pass passes, [detailed_route_num_drvs] violations left"
