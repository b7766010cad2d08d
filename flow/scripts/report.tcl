source $::env(SCRIPTS_DIR)/load.tcl

# Cells and area by unit instance. A unit with more than a quarter of the cells
# is shown by its own units instead.
proc unit_path {inst depth} {
  set path {}
  foreach level [lrange [split [$inst getName] {/.}] 0 end-1] {
    if {![string match u_* $level] || [llength $path] == $depth} {
      break
    }
    lappend path $level
  }
  return [expr {[llength $path] ? [join $path /] : "(top)"}]
}

proc report_units {block title} {
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set cells [lmap inst [$block getInsts] {expr {[[$inst getMaster] getType] eq "CORE" ? $inst : [continue]}}]
  set counts {}
  foreach inst $cells {
    dict incr counts [unit_path $inst 1]
  }
  set large [dict keys [dict filter $counts script {unit count} {expr {$count > [llength $cells] / 4}}]]

  set counts {}
  set areas {}
  foreach inst $cells {
    set unit [unit_path $inst 1]
    if {$unit in $large} {
      set unit [unit_path $inst 2]
    }
    set master [$inst getMaster]
    dict incr counts $unit
    dict set areas $unit [expr {([dict exists $areas $unit] ? [dict get $areas $unit] : 0.0) \
      + [$master getWidth] * [$master getHeight] / $units / $units}]
  }

  puts "\n$title"
  puts [format "%-40s %8s %10s" unit cells um2]
  foreach unit [lsort [dict keys $counts]] {
    puts [format "%-40s %8d %10.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
  }
  puts [format "%-40s %8d" total [llength $cells]]
}

# SYNTHESIS
# The design hierarchy section of the Yosys statistics counts each kept module
# with its submodules, in its first listing.
set statistics [open $::env(REPORTS_DIR)/synth_stat.txt]
set hierarchy 0
set listed {}
puts "\nCells by module after synthesis, submodules included"
puts [format "%-50s %8s %10s" module cells um2]
while {[gets $statistics line] >= 0} {
  if {[string match "*=== design hierarchy ===*" $line]} {
    set hierarchy 1
  } elseif {$hierarchy && [regexp {^\s+(\d+)\s+(\S+)\s+(\S+)\$polar_decoder\.(\S+)$} $line -> cells area module instance]} {
    if {$instance ni $listed} {
      lappend listed $instance
      puts [format "%-50s %8d %10.0f" "$instance ($module)" $cells $area]
    }
  } elseif {$hierarchy && [regexp {^\s+(\d+)\s+(\S+)\s+cells$} $line -> cells area]} {
    puts [format "%-50s %8d %10.0f" "polar_decoder (total)" $cells $area]
  }
}
close $statistics

# PLACEMENT
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

puts "\nPlaced design"
report_design_area
report_units [ord::get_db_block] "Standard cells by unit after placement"

foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "%-5s setup WNS %8.1f ps  TNS %12.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
puts "Setup endpoints violated: [sta::endpoint_violation_count max], hold: [sta::endpoint_violation_count min]"

puts "\nWorst setup endpoints at the slow corner"
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
