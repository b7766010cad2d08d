# CLOCK LEAVES
# The tree builder ends a branch when a sub-region holds 15 sinks or fewer
# (CTS-0032), whatever the sinks' pin load and whatever lies between them, and
# the legalizer then moves a buffer that it placed over a macro to the nearest
# channel. On run R8's extracted parasitics the clock pins over the 60 ps slew
# limit lay on leaves of three kinds:
#   - leaves whose sinks lie on both sides of a macro or spread over more than
#     30 um (below g_control[1].u_gate: 11 registers on both sides of the table
#     macro, 32 x 28 um, 170 um of wire up to M7, 4.4 kohm and 31 fF, 169.7 ps
#     at TT);
#   - leaves of clock gates, whose clock pins take 6.4 fF each against 0.49 fF
#     for a register (below g_choice[0].u_gate: 17 pair gates, 110.5 fF on one
#     BUFx16f, 67 ps at its output);
#   - leaves whose buffer the legalizer had moved 30 to 50 um from its sinks.
# Each leaf net (a tree buffer whose loads are registers, clock gates or the
# builder's dummy loads) is therefore split until every part meets three
# bounds: its sinks' box spans at most leaf_span um (width plus height), their
# pin load is at most leaf_load fF, and no macro lies inside the box. On R8's
# tree database a span of 30 um would have split 677 of the 1,342 leaves, most
# of them with slews well under the limit; 55 um, 45 fF and the macro bound
# split 158, among them 35 of the 43 leaves whose slew was over 55 ps at TT
# on extracted parasitics; the buffers of six of the other eight stood 22 to
# 50 um from their sinks' center. A split
# clones the leaf's buffer on the same input net, so the tree keeps its levels;
# the sinks go to the two parts by two-means on their locations. Each buffer
# then stands at the sink nearest its part's center, for the legalizer. A leaf
# that needs no split but whose buffer stands more than leaf_reach um from its
# sinks' box moves the same way.
set ::leaf_span  [expr {[info exists ::env(CLOCK_LEAF_SPAN)]  ? $::env(CLOCK_LEAF_SPAN)  : 55.0}]
set ::leaf_load  [expr {[info exists ::env(CLOCK_LEAF_LOAD)]  ? $::env(CLOCK_LEAF_LOAD)  : 45.0}]
set ::leaf_reach [expr {[info exists ::env(CLOCK_LEAF_REACH)] ? $::env(CLOCK_LEAF_REACH) : 8.0}]
set ::leaf_apply [expr {[info exists ::env(CLOCK_LEAF_REPORT_ONLY)] ? 0 : 1}]

set block [ord::get_db_block]
set ::leaf_dbu [$block getDbUnitsPerMicron]

# Macro boxes in microns.
set ::leaf_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set b [$inst getBBox]
    lappend ::leaf_macros [list [expr {double([$b xMin]) / $::leaf_dbu}] [expr {double([$b yMin]) / $::leaf_dbu}] \
      [expr {double([$b xMax]) / $::leaf_dbu}] [expr {double([$b yMax]) / $::leaf_dbu}]]
  }
}

# Pin load of a sink (fF), by its master and pin, from the first corner's
# Liberty.
set ::leaf_pin_cap [dict create]
proc leaf_cap {iterm} {
  set master [[$iterm getInst] getMaster]
  set key "[$master getName]/[[$iterm getMTerm] getName]"
  if {![dict exists $::leaf_pin_cap $key]} {
    set cap 0.0
    set lib_pins [get_lib_pins -quiet */$key]
    if {[llength $lib_pins] > 0} {
      set cap [get_property [lindex $lib_pins 0] capacitance]
    }
    if {$cap eq "" || $cap <= 0} {
      utl::error FLW 981 "No pin capacitance for $key."
    }
    dict set ::leaf_pin_cap $key $cap
  }
  return [dict get $::leaf_pin_cap $key]
}

# A sink: {iterm x y cap}, in microns.
proc leaf_sink {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $::leaf_dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::leaf_dbu}] [leaf_cap $iterm]]
}

