# The tree builder leaves the branches below the trunk unbalanced (see
# clock_trunk.tcl). Here every branch gets delay buffers ahead of it, so that
# its latest sink meets the latest sink of the whole tree. A branch starts at
# a group gate, a leaf of the register tap or a macro clock buffer. The delay
# that every branch below a unit gate or tap needs is added once, behind the
# unit gate or ahead of the tap's buffer, and a group gate takes its own delay
# behind it too. Delay behind a gate stops with the gate (run R6: 156 delay
# buffers ahead of the gates toggled at idle). Arrivals are the slow
# corner's, with placement estimates.
#
# The target is the latest sink before any delay is added. Run E6 (trial T6)
# let it follow the latest sink after each pass, and it crept up by 10 ps,
# since the delay buffers load the branches above them. The delay cell is the
# smallest SLVT buffer, since the buffers ahead of unit gates and taps toggle
# at idle; the first pass measures its delay for the passes after.
set block [ord::get_db_block]
set ::delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set ::clock_cell {^(BUF|ICG)}

proc inst_pin {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Clock pins of the registers and macros below an instance of the tree.
proc branch_sinks {inst} {
  set sinks {}
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[regexp $::clock_cell [[$load getMaster] getName]]} {
      lappend sinks {*}[branch_sinks $load]
    } else {
      lappend sinks [inst_pin $iterm]
    }
  }
  return $sinks
}

proc latest_arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

# ROOM FOR THE DELAY
# In run R7 the legalizer moved the delay chain of one macro clock buffer,
# which sits in the packed channel beside its macro, 25 to 30 um away, so that
# its three buffers drove 6 to 9 fF each and the macro's clock came 57 ps after
# the balancing target on placement estimates (429.7 against 373.1 ps, and
# -100.5 ps of hold at the macro's inputs after routing). A chain therefore
# goes to the nearest bin with room, and each pass is legalized before the
# next one measures.
# The room is the cell area, with a site of padding a side, in bins of 5 um;
# macros and their halos are full.
proc bin_key {x y} {
  return "[expr {int($x) / $::bin}],[expr {int($y) / $::bin}]"
}

proc use_room {inst} {
  set box [$inst getBBox]
  set area [expr {double([$box xMax] - [$box xMin] + 2 * $::site_width) * ([$box yMax] - [$box yMin])}]
  set key [bin_key [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[dict exists $::room_used $key]} {
    set area [expr {$area + [dict get $::room_used $key]}]
  }
  dict set ::room_used $key $area
}

proc build_room {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ::bin [expr {5 * $dbu}]
  set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set core [$block getCoreArea]
  set ::core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set ::room_used [dict create]
  set ::room_full [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      set halo_x 0
      set halo_y 0
      set halo [$inst getHalo]
      if {$halo ne "NULL"} {
        set halo_x [expr {max([$halo xMin], [$halo xMax])}]
        set halo_y [expr {max([$halo yMin], [$halo yMax])}]
      }
      for {set i [expr {([$box xMin] - $halo_x) / $::bin}]} {$i <= ([$box xMax] + $halo_x) / $::bin} {incr i} {
        for {set j [expr {([$box yMin] - $halo_y) / $::bin}]} {$j <= ([$box yMax] + $halo_y) / $::bin} {incr j} {
          dict set ::room_full "$i,$j" 1
        }
      }
    } else {
      use_room $inst
    }
  }
}

# The share of a bin's core area that cells take; 2.0 for a full bin.
proc bin_use {x y} {
  set key [bin_key $x $y]
  if {[dict exists $::room_full $key]} {
    return 2.0
  }
  lassign [split $key ,] i j
  lassign $::core_box cx0 cy0 cx1 cy1
  set w [expr {min(($i + 1) * $::bin, $cx1) - max($i * $::bin, $cx0)}]
  set h [expr {min(($j + 1) * $::bin, $cy1) - max($j * $::bin, $cy0)}]
  if {$w <= 0 || $h <= 0} {
    return 2.0
  }
  set used 0.0
  if {[dict exists $::room_used $key]} {
    set used [dict get $::room_used $key]
  }
  return [expr {$used / (double($w) * $h)}]
}

