# Usage: openroad -exit scripts/slvt_share.tcl with ODB set to a database and
# optionally LIMIT_PCT (default 35).
set limit [expr {[info exists ::env(LIMIT_PCT)] ? $::env(LIMIT_PCT) : 35.0}]
read_db $::env(ODB)

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master isEndCap]} {
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

if {$cells == 0} {
  puts "slvt share: FAIL, no standard cells in $::env(ODB)"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "slvt share: %d of %d cells, %.1f %%, limit %.1f %%" $slvt $cells $share $limit]
if {$share > $limit} {
  puts "slvt share: FAIL"
  exit 1
}
puts "slvt share: PASS"
