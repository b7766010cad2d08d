# Every macro has its pins on the left edge (M4), so MY turns them east and R0
# keeps them west. No macro is rotated.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($units)}]
set core_bottom [expr {[$core yMin] / double($units)}]
set core_top [expr {[$core yMax] / double($units)}]

set pin_channel 8.0    ;# free of macros beside every pin edge, for hold buffers
set stage_band 40.0    ;# between the facing pin edges of the two stage columns

proc find_macro {pattern master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 911 "Expected one $master_name matching $pattern, found [llength $found]."
  }
  return [lindex $found 0]
}

# Macro origins sit on the M4 track pitch so that the pins are on track. North
# macros are rounded down and south macros up, to stay inside the core.
proc on_track {value direction} {
  set pitch 0.048
  return [expr {$pitch * ($direction eq "up" ? ceil($value / $pitch - 1e-6) : floor($value / $pitch + 1e-6))}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]]
}

# MACROS BY NAME
set chan_lo [find_macro *u_chan_lo* fakeram7_64x256]
set chan_hi [find_macro *u_chan_hi* fakeram7_64x256]
set llr256_lo [find_macro *u_llr256_lo* fakeram7_64x256]
set llr256_hi [find_macro *u_llr256_hi* fakeram7_64x256]
set llr128_lo [find_macro *u_llr128_lo* fakeram7_64x256]
set llr128_hi [find_macro *u_llr128_hi* fakeram7_64x256]
set table [find_macro *u_table* fakeram_256x64]
set psum [find_macro *u_psum* fakeregfile_64x64]

lassign [macro_size $chan_lo] stage_width stage_height
lassign [macro_size $table] table_width table_height
lassign [macro_size $psum] psum_width psum_height

set south [on_track $core_bottom up]
set stage_north [on_track [expr {$core_top - $stage_height}] down]
set table_north [on_track [expr {$core_top - $table_height}] down]

# CHANNEL BUFFER
# North-west and south-west corners, pins east towards the loader.
place_macro -macro_name [$chan_lo getName] -orientation MY \
  -location [list $core_left $stage_north]
place_macro -macro_name [$chan_hi getName] -orientation MY \
  -location [list $core_left $south]

# STAGE COLUMNS
# The _lo halves face east and the _hi halves face west across the band where
# the element array and stage registers sit. The 256-LLR stage is north.
set lo_column [expr {$core_left + $stage_width + $pin_channel}]
set hi_column [expr {$lo_column + $stage_width + $stage_band}]
place_macro -macro_name [$llr256_lo getName] -orientation MY \
  -location [list $lo_column $stage_north]
place_macro -macro_name [$llr128_lo getName] -orientation MY \
  -location [list $lo_column $south]
place_macro -macro_name [$llr256_hi getName] -orientation R0 \
  -location [list $hi_column $stage_north]
place_macro -macro_name [$llr128_hi getName] -orientation R0 \
  -location [list $hi_column $south]

# TABLE
# North edge east of the stage columns, beside the ring node, pins west towards
# the controller.
set table_left [expr {$hi_column + $stage_width + $pin_channel}]
place_macro -macro_name [$table getName] -orientation R0 \
  -location [list $table_left $table_north]

# PARTIAL SUMS
# South edge under the element array. Its pin channel is kept clear of the one
# in front of u_llr128_lo.
set psum_left [expr {$lo_column + $stage_width + 2 * $pin_channel}]
place_macro -macro_name [$psum getName] -orientation R0 \
  -location [list $psum_left $south]

foreach inst [list $chan_lo $chan_hi $llr256_lo $llr256_hi $llr128_lo $llr128_hi $table $psum] {
  $inst setPlacementStatus FIRM
}
