# Sizes the core from the floorplan step's own count: the scan-inserted standard
# cells plus the macros, at 54 % and 1.25:1 (width to height).
set utilization 0.54
set aspect 1.25
set margin 1.08        ;# four rows, so that the core starts on the row grid
set site_width 0.054
set row_height 0.270

read_db $::env(RESULTS_DIR)/2_1_floorplan.odb
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_area [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set width [expr {round($height * $aspect / $site_width) * $site_width}]
set reached [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]

set core_right [expr {$margin + $width}]
set core_top [expr {$margin + $height}]
set die_right [expr {$core_right + $margin}]
set die_top [expr {$core_top + $margin}]

set out [open $::env(OUTLINE_FILE) w]
puts $out "# Written by flow/scripts/outline.tcl from a floorplan with [format %.0f $cell_area] um2 of"
puts $out "# scan-inserted cells and [format %.0f $macro_area] um2 of macros: [format %.2f $reached] % of the core."
puts $out [format "export DIE_AREA  = 0 0 %.3f %.3f" $die_right $die_top]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin $core_right $core_top]
close $out

utl::report [format "Core %.3f x %.3f um, cells %.0f um2, macros %.0f um2, utilization %.2f %%" \
  $width $height $cell_area $macro_area $reached]
