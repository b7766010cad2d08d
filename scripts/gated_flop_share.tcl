# Usage: openroad -exit scripts/gated_flop_share.tcl with ODB set to a database,
# optionally LIMIT_PCT (default 90) and LIST=1 to print the ungated flops by register.
set limit [expr {[info exists ::env(LIMIT_PCT)] ? $::env(LIMIT_PCT) : 90.0}]
read_db $::env(ODB)

# FLOPS AND THEIR CLOCK DRIVERS
set flops 0
set ungated [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master] && ![string match SDF* $master]} {
    continue
  }
  incr flops
  # Clock-tree buffers and inverters are passed on the way back to the gate.
  set driver ""
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    set source "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[[$iterm getInst] getMaster] getName]
        set source [[$iterm getInst] findITerm A]
      }
    }
    if {![string match BUF* $driver] && ![string match INV* $driver] || $source eq "NULL"} {
      break
    }
    set net [$source getNet]
  }
  if {![string match ICG* $driver]} {
    regsub {(\$|\[).*} [$inst getName] "" register
    dict incr ungated $register
  }
}

# RESULT
if {$flops == 0} {
  puts "gated flop share: FAIL, no flops in $::env(ODB)"
  exit 1
}
set count 0
dict for {register number} $ungated {
  incr count $number
  if {[info exists ::env(LIST)]} {
    puts [format "%4d %s" $number $register]
  }
}
set share [expr {100.0 * ($flops - $count) / $flops}]
puts [format "gated flop share: %d of %d flops behind a clock gate, %.1f %%, limit %.1f %%" \
  [expr {$flops - $count}] $flops $share $limit]
if {$share < $limit} {
  puts "gated flop share: FAIL"
  exit 1
}
puts "gated flop share: PASS"
