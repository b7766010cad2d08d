# Router trial tool, not part of make signoff.
# Writes each instance's master and box (database units) of a database, one a
# line, for marker_cells.py.   env ODB, OUT
read_db $::env(ODB)
set file [open $::env(OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  set box [$inst getBBox]
  puts $file "[[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $file
