# The core clock gets a trunk of its own before the tree is built. A buffer at
# the port drives a hub buffer at the core center. The hub feeds the twelve
# unit gates, which move beside it, and two tap buffers, one for the group gates on
# the root clock and one for the ungated registers. (Taps fed ahead of the hub
# came out later after balancing: run E6, trial T6.) The tree builder then
# builds each tap net and each gated net on its own (-clk_nets), so that no
# branch is delayed to the deepest one. clock_balance.tcl evens the branches
# out after the tree.
set block [ord::get_db_block]
set core [$block getCoreArea]
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set tap_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]

proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

# ROOT SINKS
set root [[$block findBTerm core_clk] getNet]
set unit_pins {}
set gate_pins {}
set register_pins {}
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    if {[regexp {unit_gate|array_gate} [$inst getName]]} {
      lappend unit_pins $iterm
    } else {
      lappend gate_pins $iterm
    }
  } else {
    lappend register_pins $iterm
  }
}
if {[llength $unit_pins] != 12} {
  utl::error FLW 961 "Expected 12 unit gates on core_clk, found [llength $unit_pins]."
}
foreach iterm [concat $unit_pins $gate_pins $register_pins] {
  $iterm disconnect
}

# TRUNK
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set hub_x [expr {([$core xMin] + [$core xMax]) / 2}]
set hub_y [expr {([$core yMin] + [$core yMax]) / 2}]
set trunk [trunk_buffer clkbuf_trunk_port $trunk_master $port_x [$core yMin] $root]
# Two hub buffers, one row apart at the core center, each feed one row of six
# unit gates. One hub for all twelve drove 71 fF of gate pins with 57.6 ps of
# slew and took 46.6 ps, against 35.1 and 40.1 ps for run R9's six gates, and
# the latest register clock came 18.7 ps later than R9's (trial T29, placement
# estimates at SS).
set hub [trunk_buffer clkbuf_trunk_hub $trunk_master $hub_x $hub_y $trunk]
set hub_south [trunk_buffer clkbuf_trunk_hub_south $trunk_master $hub_x [expr {$hub_y - 270}] $trunk]

# UNIT GATES
# They stand in two rows of six, two rows above and below the hub at a 4 um
# pitch, so that every tree starts at the center like the taps' trees. The
# north row hangs on the hub, the south row on the south hub. The gate
# drives the wire to the root of its tree itself, since the tree builder moves
# a buffer that drives a listed net to the center of that net's sinks. An
# ICGx8DC in SLVT does this in about 35 ps where the ICGx4DC took 44 to 97 ps.
proc unit_gate_location {index count hub_x hub_y} {
  set columns [expr {($count + 1) / 2}]
  set column [expr {$index % $columns}]
  set x [expr {$hub_x + round(($column - ($columns - 1) / 2.0) * 4000)}]
  set y [expr {$hub_y + ($index < $columns ? 2 : -2) * 270}]
  return [list $x $y]
}

set index 0
set unit_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
foreach iterm $unit_pins {
  set inst [$iterm getInst]
  if {$index < ([llength $unit_pins] + 1) / 2} {
    $iterm connect $hub
  } else {
    $iterm connect $hub_south
  }
  $inst swapMaster $unit_master
  $inst setLocation {*}[unit_gate_location $index [llength $unit_pins] $hub_x $hub_y]
  $inst setPlacementStatus PLACED
  incr index
}

set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc over_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# GROUP GATES
# The placer puts a group gate near its enable flop. It moves to the center of
# its registers, where the tree builder starts the gate's tree, so that the
# gate drives a short wire. It takes the SLVT ICGx4 rather than the RTL's
# ICGx4DC: the same function and drive, with 2.35 fF on its clock pin instead
# of 6.38 fF and about 40 % less internal energy per clock edge while it is
# closed (the kit's TT Liberty). In run R8 the 281 gates loaded their leaves
# with 1.8 pF in all, and a leaf of 17 pair gates took 110.5 fF and 67 ps of
# slew at its buffer's output on extracted parasitics; the 65 group gates on
# the root clock toggle at idle too.
set group_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [regexp {unit_gate|array_gate} [$inst getName]]} {
    continue
  }
  $inst swapMaster $group_master
  set sum_x 0
  set sum_y 0
  set count 0
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$load isOutputSignal]} {
      lassign [[$load getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count > 0} {
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    # A center over a macro goes to the register nearest it, since the
    # legalizer would put the gate in the nearest channel and its tree would
    # cross the macro (trial T23: u_output's control gate beside the table
    # macro, its registers on the far side).
    if {[over_macro $x $y]} {
      set best 1e18
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$load isOutputSignal]} {
          lassign [[$load getInst] getLocation] lx ly
          set d [expr {hypot($lx - $sum_x / $count, $ly - $sum_y / $count)}]
          if {$d < $best} {
            set best $d
            set x $lx
            set y $ly
          }
        }
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# TAPS
set gate_tap [trunk_buffer clkbuf_tap_gates $tap_master [expr {$hub_x + 6000}] $hub_y $hub]
set register_tap [trunk_buffer clkbuf_tap_registers $tap_master [expr {$hub_x - 6000}] $hub_y $hub]
foreach iterm $gate_pins {
  $iterm connect $gate_tap
}
foreach iterm $register_pins {
  $iterm connect $register_tap
}
utl::info FLW 962 "Core clock trunk: [llength $unit_pins] unit gates at the hubs, [llength $gate_pins] group gates and [llength $register_pins] registers on the taps."

# TREE NETS
set tree_nets [list [$gate_tap getName] [$register_tap getName] ring_clk]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend tree_nets [$net getName]
    }
  }
}
# CTS_ARGS replaces the flow's own arguments, so they are repeated here, all
# but the wire repair. The builder moves the unit gates up to 100 um from the
# hubs, and its wire repair then put three buffers on the north hub's net ahead
# of all six of its gates, which kept them from going back beside the hub
# (balancing target 366.3 ps in R11's first tree stage). The wire repair runs
# after the gates are back (clock_balance.tcl).
set ::env(CTS_ARGS) [list -sink_clustering_enable \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $tree_nets " "] {*}$::env(CTS_TREE_ARGS)]
