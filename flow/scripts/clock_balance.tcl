# The tree builder leaves the branches below the trunk unbalanced (see
# clock_trunk.tcl). Here every branch gets delay buffers ahead of it, so that
# its latest sink meets the latest sink of the whole tree. A branch starts at
# a group gate, a leaf of the register tap or a macro clock buffer. The delay
# that every branch below a unit gate or tap needs goes ahead of that gate or
# tap once. Arrivals are the slow corner's, with placement estimates.
set block [ord::get_db_block]
set ::delay_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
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

# Puts count delay buffers between the input pin and its net.
proc add_delay {iterm count} {
  set block [ord::get_db_block]
  lassign [[$iterm getInst] getLocation] x y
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
    $buffer setLocation [expr {$x - 1500 * ($index + 1)}] $y
    $buffer setPlacementStatus PLACED
  }
}

proc clock_input {inst} {
  set input [$inst findITerm CLK]
  if {$input eq "NULL"} {
    set input [$inst findITerm A]
  }
  return $input
}

# The first gates below an instance, past the tree's buffers.
proc first_gates {inst} {
  set gates {}
  foreach load [[output_net $inst] getITerms] {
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
  foreach load [[output_net $inst] getITerms] {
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

# BRANCHES
set tops {}
set branches {}
set hub [$block findInst clkbuf_trunk_hub]
set trunk_loads [concat [[[[$block findInst clkbuf_trunk_port] findITerm Y] getNet] getITerms] \
  [[[$hub findITerm Y] getNet] getITerms]]
foreach iterm $trunk_loads {
  set top [$iterm getInst]
  if {[$iterm isOutputSignal] || $top eq $hub} {
    continue
  }
  lappend tops $top
  if {[$top getName] eq "clkbuf_tap_registers"} {
    dict set branches [$top getName] [register_leaves $top]
  } else {
    dict set branches [$top getName] [first_gates $top]
  }
}

# A delay buffer with its short net adds about 14 ps at SS. A branch takes
# whole buffers and is left early rather than late.
set ::delay_count 0
set step 14.0
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement

  # The latest sink of every branch, and the target.
  set latest {}
  set target 0.0
  foreach top $tops {
    foreach inst [dict get $branches [$top getName]] {
      set arrival [latest_arrival [branch_sinks $inst]]
      dict set latest [$inst getName] $arrival
      set target [expr {max($target, $arrival)}]
    }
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
      add_delay [clock_input $top] $count
      incr added $count
    }
    foreach inst $below {
      set remaining [expr {$target - [dict get $latest [$inst getName]] - $count * $step}]
      set extra [expr {int($remaining / $step + 0.1)}]
      if {$extra > 0} {
        add_delay [clock_input $inst] $extra
        incr added $extra
      }
    }
  }
  utl::info FLW 971 [format "Clock balance pass %d: target %.1f ps, %d delay buffers added." $pass $target $added]
  if {$added == 0} {
    break
  }
}
