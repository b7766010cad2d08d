source [file dirname [info script]]/handoff_load.tcl

write_timing_model -library_name polar_decoder_$corner -cell_name polar_decoder $::env(OUT)

# LIBERTY EDITS
# The model gets the block's outline as its area, its supplies as pg_pins with
# the corner's voltage, and a comment on the macro view. The tool writes the
# supplies as plain inputs and the area as the sum of the cells.
set file [open $::env(OUT)]
set text [read $file]
close $file

proc edit {pattern replacement what} {
  upvar text text
  if {[regsub -line $pattern $text $replacement text] != 1} {
    fail "no single $what in the written model"
  }
}

edit {^(\s*comment\s*:\s*)"";} \
  "\\1\"SRAM macro arcs come from their typical-only Liberty at every corner and are estimates.\";" \
  "comment"

if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  fail "no nom_voltage in the written model"
}
set maps {}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} continue
  set name [$bterm getName]
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  lappend maps "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0.0}]);"
  edit "^(\\s*)pin\\(\"$name\"\\) \\{\\n\\s*direction : input;\\n\\s*capacitance : \[0-9.\]+;\\n(\\s*)\\}" \
    "\\1pg_pin(\"$name\") {\n\\1  voltage_name : $name;\n\\1  pg_type : $pg_type;\n\\2}" \
    "supply pin $name"
}
if {[llength $maps] != 2} {
  fail "[llength $maps] supply terminals in the database, not 2"
}
edit {^(\s*nom_voltage\s*:\s*[0-9.]+;)$} "\\1\n[join $maps \n]" "nom_voltage"

set die [$block getDieArea]
set units [$block getDefUnits]
set area [format %.3f [expr {double([$die dx]) * [$die dy] / $units / $units}]]
edit {^([ \t]*area[ \t]*:[ \t]*)[0-9.]+[ \t]*;?[ \t]*$} "\\1$area;" "cell area"

set file [open $::env(OUT) w]
puts -nonewline $file $text
close $file