# Whether the straight line between two points passes over a macro or its
# halo, sampled every half bin.
proc crosses_macro {x0 y0 x1 y1} {
  set steps [expr {max(1, int(2.0 * hypot($x1 - $x0, $y1 - $y0) / $::bin))}]
  for {set k 1} {$k < $steps} {incr k} {
    set x [expr {$x0 + ($x1 - $x0) * $k / double($steps)}]
    set y [expr {$y0 + ($y1 - $y0) * $k / double($steps)}]
    if {[dict exists $::room_full [bin_key $x $y]]} {
      return 1
    }
  }
  return 0
}

# The center of a bin under 80 % used within 30 um of the branch at (x0, y0)
# whose wire from the other end at (x1, y1) is the shortest, counting the
# length that the weak delay buffer drives to the branch at twice the rest; or
# else the branch's own point, for the legalizer. A bin across a macro from the
# branch is left out: in trial T23 the two delay buffers ahead of the table
# macro's clock buffer, added in two passes, stood on both sides of the macro,
# and each BUFx2 drove 19 to 22 fF over it (109 and 128 ps of slew at SS on
# global-route parasitics), so that the macro's clock came at 463.4 ps against
# 336.5 ps on placement estimates.
#
# From a branch point over a macro every line crosses the macro, so there the
# crossing is not tested and the cost alone decides. In run R9 the centre of
# the ring tree's root loads lay over the table macro, no bin was left, the
# ring's chain kept that point, and the legalizer put it on the macro's west
# side while the port is east of it: the port's net and the chain's net were
# routed at three times their half perimeter, and the ring clock came 57 ps
# later than its estimate.
proc room_point {x0 y0 x1 y1} {
  set reach [expr {6 * $::bin}]
  set best [list $x0 $y0]
  set best_cost 1e18
  set over [dict exists $::room_full [bin_key $x0 $y0]]
  for {set i [expr {(int($x0) - $reach) / $::bin}]} {$i <= (int($x0) + $reach) / $::bin} {incr i} {
    for {set j [expr {(int($y0) - $reach) / $::bin}]} {$j <= (int($y0) + $reach) / $::bin} {incr j} {
      set x [expr {$i * $::bin + $::bin / 2}]
      set y [expr {$j * $::bin + $::bin / 2}]
      set near [expr {hypot($x - $x0, $y - $y0)}]
      if {$near > $reach || [bin_use $x $y] >= 0.8 || (!$over && [crosses_macro $x0 $y0 $x $y])} {
        continue
      }
      set cost [expr {2 * $near + hypot($x1 - $x, $y1 - $y)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $x $y]
      }
    }
  }
  return $best
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_delay {buffer x y} {
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  use_room $buffer
  dict set ::delay_points [$buffer getName] [list [expr {int($x)}] [expr {int($y)}]]
}

# Puts count delay buffers between the input pin and its net, on the way from
# the pin's cell to the net's driver.
proc add_delay {iterm count} {
  set block [ord::get_db_block]
  lassign [inst_center [$iterm getInst]] x0 y0
  set driver [net_driver [$iterm getNet]]
  if {$driver ne ""} {
    lassign [inst_center [$driver getInst]] x1 y1
  } else {
    lassign [list $x0 $y0] x1 y1
  }
  lassign [room_point $x0 $y0 $x1 $y1] x y
  for {set index 0} {$index < $count} {incr index} {
    set net [$iterm getNet]
    set name "clkdelay_$::delay_count"
    incr ::delay_count
    set buffer [odb::dbInst_create $block $::delay_master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    place_delay $buffer $x $y
  }
}

# Puts count delay buffers between a clock gate's output and its loads, so
# that they stop with the gate, in the room nearest the loads' center. The
# gate drives the wire to the chain: in run R8 the chains behind the unit
# gates stood beside the gates at the hub, and their last BUFx2 drove the
# wire to the tree's root 55 to 73 um away (clkdelay_156 and clkdelay_183:
# 60 to 74 ps of slew at TT on extracted parasitics, where the ICGx8DC gate
# drives it in about 35 ps).
proc add_delay_after {inst count} {
  set block [ord::get_db_block]
  lassign [inst_center $inst] x0 y0
  set net [output_net $inst]
  set loads {}
  set sx 0.0
  set sy 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
      lassign [inst_center [$iterm getInst]] lx ly
      set sx [expr {$sx + $lx}]
      set sy [expr {$sy + $ly}]
    }
  }
  set x1 $x0
  set y1 $y0
  if {[llength $loads] > 0} {
    set x1 [expr {int($sx / [llength $loads])}]
    set y1 [expr {int($sy / [llength $loads])}]
  }
  lassign [room_point $x1 $y1 $x0 $y0] x y
  for {set index 0} {$index < $count} {incr index} {
    set name "clkdelay_$::delay_count"
    incr ::delay_count
    set buffer [odb::dbInst_create $block $::delay_master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    place_delay $buffer $x $y
    set net $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# A clock gate takes its delay behind it, where it stops with the gate. A
# buffer takes it ahead.
proc delay_branch {inst count} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    add_delay_after $inst $count
  } else {
    add_delay [clock_input $inst] $count
  }
}

proc clock_input {inst} {
  set input [$inst findITerm CLK]
  if {$input eq "NULL"} {
    set input [$inst findITerm A]
  }
  return $input
}

# The first gates below an instance, past the tree's buffers. The tree
# builder's dummy loads are buffers without an output net.
proc first_gates {inst} {
  set gates {}
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return {}
  }
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set name [[[$load getInst] getMaster] getName]
    if {[string match ICG* $name]} {
      lappend gates [$load getInst]
    } elseif {[string match BUF* $name]} {
      lappend gates {*}[first_gates [$load getInst]]
    }
  }
  return $gates
}

