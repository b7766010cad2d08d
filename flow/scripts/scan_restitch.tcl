# The chains are stitched again once the tree is built, so that neighbours in a
# chain share a leaf clock net. A link between two leaves sees the skew between
# them and the derate on both branches, while a link within a leaf has neither,
# so the shift paths need almost no hold buffers. The order is as in
# scan_stitch.tcl (ring_clk flops first, one DLLx1 lockup latch where the chain
# passes to core_clk, same chain lengths), with the flops of a clock gate kept
# together, and within them the flops of a leaf.
set chain_count 16
set block [ord::get_db_block]

# Follows a clock net back through buffers, inverters and clock gates to its port.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set driver [$driver getInst]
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

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# The net that a scan_in port reaches past the buffers that the flow put on it.
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![is_buffer $inst]} {
      break
    }
    set net [[$inst findITerm Y] getNet]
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

# Removes a buffer, and the buffers before it, once its output drives nothing.
# It stops at a chain's start net, which may lie behind several port buffers
# (seen on a placement with two buffers between scan_in and the first flop).
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1
         && [lsearch -exact $::scan_start_nets [$net getName]] < 0} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return
    }
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The gate of a leaf is the net that a clock gate drives, or the port, above it.
# Leaves below one gate diverge late in the tree and show little skew.
proc gate_net {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {[llength [$net getBTerms]] > 0 || $driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc distance {first second} {
  return [expr {abs([lindex $first 1] - [lindex $second 1]) + abs([lindex $first 2] - [lindex $second 2])}]
}

# Center of a list of {inst x y}, with the count.
proc group_center {entries} {
  set sum_x 0
  set sum_y 0
  foreach entry $entries {
    incr sum_x [lindex $entry 1]
    incr sum_y [lindex $entry 2]
  }
  return [list [expr {$sum_x / [llength $entries]}] [expr {$sum_y / [llength $entries]}] [llength $entries]]
}

# The flops of one leaf in a short open path after the point before, by nearest
# neighbour and then 2-opt.
proc leaf_path {entries before} {
  set path {}
  set here $before
  while {[llength $entries] > 0} {
    set best 0
    for {set index 1} {$index < [llength $entries]} {incr index} {
      if {[distance $here [lindex $entries $index]] < [distance $here [lindex $entries $best]]} {
        set best $index
      }
    }
    set here [lindex $entries $best]
    lappend path $here
    set entries [lreplace $entries $best $best]
  }
  set points [linsert $path 0 $before]
  set count [llength $points]
  set improved 1
  while {$improved} {
    set improved 0
    for {set first 1} {$first < $count - 1} {incr first} {
      for {set last [expr {$first + 1}]} {$last < $count} {incr last} {
        set old [distance [lindex $points [expr {$first - 1}]] [lindex $points $first]]
        set new [distance [lindex $points [expr {$first - 1}]] [lindex $points $last]]
        if {$last + 1 < $count} {
          set after [lindex $points [expr {$last + 1}]]
          set old [expr {$old + [distance [lindex $points $last] $after]}]
          set new [expr {$new + [distance [lindex $points $first] $after]}]
        }
        if {$new < $old} {
          set points [lreplace $points $first $last {*}[lreverse [lrange $points $first $last]]]
          set improved 1
        }
      }
    }
  }
  return [lrange $points 1 end]
}

# FLOPS BY CLOCK, GATE AND LEAF
set clock_of {}
set gate_of {}
set clock_gates {ring_clk {} core_clk {}}
set gate_leaves {}
set leaf_flops {}
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  set leaf_name [$leaf getName]
  if {![dict exists $clock_of $leaf_name]} {
    set clock [clock_port $leaf]
    if {![dict exists $clock_gates $clock]} {
      utl::error FLW 951 "No clock port found for scan flop [$inst getName]."
    }
    dict set clock_of $leaf_name $clock
    set gate [[gate_net $leaf] getName]
    dict set gate_of $leaf_name $gate
    if {![dict exists $gate_leaves $gate]} {
      dict lappend clock_gates $clock $gate
    }
    dict lappend gate_leaves $gate $leaf_name
  }
  dict lappend leaf_flops $leaf_name [list $inst {*}[center $inst]]
  incr flop_count
}

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$flop_count / $chain_count + ($flop_count % $chain_count > $chain)}]
}
set strip_length [lindex $lengths 0]

