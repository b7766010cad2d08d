# The ring_clk flops come first and the core_clk flops after them, so that only
# one chain passes between the clocks, from ring_clk to core_clk, through a
# DLLx1 lockup latch on the ring clock. The latch is open while that clock is
# low, so the core flop after it takes the ring flop's bit half a cycle late. Within each clock the flops go in vertical strips, snaking up and down.
set chain_count 16
set block [ord::get_db_block]
set db [ord::get_db]

# Follows a clock net back through buffers, inverters and clock gates to its port.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The net that a port reaches inside, past the buffer that the flow put on it.
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc output_net {flop} {
  set output [$flop findITerm QN]
  if {[$output getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $output connect $net
  }
  return [$output getNet]
}

# FLOPS BY CLOCK
set core_flops {}
set ring_flops {}
set clock_of {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $clock_of [$clock_net getName]]} {
    dict set clock_of [$clock_net getName] [clock_port $clock_net]
  }
  lassign [$inst getLocation] x y
  switch [dict get $clock_of [$clock_net getName]] {
    core_clk { lappend core_flops [list $inst $x $y] }
    ring_clk { lappend ring_flops [list $inst $x $y] }
    default { utl::error FLW 931 "No clock port found for scan flop [$inst getName]." }
  }
}

# CHAIN ORDER
set total [expr {[llength $core_flops] + [llength $ring_flops]}]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}
set strip_length [lindex $lengths 0]

set order {}
set descending 0
foreach flops [list $ring_flops $core_flops] {
  set flops [lsort -integer -index 1 $flops]
  for {set index 0} {$index < [llength $flops]} {incr index $strip_length} {
    set strip [lrange $flops $index [expr {$index + $strip_length - 1}]]
    if {$descending} {
      set strip [lsort -integer -decreasing -index 2 $strip]
    } else {
      set strip [lsort -integer -increasing -index 2 $strip]
    }
    lappend order {*}[lmap entry $strip {lindex $entry 0}]
    set descending [expr {!$descending}]
  }
}

# STITCHING
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lrange $order $start [expr {$start + [lindex $lengths $chain] - 1}]]
  incr start [lindex $lengths $chain]

  # No chain may end on a synchronizer's first stage, whose output can be metastable.
  set last [expr {[llength $flops] - 1}]
  if {[string match *stage1* [[lindex $flops $last] getName]]} {
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
      if {![string match *stage1* [[lindex $flops $index] getName]]} {
        set moved [lindex $flops $index]
        lset flops $index [lindex $flops $last]
        lset flops $last $moved
        break
      }
    }
  }

  set previous [port_net "scan_in\[$chain\]"]
  set previous_clock ""
  foreach flop $flops {
    set clock [dict get $clock_of [[[$flop findITerm CLK] getNet] getName]]
    if {$previous_clock eq "ring_clk" && $clock eq "core_clk"} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
      set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $previous_clock_net
      [$latch findITerm Q] connect $latch_net
      $latch setLocation {*}[$previous_flop getLocation]
      $latch setPlacementStatus PLACED
      set previous $latch_net
    }
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
    set previous_clock $clock
    set previous_clock_net [[$flop findITerm CLK] getNet]
    set previous_flop $flop
  }

  # The chain end replaces the tie that drove scan_out until now.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_side [$port getNet]
  set driver ""
  foreach iterm [$port_side getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    [[$driver getInst] findITerm A] connect $previous
  } else {
    if {$driver ne ""} {
      $driver disconnect
    }
    $port connect $previous
    odb::dbNet_destroy $port_side
  }
}

# UNUSED TIES
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        odb::dbInst_destroy $inst
      } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
      }
      break
    }
  }
}

utl::report "Scan chains: $chain_count chains of [lindex $lengths end] to [lindex $lengths 0] flops,\
  [llength $core_flops] on core_clk and [llength $ring_flops] on ring_clk."

# Cells added by the placer and repair get their supplies here, because ORFS connects
# them only in the final report.
global_connect