# The buffers below the register tap that drive registers, and the macro
# clock buffers.
proc register_leaves {inst} {
  set leaves {}
  set leaf 0
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return {}
  }
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set below [$load getInst]
    if {[string match clkbuf_macro_* [$below getName]]} {
      lappend leaves $below
    } elseif {[string match BUF* [[$below getMaster] getName]]} {
      lappend leaves {*}[register_leaves $below]
    } else {
      set leaf 1
    }
  }
  if {$leaf} {
    lappend leaves $inst
  }
  return $leaves
}

# TAPS
# The tree builder starts each tap's tree with a buffer of its own, of the
# tap's size and beside it, so the tap is a stage that does no work (trial T8:
# the gate tap's branch was the latest and set the target). Each tap that
# drives that buffer alone is taken out, and the buffer is fed from the hub.
set register_top clkbuf_tap_registers
foreach name {clkbuf_tap_gates clkbuf_tap_registers} {
  set tap [$block findInst $name]
  set tap_net [[$tap findITerm Y] getNet]
  set tap_loads [$tap_net getITerms]
  set root ""
  if {[llength $tap_loads] == 2} {
    foreach iterm $tap_loads {
      if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set root $iterm
      }
    }
  }
  if {$root eq ""} {
    utl::info FLW 974 "Tap $name kept: it drives more than its tree's first buffer."
    continue
  }
  set hub_net [[$tap findITerm A] getNet]
  # The place that clock_trunk.tcl gave the tap, 6 um east or west of the hub.
  # The tree builder moves a buffer that drives a listed net to the center of
  # that net's sinks, so the tap's own location is no longer beside the hub
  # when its sinks lie to one side: in trial T28 the gate tap's eight group
  # gates sat in the north-west, its root and the four delay buffers ahead of
  # it stood at (83.6, 159.0) um, and the port buffer's net ran 60 um past
  # the hub to them (131 ps of slew at the hub's input at SS, 75.6 ps arrival
  # against 55.5 ps in run R9, placement estimates).
  lassign [[$block findInst clkbuf_trunk_hub] getLocation] hub_x hub_y
  set tap_location [list [expr {$hub_x + ($name eq "clkbuf_tap_gates" ? 6000 : -6000)}] $hub_y]
  $root disconnect
  odb::dbInst_destroy $tap
  odb::dbNet_destroy $tap_net

  # The gate tap's root skips the hub and is fed by the trunk's port buffer,
  # as the hub is. While the gate tap held the 65 group gates on the root
  # clock, its branch was the latest, and on run R7's placement this took the
  # balancing target from 373.1 to 342.8 ps (trial T16 of run E8, placement
  # estimates). Since the unit gates it holds eight group gates, its branch
  # is early and takes delay buffers ahead of its root, and the port feed
  # keeps them off the hubs' nets, which drive the twelve unit gates.
  if {$name eq "clkbuf_tap_gates"} {
    set hub_net [[[$block findInst clkbuf_trunk_hub] findITerm A] getNet]
  }
  $root connect $hub_net

  # The tree builder put the root buffer at the center of its sinks, so the
  # hub drove long wires to both roots, and the unit gates beside the hub saw
  # 141 ps of slew and 43 ps of wire delay (trial T12e, placement estimates).
  # The root buffer takes the tap's place beside the hub and drives that wire
  # itself (trial T13f: 2,540 functional hold buffers at the tree, not 3,414).
  [$root getInst] setLocation {*}$tap_location
  if {$name eq "clkbuf_tap_registers"} {
    set register_top [[$root getInst] getName]
  }
  utl::info FLW 974 "Tap $name taken out: [$hub_net getName] now feeds [[$root getInst] getName]."
}

