# Router trial change, not part of make signoff.
# Moves every movable cell of a clip away from the window's lower left corner
# by the factor SCALE, then legalizes with the flow's padding of one site.
# A SCALE of 1.1 lowers the local density by a factor of 1.21.
#   env X0 Y0  the clip's window corner in um
#   env SCALE  spreading factor
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ox [expr {int($::env(X0) * $dbu)}]
set oy [expr {int($::env(Y0) * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED}} {
    continue
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$ox + int(($x - $ox) * $::env(SCALE))}] \
    [expr {$oy + int(($y - $oy) * $::env(SCALE))}]
  incr moved
}
puts "CLIP spread $moved cells by $::env(SCALE)"
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement
