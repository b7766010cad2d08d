# Usage: sta -no_splash -exit scripts/reset_paths.tcl with NETLIST set to a synthesized or later netlist,
# optionally SYNCHRONIZERS (default "u_core_reset u_ring_reset") and LIST=1 to print every endpoint.
proc fail {message} {
  puts "reset paths: FAIL, $message"
  exit 1
}

if {![info exists ::env(NETLIST)]} {
  fail "NETLIST is not set"
}
set netlist $::env(NETLIST)
set synchronizers [expr {[info exists ::env(SYNCHRONIZERS)] ? $::env(SYNCHRONIZERS) : "u_core_reset u_ring_reset"}]
set reset_ports {core_rst_n ring_rst_n}

# LIBERTY AND NETLIST
# The kit's slow-corner files are read where they are installed.
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set lib_files {}
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if {[llength $found] != 1} {
      fail "[llength $found] Liberty files for $group $vt at SS in $lib_dir"
    }
    lappend lib_files {*}$found
  }
}
foreach macro {fakeram7_64x256 fakeram_256x64 fakeregfile_64x64} {
  if {![file exists $lib_dir/$macro.lib]} {
    fail "Liberty file $lib_dir/$macro.lib missing"
  }
  lappend lib_files $lib_dir/$macro.lib
}
foreach lib_file $lib_files {
  read_liberty $lib_file
}
if {![file exists $netlist]} {
  fail "netlist $netlist missing"
}
read_verilog $netlist
link_design polar_decoder

# CLOCKS AND RESET PORTS
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_case_analysis 0 [get_ports scan_en]

# Timing through clear and preset arcs is off by default. It is turned on here, so that a path
# from a reset pin through a synchronizer's clear pin to the logic behind it is seen.
set sta_preset_clear_arcs_enabled 1
if {![sta::preset_clr_arcs_enabled]} {
  fail "timing through clear arcs could not be turned on"
}
foreach port $reset_ports {
  if {[get_ports -quiet $port] eq ""} {
    fail "no port $port in $netlist"
  }
}
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]

# ENDPOINTS
# A reset pin may reach the pins of its own synchronizer's flops and nothing else. Any other data
# pin, clock-gate enable or clear pin means that assertion arrives there unsynchronized.
set violations 0
foreach port $reset_ports {
  set paths [find_timing_paths -from [get_ports $port] -path_delay max -unconstrained \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set inside 0
  set inside_data 0
  set outside [dict create]
  foreach path $paths {
    set endpoint [get_full_name [$path pin]]
    set allowed 0
    foreach name $synchronizers {
      if {[string match "$name.*" $endpoint] || [string match "$name/*" $endpoint]} {
        set allowed 1
      }
    }
    if {[info exists ::env(LIST)]} {
      puts [format "%s %s %s" $port [expr {$allowed ? "synchronizer" : "outside"}] $endpoint]
    }
    regsub {^.*/} $endpoint "" pin
    if {$allowed} {
      incr inside
      if {$pin eq "D"} {
        incr inside_data
      }
    } else {
      dict lappend outside $pin $endpoint
    }
  }

  # A synchronizer has a data pin on the reset's path, directly or past a clear arc. A trace that
  # reaches none cannot tell a good netlist from a bad one.
  if {$inside_data == 0} {
    fail "$port reaches no data pin of its synchronizer, so the trace saw nothing"
  }
  set count 0
  dict for {pin endpoints} $outside {
    incr count [llength $endpoints]
  }
  puts [format "reset paths: %s reaches %d synchronizer pins and %d pins outside it" $port $inside $count]
  dict for {pin endpoints} $outside {
    puts [format "  %6d at %s, for example %s" [llength $endpoints] $pin [lindex $endpoints 0]]
  }
  incr violations $count
}

# RESULT
if {$violations > 0} {
  fail "$violations pins are reached from a reset port past its synchronizer"
}
puts "reset paths: PASS"