# UNIT GATES
# The tree builder also moves the unit gates to the center of their trees'
# sinks, up to 100 um from the hub, and the hub then drove 84 fF with 141 ps of
# slew at the gates (trial T13f, placement estimates). They go back beside the
# hubs, two rows above or below them as clock_trunk.tcl placed them, and each drives
# the wire to its own tree. The builder runs without its wire repair, so every
# unit gate is still on its hub's net here.
# The north hub's gates take the north row and the south hub's the south row.
set hub [$block findInst clkbuf_trunk_hub]
set hub_south [$block findInst clkbuf_trunk_hub_south]
lassign [$hub getLocation] hub_x hub_y
set rows {}
set columns 0
foreach buffer [list $hub $hub_south] {
  set row {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
      lappend row $inst
    }
  }
  lappend rows $row
  set columns [expr {max($columns, [llength $row])}]
}
set placed 0
foreach row $rows first [list 0 $columns] {
  set index $first
  foreach inst $row {
    $inst setLocation {*}[unit_gate_location $index [expr {2 * $columns}] $hub_x $hub_y]
    $inst setPlacementStatus PLACED
    incr index
    incr placed
  }
}
utl::info FLW 975 "Unit gates placed beside the hubs: $placed ([llength [lindex $rows 0]] north, [llength [lindex $rows 1]] south)."
if {$placed != 12} {
  utl::error FLW 986 "Expected 12 unit gates on the hubs' nets, found $placed."
}

# WIRE REPAIR
# The builder's wire repair, after the unit gates are back beside the hubs. On
# R11's placement the balancing target fell from 366.3 to 340.3 ps (trial T31,
# placement estimates).
estimate_parasitics -placement
repair_clock_nets

# BRANCHES
set tops {}
set branches {}
set trunk_loads [concat [[[[$block findInst clkbuf_trunk_port] findITerm Y] getNet] getITerms] \
  [[[$hub findITerm Y] getNet] getITerms] [[[$hub_south findITerm Y] getNet] getITerms]]