# CHAIN ORDER
# The gates go into vertical strips of about one chain each by the x of their
# center, snaking up and down by the y of their center. Within a gate the
# nearest leaf comes next, and within a leaf the flops follow a short path.
set order {}
set descending 0
set here {"" 0 0}
foreach clock {ring_clk core_clk} {
  set centers {}
  foreach gate [dict get $clock_gates $clock] {
    set entries {}
    foreach leaf [dict get $gate_leaves $gate] {
      lappend entries {*}[dict get $leaf_flops $leaf]
    }
    lappend centers [list $gate {*}[group_center $entries]]
  }
  set centers [lsort -integer -index 1 $centers]

  set strips {}
  set strip {}
  set filled 0
  foreach center $centers {
    lappend strip $center
    incr filled [lindex $center 3]
    if {$filled >= $strip_length} {
      lappend strips $strip
      set strip {}
      set filled 0
    }
  }
  if {[llength $strip] > 0} {
    lappend strips $strip
  }

  foreach strip $strips {
    set strip [lsort -integer [expr {$descending ? "-decreasing" : "-increasing"}] -index 2 $strip]
    foreach center $strip {
      set remaining {}
      foreach leaf [dict get $gate_leaves [lindex $center 0]] {
        lappend remaining [list $leaf {*}[group_center [dict get $leaf_flops $leaf]]]
      }
      while {[llength $remaining] > 0} {
        set best 0
        for {set index 1} {$index < [llength $remaining]} {incr index} {
          if {[distance $here [lindex $remaining $index]] < [distance $here [lindex $remaining $best]]} {
            set best $index
          }
        }
        set path [leaf_path [dict get $leaf_flops [lindex $remaining $best 0]] $here]
        lappend order {*}[lmap entry $path {lindex $entry 0}]
        set here [lindex $path end]
        set remaining [lreplace $remaining $best $best]
      }
    }
    set descending [expr {!$descending}]
  }
}

# OLD LINKS
# Every SI pin, the lockup latch input and the scan_out ports leave their nets.
# Buffers that the flow put on the old links only are removed with them.
set start_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend start_nets [[port_net "scan_in\[$chain\]"] getName]
}
set ::scan_start_nets $start_nets
set old_nets {}
foreach inst $order {
  set si [$inst findITerm SI]
  lappend old_nets [$si getNet]
  $si disconnect
}
set old_latches {}
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    lappend old_nets [[$inst findITerm D] getNet]
    [$inst findITerm D] disconnect
    lappend old_latches $inst
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  $port disconnect
  # A net keeps the port name after the port leaves it, and the netlist writer
  # would then drive the port from it as well.
  if {[$net getName] eq [$port getName]} {
    $net rename "scan_out_${chain}_old"
  }
  lappend old_nets $net
}
foreach name [lsort -unique [lmap net $old_nets {$net getName}]] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_unloaded $net
  }
}

# STITCHING
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set start 0
set cross_leaf 0
set cross_gate 0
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

  set previous [$block findNet [lindex $start_nets $chain]]
  set previous_clock ""
  set previous_leaf ""
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    set clock [dict get $clock_of [$leaf getName]]
    if {$previous_clock eq "ring_clk" && $clock eq "core_clk"} {
      # The old latch is kept if there is one, and it moves to its new ring flop.
      if {[llength $old_latches] > 0} {
        set latch [lindex $old_latches 0]
        set old_latches [lrange $old_latches 1 end]
        [$latch findITerm CLK] disconnect
      } else {
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
        [$latch findITerm Q] connect [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      }
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $previous_leaf
      $latch setLocation {*}[$previous_flop getLocation]
      $latch setPlacementStatus PLACED
      set previous [[$latch findITerm Q] getNet]
    } elseif {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr cross_leaf
      if {[dict get $gate_of [$leaf getName]] ne [dict get $gate_of [$previous_leaf getName]]} {
        incr cross_gate
      }
    }
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
    set previous_clock $clock
    set previous_leaf $leaf
    set previous_flop $flop
  }
  [$block findBTerm "scan_out\[$chain\]"] connect $previous
}

foreach latch $old_latches {
  odb::dbInst_destroy $latch
}

utl::report "Scan chains stitched again: $chain_count chains of [lindex $lengths end] to [lindex $lengths 0] flops\
  over [dict size $leaf_flops] leaves below [dict size $gate_leaves] gates,\
  $cross_leaf links between leaves and $cross_gate between gates."

# PORT BUFFERS
# The chains start and end at other flops than before, and a chain port may now
# meet a flop with no buffer between (run R5: 9 chain ports). Each such port
# gets a buffer at its pin, as the flow gives every other port.
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set port_buffers 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set bare 0
    foreach iterm [$net getITerms] {
      if {![is_buffer [$iterm getInst]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set buffer [odb::dbInst_create $block $port_master "scan_port_buffer_$port_buffers"]
    set port_net [odb::dbNet_create $block "scan_port_buffer_${port_buffers}_net"]
    $bterm disconnect
    $bterm connect $port_net
    if {[string match scan_in* $name]} {
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $net
    } else {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $port_net
    }
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    incr port_buffers
  }
}
utl::report "Chain ports given a buffer: $port_buffers."
