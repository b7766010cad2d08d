# Usage: openroad -exit -no_splash scripts/clock_tree.tcl with ODB set to a database
# after the tree, CORNER set to slow, typical or fast, and optionally SPEF, INSERTION_LIMIT_PS
# (default 350) and SKEW_LIMIT_PS (default 80). Load one corner per session, because
# OpenSTA mixes the delays of several loaded corners in the arrivals read here.
set script_dir [file dirname [file normalize [info script]]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $flow_home/platforms/asap7
}
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT_PS)] ? $::env(INSERTION_LIMIT_PS) : 350.0}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 80.0}]
set expected_macro_pins 9

proc fail {reason} {
  puts "CLOCK TREE FAIL: $reason"
  exit 1
}

# LIBERTY
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
switch -- $corner {
  slow {set process SS}
  typical {set process TT}
  fast {set process FF}
  default {fail "CORNER must be slow, typical or fast, not '$corner'"}
}
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lib_files {}
foreach vt {L SL R} {
  lappend lib_files \
    $lib_dir/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
# The macros have a typical view only, which serves both corners.
set macro_cells {fakeram7_64x256 fakeram_256x64 fakeregfile_64x64}
foreach name $macro_cells {
  lappend lib_files $lib_dir/$name.lib
}
foreach file $lib_files {
  if {![file exists $file]} {
    fail "no Liberty file $file"
  }
  read_liberty $file
}

# DESIGN
# The database carries its own technology and cell LEF, and read_db replaces
# whatever LEF was read before it, so none is read here.
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  fail "ODB must name a database"
}
read_db $::env(ODB)

set ::clock_tree_built 1
read_sdc $script_dir/../flow/constraints/func.sdc

foreach clock {core_clk ring_clk} {
  if {[get_clocks -quiet $clock] eq ""} {
    fail "no clock $clock in the SDC"
  }
  if {![get_property [get_clocks $clock] is_propagated]} {
    fail "$clock is not propagated"
  }
}

# PARASITICS
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file exists $::env(SPEF)]} {
    fail "no SPEF file $::env(SPEF)"
  }
  read_spef $::env(SPEF)
  set parasitics spef
} else {
  source $script_dir/../flow/scripts/layer_rc.tcl
  estimate_parasitics -placement
  set parasitics placement_estimate
}
puts "clock tree: corner $corner, parasitics from [expr {$parasitics eq "spef" ? $::env(SPEF) : "placement estimates"}]"

sta::find_timing -full_update

# SINKS
# all_registers also returns macro clock pins, which are counted apart, and
# would return a clock gate if its Liberty gave it a latch. Both are left out.
set register_pins {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [$pin instance] ref_name]
  if {$cell ni $macro_cells && ![string match ICG* $cell]} {
    lappend register_pins $pin
  }
}
set macro_pins {}
foreach name $macro_cells {
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name == $name" *] {
    foreach pin [get_pins -quiet -of_objects $cell] {
      if {[get_property $pin lib_pin_name] in {clk wclk rclk}} {
        lappend macro_pins $pin
      }
    }
  }
}
puts "clock tree: [llength $register_pins] register clock pins, [llength $macro_pins] macro clock pins"
if {[llength $register_pins] == 0} {
  fail "no register clock pins"
}
if {[llength $macro_pins] != $expected_macro_pins} {
  fail "expected $expected_macro_pins macro clock pins, found [llength $macro_pins]"
}

# LATENCY
# Late arrival at the pin of a rise edge at the clock port, in ps. It carries
# the SDC's late derate, so it lies above the corner's nominal delay. Both
# transitions at the pin are searched, so that a sink behind an inverter is
# measured from the same edge. Empty if the clock does not reach the pin.
proc rise_edge_latency {pin port} {
  set latest ""
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      set start [$path start_path]
      if {$start eq "NULL" || [get_full_name [$start pin]] ne $port || [$start edge] ne "^"} {
        continue
      }
      set latency [expr {([$path arrival] - [$start arrival]) * 1e12}]
      if {$latest eq "" || $latency > $latest} {
        set latest $latency
      }
    }
    $paths finish
  }
  return $latest
}

set unclocked {}
foreach clock {core_clk ring_clk} {
  set port($clock) [get_full_name [get_property [get_clocks $clock] sources]]
  set sinks($clock) {}
  set count($clock,register) 0
  set count($clock,macro) 0
}
foreach kind {register macro} {
  foreach pin [set ${kind}_pins] {
    set reached 0
    foreach clock {core_clk ring_clk} {
      set latency [rise_edge_latency $pin $port($clock)]
      if {$latency ne ""} {
        lappend sinks($clock) [list $latency [get_full_name $pin]]
        incr count($clock,$kind)
        set reached 1
      }
    }
    if {!$reached} {
      lappend unclocked [get_full_name $pin]
    }
  }
}

# RESULT
set failures {}
foreach clock {core_clk ring_clk} {
  set total [llength $sinks($clock)]
  if {$total == 0} {
    lappend failures "no sinks on $clock"
    puts "CLOCK $clock corner=$corner sinks=0"
    continue
  }
  set ordered [lsort -real -index 0 $sinks($clock)]
  set earliest [lindex $ordered 0 0]
  set latest [lindex $ordered end 0]
  set sum 0.0
  foreach sink $ordered {
    set sum [expr {$sum + [lindex $sink 0]}]
  }
  set skew [expr {$latest - $earliest}]
  puts [format "CLOCK %s corner=%s parasitics=%s arrival=late sinks=%d registers=%d macro_pins=%d insertion_min_ps=%.1f insertion_max_ps=%.1f insertion_mean_ps=%.1f skew_ps=%.1f" \
    $clock $corner $parasitics $total $count($clock,register) $count($clock,macro) \
    $earliest $latest [expr {$sum / $total}] $skew]
  foreach sink [lrange $ordered 0 4] {
    puts [format "  earliest %7.1f ps %s" {*}$sink]
  }
  foreach sink [lrange $ordered end-4 end] {
    puts [format "  latest   %7.1f ps %s" {*}$sink]
  }
  if {$count($clock,register) == 0} {
    lappend failures "no register sinks on $clock"
  }

  # ring_clk is reported for information and only needs sinks.
  if {$clock ne "core_clk"} {
    continue
  }
  if {$count($clock,macro) != $expected_macro_pins} {
    lappend failures "$count($clock,macro) of $expected_macro_pins macro clock pins on $clock"
  }
  if {$earliest <= 0.0} {
    lappend failures [format "insertion %.1f ps at %s, so the clock is not propagated through a tree" \
      $earliest [lindex $ordered 0 1]]
  }
  if {$latest > $insertion_limit} {
    lappend failures [format "core_clk insertion %.1f ps over %.1f ps" $latest $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "core_clk skew %.1f ps over %.1f ps" $skew $skew_limit]
  }
}

if {[llength $unclocked] > 0} {
  foreach name [lrange $unclocked 0 4] {
    puts "  unclocked $name"
  }
  lappend failures "[llength $unclocked] sink pins reached by neither clock"
}

puts [format "CLOCK LIMITS insertion_max_ps=%.1f skew_ps=%.1f" $insertion_limit $skew_limit]
if {[llength $failures] > 0} {
  fail [join $failures ", "]
}
puts "CLOCK TREE PASS"
