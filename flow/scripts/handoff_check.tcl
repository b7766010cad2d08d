proc fail {reason} {
  puts "HANDOFF CHECK FAIL: $reason"
  exit 1
}

foreach name {TECH_LEF LEF LIB TOP} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail "$name must name a file"
  }
}

# LEF
if {[catch {read_lef $::env(TECH_LEF)} error]} {
  fail "technology LEF: $error"
}
if {[catch {read_lef $::env(LEF)} error]} {
  fail "block LEF: $error"
}
set master [[ord::get_db] findMaster polar_decoder]
if {$master eq "NULL"} {
  fail "no polar_decoder macro in $::env(LEF)"
}
if {[$master getType] ne "BLOCK"} {
  fail "polar_decoder is of class [$master getType], not BLOCK"
}
set width [$master getWidth]
set height [$master getHeight]
puts "OUTLINE [ord::dbu_to_microns $width] x [ord::dbu_to_microns $height] um"

# A signal pin must reach one of the four edges.
set signals {}
set supplies {}
set edges {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {![llength $boxes]} {
    fail "pin $name has no shape"
  }
  if {$type in {POWER GROUND}} {
    set layers {}
    foreach box $boxes {
      dict incr layers [[$box getTechLayer] getName]
    }
    dict set supplies $name [list $type $layers]
    continue
  }
  lappend signals $name
  set edge ""
  foreach box $boxes {
    if {[$box yMin] == 0} { set edge south }
    if {[$box yMax] == $height} { set edge north }
    if {[$box xMin] == 0} { set edge west }
    if {[$box xMax] == $width} { set edge east }
    set layer [[$box getTechLayer] getName]
  }
  if {$edge eq ""} {
    fail "pin $name does not reach an edge"
  }
  dict incr edges "$edge $layer"
}
puts "PINS [llength $signals] signal pins on the edges: [join [lmap {key count} $edges {list $key $count}] {, }]"

foreach {name type} {VDD POWER VSS GROUND} {
  if {![dict exists $supplies $name]} {
    fail "no supply pin $name"
  }
  lassign [dict get $supplies $name] found layers
  if {$found ne $type} {
    fail "$name is USE $found, not $type"
  }
  if {![dict exists $layers M9]} {
    fail "$name has no M9 shape"
  }
  puts "SUPPLY $name USE $type, shapes per layer: $layers"
}
if {[dict size $supplies] != 2} {
  fail "supply pins [dict keys $supplies], not VDD and VSS"
}

# LIBERTY
if {[catch {read_liberty $::env(LIB)} error]} {
  fail "Liberty: $error"
}
set cells [get_lib_cells -quiet */polar_decoder]
if {[llength $cells] != 1} {
  fail "[llength $cells] polar_decoder cells in $::env(LIB)"
}
set library [get_name [get_property $cells library]]

# WRAPPER
if {[catch {read_verilog $::env(TOP)} error]} {
  fail "wrapper: $error"
}
if {[catch {link_design handoff_top} error]} {
  fail "link: $error"
}
set inst [[ord::get_db_block] findInst u_block]
if {$inst eq "NULL" || [[$inst getMaster] getName] ne "polar_decoder"} {
  fail "u_block is not a polar_decoder"
}

# The instance shows the Liberty cell's ports bit by bit.
set ports [lsort [lmap pin [get_pins u_block/*] {get_property $pin lib_pin_name}]]
set lef_only {}
foreach name $signals {
  if {$name ni $ports} { lappend lef_only $name }
}
set lib_only {}
foreach name $ports {
  if {$name ni $signals} { lappend lib_only $name }
}
if {[llength $lef_only] || [llength $lib_only]} {
  fail "pins differ, LEF only: [lrange $lef_only 0 9], Liberty only: [lrange $lib_only 0 9]"
}
puts "LIBERTY $library: [llength $ports] signal pins, as in the LEF"

# TIMING
create_clock -name core_clk -period 1176 [get_ports clock]
create_clock -name ring_clk -period 5000 [get_ports ring_clock]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock core_clk [get_ports valid]
set_output_delay 0 -clock core_clk [get_ports ready]
set_load 4 [get_ports ready]
report_checks -from [get_ports valid] -format full_clock -digits 2
report_checks -to [get_ports ready] -format full_clock -digits 2

# The wrapper adds no clock tree, so the required time at the block input is
# the period less the model's setup value, and the output arrives after the
# model's clock to output delay. With an ideal clock the tool would also take
# off the model's clock tree latency.
set ends [find_timing_paths -from [get_ports valid] -path_delay max]
if {![llength $ends]} {
  fail "no timed path from llr_in_valid"
}
set setup [expr {1176 - [sta::time_sta_ui [[lindex $ends 0] data_required_time]]}]
set ends [find_timing_paths -to [get_ports ready] -path_delay max]
if {![llength $ends]} {
  fail "no timed path to llr_in_ready"
}
set output [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
puts [format "ARCS %s: llr_in_valid setup %.2f ps, core_clk to llr_in_ready %.2f ps at 4 fF" $library $setup $output]
puts "HANDOFF CHECK PASS"