proc leaf_box {sinks} {
  set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9
  foreach s $sinks {
    lassign $s - x y
    set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
  }
  return [list $x0 $y0 $x1 $y1]
}

# Why a part of a leaf must be split, or "".
proc leaf_fault {sinks} {
  if {[llength $sinks] < 2} {
    return ""
  }
  lassign [leaf_box $sinks] x0 y0 x1 y1
  set load 0.0
  foreach s $sinks {
    set load [expr {$load + [lindex $s 3]}]
  }
  if {$x1 - $x0 + $y1 - $y0 > $::leaf_span} {
    return span
  }
  if {$load > $::leaf_load} {
    return load
  }
  foreach m $::leaf_macros {
    lassign $m mx0 my0 mx1 my1
    if {min($x1, $mx1) - max($x0, $mx0) > 1.0 && min($y1, $my1) - max($y0, $my0) > 1.0} {
      return macro
    }
  }
  return ""
}

# Two-means on the sinks' locations, started from the two ends of the box's
# longer side.
proc leaf_halves {sinks} {
  lassign [leaf_box $sinks] x0 y0 x1 y1
  set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 1 : 2}]
  set lo [lindex [lsort -real -index $axis $sinks] 0]
  set hi [lindex [lsort -real -index $axis $sinks] end]
  set c0 [lrange $lo 1 2]
  set c1 [lrange $hi 1 2]
  for {set round 0} {$round < 10} {incr round} {
    set a {}
    set b {}
    foreach s $sinks {
      lassign $s - x y
      if {hypot($x - [lindex $c0 0], $y - [lindex $c0 1]) <= hypot($x - [lindex $c1 0], $y - [lindex $c1 1])} {
        lappend a $s
      } else {
        lappend b $s
      }
    }
    if {[llength $a] == 0 || [llength $b] == 0} {
      set sorted [lsort -real -index $axis $sinks]
      set half [expr {[llength $sorted] / 2}]
      return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
    }
    set c0 [leaf_center $a]
    set c1 [leaf_center $b]
  }
  return [list $a $b]
}

proc leaf_center {sinks} {
  set sx 0.0
  set sy 0.0
  foreach s $sinks {
    set sx [expr {$sx + [lindex $s 1]}]
    set sy [expr {$sy + [lindex $s 2]}]
  }
  return [list [expr {$sx / [llength $sinks]}] [expr {$sy / [llength $sinks]}]]
}

proc leaf_parts {sinks depth} {
  if {$depth >= 5 || [leaf_fault $sinks] eq ""} {
    return [list $sinks]
  }
  set parts {}
  foreach half [leaf_halves $sinks] {
    lappend parts {*}[leaf_parts $half [expr {$depth + 1}]]
  }
  return $parts
}

# The sink nearest the part's center, where its buffer goes.
proc leaf_spot {sinks} {
  lassign [leaf_center $sinks] cx cy
  set best ""
  set best_d 1e18
  foreach s $sinks {
    set d [expr {hypot([lindex $s 1] - $cx, [lindex $s 2] - $cy)}]
    if {$d < $best_d} {
      set best_d $d
      set best [lrange $s 1 2]
    }
  }
  return $best
}

proc leaf_place {inst spot} {
  lassign $spot x y
  $inst setLocation [expr {int($x * $::leaf_dbu)}] [expr {int($y * $::leaf_dbu)}]
  $inst setPlacementStatus PLACED
}

# LEAVES
set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  set internal 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
      continue
    }
    set name [[$inst getMaster] getName]
    if {[string match BUF* $name] && [$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
      set internal 1
    }
    lappend sinks $iterm
  }
  if {$driver eq "" || $internal || [llength $sinks] == 0} {
    continue
  }
  if {![string match clkbuf_* [$driver getName]] || [string match clkbuf_trunk_* [$driver getName]] \
      || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  lappend leaf_nets [list $net $driver $sinks]
}

