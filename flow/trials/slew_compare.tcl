# Trial tool, not part of make signoff.
# Slew at every input pin of a routed database at the slow corner, first on
# placement estimates (the flow's layer_rc.tcl) and then on a SPEF: writes
# pin, estimated slew and extracted slew (ps) for every pin whose slew on the
# SPEF is 200 ps or more; the estimate is -1 where it was under 100 ps.
#   env ODB   routed database
#   env SPEF  extracted parasitics of that database at SS
#   env SDC   functional SDC
#   env OUT   output file (tab-separated)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {L SL} {
  foreach f [list asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib] {
    read_liberty $lib_dir/$f
  }
}
foreach macro {fakeram7_64x256 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source [file join [file dirname [info script]] .. scripts layer_rc.tcl]
estimate_parasitics -placement
set estimate {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew >= 100} {
    dict set estimate [get_full_name $pin] $slew
  }
}
read_spef $::env(SPEF)
set out [open $::env(OUT) w]
set count 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew < 200} {
    continue
  }
  set name [get_full_name $pin]
  puts $out "$name\t[expr {[dict exists $estimate $name] ? [dict get $estimate $name] : -1}]\t$slew"
  incr count
}
close $out
puts "SLEW_COMPARE $count pins of 200 ps or more on the SPEF"
