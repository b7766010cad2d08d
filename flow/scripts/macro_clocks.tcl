# Each macro clock pin that pre_cts.tcl disconnected gets a clock buffer of
# its own beside the pin. The buffer is driven from the net that feeds the leaf
# buffer nearest to the pin, among the leaves below the pin's old driver
# (buffers followed, clock gates not), so that the macro is clocked one buffer
# below that branch point, as the registers of that leaf are.
proc clock_leaves {net} {
  set leaves {}
  set register_load 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set name [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $name]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend leaves {*}[clock_leaves [$output getNet]]
      }
    } elseif {[string match *DFF* $name] || [string match SDF* $name]} {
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

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin driver
  lassign $driver driver_inst driver_pin
  if {$driver_inst eq "PORT"} {
    set root [[$block findBTerm $driver_pin] getNet]
  } else {
    set root [[[$block findInst $driver_inst] findITerm $driver_pin] getNet]
  }
  set macro_pin [[$block findInst $inst_name] findITerm $pin]
  lassign [pin_location $macro_pin] px py

  # NEAREST LEAF BUFFER
  set best ""
  set best_distance 0
  foreach leaf [clock_leaves $root] {
    set leaf_driver [net_driver $leaf]
    if {$leaf_driver eq "" || ![string match BUF* [[[$leaf_driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [pin_location $leaf_driver] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 944 "No leaf buffer below $driver for $inst_name/$pin."
  }
  set leaf_buffer [$best getInst]
  set branch [[$leaf_buffer findITerm A] getNet]

  # OWN BUFFER AT THE PIN
  # The macro pins sit on the macro's west edge, so the buffer goes just west
  # of it, and detailed placement legalizes it.
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  $macro_pin connect $net
  set x [expr {max([$core xMin], $px - 3000)}]
  set y [expr {min(max([$core yMin], $py - 500), [$core yMax] - 1000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 945 [format "Macro clock pin %s/%s: own buffer %s fed from the input net %s of leaf buffer %s, %.1f um away." \
    $inst_name $pin [$buffer getName] [$branch getName] [$leaf_buffer getName] [expr {$best_distance / 1000.0}]]
  incr index
}