foreach iterm $trunk_loads {
  set top [$iterm getInst]
  if {[$iterm isOutputSignal] || $top eq $hub || $top eq $hub_south} {
    continue
  }
  lappend tops $top
  if {[$top getName] eq $register_top} {
    dict set branches [$top getName] [register_leaves $top]
  } else {
    dict set branches [$top getName] [first_gates $top]
  }
}

# A branch takes whole buffers and is left early rather than late. The first
# guess of a buffer's delay (26.9 ps measured on R4's placement) is corrected
# by the mean delay of the buffers of the first pass, since a guess under the
# true delay leaves branches late, which no later pass can undo.
set ::delay_count 0
set ::delay_points [dict create]
build_room
set step 27.0
set target 0.0
set target_branch ""
for {set pass 0} {$pass < 6} {incr pass} {
  estimate_parasitics -placement

  # The latest sink of every branch.
  set latest {}
  foreach top $tops {
    foreach inst [dict get $branches [$top getName]] {
      set arrival [latest_arrival [branch_sinks $inst]]
      dict set latest [$inst getName] $arrival
      if {$pass == 0 && $arrival > $target} {
        set target $arrival
        set target_branch [$inst getName]
      }
    }
  }
  if {$pass == 0} {
    utl::info FLW 970 [format "Clock balance: the latest branch, %s, sets the target." $target_branch]
  }
  if {$pass == 1} {
    set sum 0.0
    for {set index 0} {$index < $::delay_count} {incr index} {
      set sum [expr {$sum + [get_property [get_pins clkdelay_$index/Y] arrival_max_rise] \
        - [get_property [get_pins clkdelay_$index/A] arrival_max_rise]}]
    }
    if {$::delay_count > 0} {
      set step [expr {$sum / $::delay_count}]
    }
    utl::info FLW 972 [format "Clock balance: a delay buffer adds %.1f ps on average." $step]
  }

  set added 0
  foreach top $tops {
    set below [dict get $branches [$top getName]]
    set shared 1e9
    foreach inst $below {
      set shared [expr {min($shared, $target - [dict get $latest [$inst getName]])}]
    }
    set count [expr {int($shared / $step)}]
    if {$count > 0} {
      delay_branch $top $count
      incr added $count
    }
    foreach inst $below {
      set remaining [expr {$target - [dict get $latest [$inst getName]] - $count * $step}]
      set extra [expr {int($remaining / $step + 0.1)}]
      if {$extra > 0} {
        delay_branch $inst $extra
        incr added $extra
      }
    }
  }
  utl::info FLW 971 [format "Clock balance pass %d: target %.1f ps, %d delay buffers added." $pass $target $added]
  if {$added == 0} {
    break
  }
  detailed_placement
}

# How far the legalizer moved the delay buffers from the points chosen.
set moved_most 0
set moved_name ""
dict for {name point} $::delay_points {
  lassign [inst_center [$block findInst $name]] x y
  set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1]) / [$block getDbUnitsPerMicron]}]
  if {$distance > $moved_most} {
    set moved_most $distance
    set moved_name $name
  }
}
utl::info FLW 976 [format "Clock balance: %d delay buffers, legalized at most %.1f um from their points (%s)." \
  $::delay_count $moved_most $moved_name]

