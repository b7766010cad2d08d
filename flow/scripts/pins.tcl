# Pin regions follow the placed macros, so they are found by query here.
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $units}]
set die_right [expr {[$die xMax] / $units}]

proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  utl::error FLW 921 "No macro matches $pattern."
}

proc ports {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# LLR INPUT
# West edge between the two channel macros, with the loader behind.
set lower [expr {[[macro_box *u_chan_hi*] yMax] / $units}]
set upper [expr {[[macro_box *u_chan_lo*] yMin] / $units}]
set_io_pin_constraint -pin_names [ports llr_in_*] -region left:$lower-$upper

# DCI OUTPUT
set_io_pin_constraint -pin_names [ports dci_out_*] -region right:*

# SCAN
# North edge over the band between the stage columns.
set lower [expr {[[macro_box *u_llr256_lo*] xMax] / $units}]
set upper [expr {[[macro_box *u_llr256_hi*] xMin] / $units}]
set_io_pin_constraint -pin_names [ports scan_*] -region top:$lower-$upper

# REGISTER RING
# North edge east of the table, where the ring node sits.
set lower [expr {[[macro_box *u_table*] xMax] / $units}]
set_io_pin_constraint -pin_names [ports ring_*] -region top:$lower-$die_right

# CORE CLOCK AND RESET
set_io_pin_constraint -pin_names core_clk \
  -region bottom:[expr {$die_middle - 1.0}]-[expr {$die_middle + 1.0}]
set_io_pin_constraint -pin_names core_rst_n \
  -region bottom:[expr {$die_middle + 2.0}]-[expr {$die_middle + 20.0}]
