# SWAPS MADE
namespace eval eco_vt {
  variable swaps {}
}

# RVT LEF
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

# Empty when the kit has no such cell or the cell is already at vt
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

# Data cells of the worst path, registers left out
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

# Setup (max) goes to SLVT and hold (min) to RVT. Each step keeps the trial
# swap that most raises the side's worst slack while the other side stays at
# its margin, or where it was, and no slew or capacitance violator is added.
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