# RING CLOCK
# In shift mode the tester clocks both pins from the same edge, and the data
# paths from the ring registers to the core registers see the whole core
# insertion as hold requirement (run R5: -119.5 ps at SS on 76 paths with the
# ring tree at about 120 ps and the core tree at about 300 ps). Delay at the
# root of the ring tree brings its latest sink to 40 ps under the core target,
# so that the paths in both directions need few hold buffers. The ring clock is
# asynchronous to the core clock in functional mode, and its port budgets
# follow its mean arrival (see the SDC), so the delay costs only its power at
# the ring's clock rate. A buffer of the chain adds less than one in the tree
# (run R6: the chain sized by the tree's step left the latest ring sink at
# 219.9 ps, 129 ps under the target), so the chain grows in passes.
# In run R8 the chain's last buffer, a BUFx2 at the port, drove the tree's
# root 55 um away (36 fF, a slew of 206 ps on extracted parasitics), and the
# ring's sinks came at 417 ps instead of the 302 ps estimated after placement,
# which left shift-mode hold misses into the ring registers. The loads of the
# port's net are therefore driven by a tree buffer in the room nearest their
# center, and the chain stands beside it, between the port and that buffer.
# The long wire from the port to the chain is driven from outside the block.
set ring_net [[$block findBTerm ring_clk] getNet]
set ring_pins {}
foreach iterm [$ring_net getITerms] {
  lappend ring_pins {*}[branch_sinks [$iterm getInst]]
  if {![regexp $::clock_cell [[[$iterm getInst] getMaster] getName]]} {
    lappend ring_pins [inst_pin $iterm]
  }
}
set port_box [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox]
set ring_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set ring_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set ring_loads {}
set sx 0.0
set sy 0.0
foreach iterm [$ring_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend ring_loads $iterm
    lassign [inst_center [$iterm getInst]] lx ly
    set sx [expr {$sx + $lx}]
    set sy [expr {$sy + $ly}]
  }
}
set ring_port_x $ring_x
set ring_port_y $ring_y
if {[llength $ring_loads] > 0} {
  lassign [room_point [expr {int($sx / [llength $ring_loads])}] [expr {int($sy / [llength $ring_loads])}] \
    $ring_x $ring_y] ring_x ring_y
}
set drive [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] clkdelay_ring_drive]
set drive_net [odb::dbNet_create $block clkdelay_ring_drive_net]
$drive_net setSigType CLOCK
foreach iterm $ring_loads {
  $iterm disconnect
  $iterm connect $drive_net
}
[$drive findITerm A] connect $ring_net
[$drive findITerm Y] connect $drive_net
place_delay $drive $ring_x $ring_y
set ring_end $ring_net
set ring_count 0
set ring_step $step
for {set pass 0} {$pass < 4} {incr pass} {
  estimate_parasitics -placement
  set ring_latest [latest_arrival $ring_pins]
  if {$pass == 0} {
    set ring_first $ring_latest
  } elseif {$ring_count > 0} {
    set ring_step [expr {([get_property [get_pins clkdelay_ring_[expr {$ring_count - 1}]/Y] arrival_max_rise] \
      - [get_property [get_pins clkdelay_ring_0/A] arrival_max_rise]) / $ring_count}]
  }
  set count [expr {int(($target - 40.0 - $ring_latest) / $ring_step)}]
  if {$count <= 0} {
    break
  }

  # The chain drives the tree buffer's input (the load of its end's net).
  set loads {}
  foreach iterm [$ring_end getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  for {set index 0} {$index < $count} {incr index} {
    set name "clkdelay_ring_$ring_count"
    set buffer [odb::dbInst_create $block $::delay_master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $ring_end
    [$buffer findITerm Y] connect $output
    place_delay $buffer $ring_x $ring_y
    set ring_end $output
    incr ring_count
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $ring_end
  }
}
estimate_parasitics -placement
set ring_latest [latest_arrival $ring_pins]
utl::info FLW 973 [format "Ring clock: latest sink %.1f ps, then %.1f ps with %d delay buffers at its root (%.1f ps each, %d sinks)." \
  $ring_first $ring_latest $ring_count $ring_step [llength $ring_pins]]
set dbu [$block getDbUnitsPerMicron]
utl::info FLW 977 [format "Ring clock: chain and its tree buffer at (%.1f, %.1f) um, port at (%.1f, %.1f) um." \
  [expr {double($ring_x) / $dbu}] [expr {double($ring_y) / $dbu}] \
  [expr {double($ring_port_x) / $dbu}] [expr {double($ring_port_y) / $dbu}]]
