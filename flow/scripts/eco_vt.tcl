# Threshold-voltage repair of the ECO step (eco.tcl) on the routed block.
#
# The kit's three threshold-voltage variants of a cell (_R, _L and _SL) have
# the same footprint, pins and wires and differ only in their implant layers,
# so a swap between them leaves the routing as it is, and the block needs no
# router run. A setup miss gets faster (SLVT) cells on its worst path and a
# hold miss slower (RVT) ones. The flow places and repairs with LVT and SLVT
# only (ASAP7_USE_VT in config.mk); RVT is loaded for this step alone
# (ECO_VT in flow.mk), and its library is added to the database here.
#
# Each step tries every cell of the worst path's data part, from the cell
# after the launching register to the cell before the capturing one, and
# keeps the swap that most raises the worst slack of the side being repaired,
# so long as the other side's worst slack stays at or above its margin (or
# where it was, if it was below) and no slew or capacitance violator is added.
# The step stops when the side meets its margin, when no swap helps, or after
# ECO_VT_STEPS swaps, and fails if the side is still negative then.

namespace eval eco_vt {
  variable swaps {}
}

# Adds the RVT cells' LEF library to the database when it lacks them. Their
# Liberty files come with the step's corner lists.
proc eco_vt::load_rvt {} {
  set db [ord::get_db]
  if {[$db findMaster BUFx2_ASAP7_75t_R] ne "NULL"} {
    return
  }
  set lef [file join $::env(PLATFORM_DIR) lef asap7sc7p5t_28_R_1x_220121a.lef]
  if {![file exists $lef]} {
    utl::error FLW 980 "ECO: RVT library $lef missing."
  }
  read_lef -library $lef
  if {[$db findMaster BUFx2_ASAP7_75t_R] eq "NULL" || [llength [get_lib_cells -quiet */BUFx2_ASAP7_75t_R]] == 0} {
    utl::error FLW 981 "ECO: RVT cells missing from the database or from the Liberty files after loading."
  }
}

# The variant of an instance's cell at threshold voltage vt (R, L or SL), or
# an empty string when the kit has none (macros, fillers, taps) or the cell is
# already at vt.
proc eco_vt::variant {inst vt} {
  set master [get_property $inst ref_name]
  if {![regsub {_ASAP7_75t_(L|SL|R)$} $master "_ASAP7_75t_$vt" name] || $name eq $master} {
    return ""
  }
  if {[[ord::get_db] findMaster $name] eq "NULL" || [llength [get_lib_cells -quiet */$name]] == 0} {
    return ""
  }
  return $name
}

proc eco_vt::worst {side} {
  sta::time_sta_ui [sta::worst_slack_cmd $side]
}

proc eco_vt::violators {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

# The instances of the worst path's data part on side max or min, without
# the launching and capturing registers and cells with no variant at vt.
proc eco_vt::candidates {side vt} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  set start [get_property $end startpoint]
  set endpoint [get_property $end endpoint]
  set found {}
  foreach pin [[$end path] pins] {
    if {$pin eq $start} {
      break
    }
    if {$pin eq $endpoint || [sta::pin_direction $pin] ne "output" || [$pin is_top_level_port]} {
      continue
    }
    set inst [$pin instance]
    if {[variant $inst $vt] ne "" && $inst ni $found} {
      lappend found $inst
    }
  }
  return $found
}

proc eco_vt::swap {inst name} {
  variable swaps
  set was [get_property $inst ref_name]
  replace_cell $inst $name
  lappend swaps [list [get_full_name $inst] $was $name]
}

# Repairs side max (setup, to SL) or min (hold, to R) in the current mode.
proc eco_vt::repair {side margin other_margin steps title} {
  if {$side eq "max"} {
    set vt SL
    set other min
  } else {
    set vt R
    set other max
  }
  set done 0
  while {$done < $steps} {
    set now [worst $side]
    if {$now >= $margin} {
      break
    }
    set floor [expr {min($other_margin, [worst $other])}]
    set errors [violators]
    set best ""
    set best_slack $now
    foreach inst [candidates $side $vt] {
      set was [get_property $inst ref_name]
      replace_cell $inst [variant $inst $vt]
      set slack [worst $side]
      if {$slack > $best_slack + 0.01 && [worst $other] >= $floor && [violators] <= $errors} {
        set best $inst
        set best_slack $slack
      }
      replace_cell $inst $was
    }
    if {$best eq ""} {
      utl::warn FLW 982 "ECO $title: no threshold-voltage swap on the worst path raises its slack of [format %.2f $now] ps."
      break
    }
    set name [variant $best $vt]
    utl::info FLW 983 "ECO $title: [get_full_name $best] [get_property $best ref_name] to $name, worst slack [format %.2f $now] to [format %.2f $best_slack] ps."
    swap $best $name
    incr done
  }
  set now [worst $side]
  utl::info FLW 984 "ECO $title: $done swaps, worst slack [format %.2f $now] ps (margin $margin ps)."
  if {$now < 0} {
    utl::error FLW 985 "ECO $title: the worst slack is still [format %.2f $now] ps."
  }
}

proc eco_vt::report {} {
  variable swaps
  utl::info FLW 986 "ECO: [llength $swaps] threshold-voltage swaps in all."
  foreach swap $swaps {
    puts "ECO swap [lindex $swap 0] [lindex $swap 1] -> [lindex $swap 2]"
  }
}
