# Joins each macro clock pin that pre_cts.tcl disconnected to the leaf net of
# the built tree whose driver is nearest to the pin, among the leaves below the
# pin's old driver (buffers and inverters followed, clock gates not).
proc clock_leaves {net} {
  set leaves {}
  set register_load 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if {[string match BUF* $name] || [string match CLKBUF* $name]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend leaves {*}[clock_leaves [$output getNet]]
      }
    } elseif {[string match *DFF* $name] || [string match SDF* $name] || [string match DLL* $name]} {
      set register_load 1
    }
  }
  if {$register_load} {
    lappend leaves $net
  }
  return $leaves
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_location $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  utl::error FLW 946 "Clock net [$net getName] has no driver."
}

set block [ord::get_db_block]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin driver
  lassign $driver driver_inst driver_pin
  if {$driver_inst eq "PORT"} {
    set root [[$block findBTerm $driver_pin] getNet]
  } else {
    set root [[[$block findInst $driver_inst] findITerm $driver_pin] getNet]
  }
  set leaves [clock_leaves $root]
  if {[llength $leaves] == 0} {
    utl::error FLW 944 "No register leaf below $driver for $inst_name/$pin."
  }
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lassign [pin_location $iterm] px py
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [net_driver_location $leaf] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
  utl::info FLW 945 [format "Macro clock pin %s/%s joined to leaf %s, %.1f um from its driver." \
    $inst_name $pin [$best getName] [expr {$best_distance / 1000.0}]]
}