if {[info exists ::env(CLOCK_LEAF_LIST)]} {
  set ::leaf_list [open $::env(CLOCK_LEAF_LIST) w]
}
set split_count 0
set clone_count 0
set move_count 0
set faults [dict create span 0 load 0 macro 0]
set clone_index 0
foreach leaf $leaf_nets {
  lassign $leaf net driver iterms
  set sinks [lmap iterm $iterms {leaf_sink $iterm}]
  set fault [leaf_fault $sinks]
  if {[info exists ::env(CLOCK_LEAF_LIST)]} {
    lassign [leaf_box $sinks] x0 y0 x1 y1
    set load 0.0
    foreach s $sinks {
      set load [expr {$load + [lindex $s 3]}]
    }
    puts $::leaf_list [format "%s\t%s\t%d\t%.1f\t%.1f" [$net getName] $fault [llength $sinks] \
      [expr {$x1 - $x0 + $y1 - $y0}] $load]
  }
  if {$fault ne ""} {
    dict incr faults $fault
    set parts [leaf_parts $sinks 0]
    incr split_count
    incr clone_count [expr {[llength $parts] - 1}]
    if {!$::leaf_apply} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    set ndr [$net getNonDefaultRule]
    leaf_place $driver [leaf_spot [lindex $parts 0]]
    foreach part [lrange $parts 1 end] {
      set name "clkleaf_$clone_index"
      incr clone_index
      set clone [odb::dbInst_create $block [$driver getMaster] $name]
      set clone_net [odb::dbNet_create $block "${name}_net"]
      $clone_net setSigType CLOCK
      if {$ndr ne "NULL"} {
        $clone_net setNonDefaultRule $ndr
      }
      [$clone findITerm A] connect $input
      [$clone findITerm Y] connect $clone_net
      foreach s $part {
        set iterm [lindex $s 0]
        $iterm disconnect
        $iterm connect $clone_net
      }
      leaf_place $clone [leaf_spot $part]
    }
  } else {
    lassign [leaf_box $sinks] x0 y0 x1 y1
    set box [$driver getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2.0 / $::leaf_dbu}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2.0 / $::leaf_dbu}]
    set gap [expr {hypot(max(0.0, $x0 - $dx, $dx - $x1), max(0.0, $y0 - $dy, $dy - $y1))}]
    if {$gap > $::leaf_reach} {
      incr move_count
      if {$::leaf_apply} {
        leaf_place $driver [leaf_spot $sinks]
      }
    }
  }
}
utl::info FLW 980 [format "Clock leaves: %d leaves read, %d split (%d by span, %d by load, %d by a macro) with %d buffers added, %d buffers moved to their sinks%s." \
  [llength $leaf_nets] $split_count [dict get $faults span] [dict get $faults load] [dict get $faults macro] \
  $clone_count $move_count [expr {$::leaf_apply ? "" : " (report only, nothing changed)"}]]
if {[info exists ::env(CLOCK_LEAF_LIST)]} {
  close $::leaf_list
}
if {$::leaf_apply && ($clone_count > 0 || $move_count > 0)} {
  detailed_placement
}

# TRUNK
# The trunk's three nets, from the port buffer 95 um up to the two hubs and
# from each hub to its unit gates and taps, take the tree's non-default rule, which the
# tree builder gives only the nets it builds (run R8: 99.3 ps of slew at the
# hub's input at TT on extracted parasitics, and 64.5 ps in the hub stage).
set trunk_rule "NULL"
foreach rule [$block getNonDefaultRules] {
  if {[string match CTS_NDR_* [$rule getName]]} {
    set trunk_rule $rule
    break
  }
}
if {$trunk_rule eq "NULL"} {
  utl::error FLW 982 "The tree builder made no non-default rule for the trunk to take."
}
foreach name {clkbuf_trunk_port clkbuf_trunk_hub clkbuf_trunk_hub_south} {
  set net [[[$block findInst $name] findITerm Y] getNet]
  if {$::leaf_apply} {
    $net setNonDefaultRule $trunk_rule
  }
  utl::info FLW 983 "Trunk net [$net getName] takes the rule [$trunk_rule getName]."
}
