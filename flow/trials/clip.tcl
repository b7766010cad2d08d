# Router trial tool, not part of make signoff.
# Keeps the cells of one window of a global-routed database and drops the
# rest, so that detailed-routing settings can be compared on a few percent of
# the block in minutes instead of hours.
#   env SRC  database to clip (5_1_grt.odb of a run)
#   env X0 Y0 X1 Y1  window in um; a cell is kept when its box lies inside
#   env OUT  database to write
# Nets left without an instance pin are removed, and every wire is dropped.
# The power grid, rows and tracks stay as they are over the whole die.
read_db $::env(SRC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set x0 [expr {int($::env(X0) * $dbu)}]
set y0 [expr {int($::env(Y0) * $dbu)}]
set x1 [expr {int($::env(X1) * $dbu)}]
set y1 [expr {int($::env(Y1) * $dbu)}]
set kept 0
set removed 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
    incr kept
    continue
  }
  odb::dbInst_destroy $inst
  incr removed
}
set nets 0
set dropped 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] == 0} {
    foreach bterm [$net getBTerms] {
      odb::dbBTerm_destroy $bterm
    }
    odb::dbNet_destroy $net
    incr dropped
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr nets
}
puts "CLIP kept $kept cells, removed $removed; kept $nets nets, removed $dropped"
write_db $::env(OUT)
