# Tree trial tool, not part of make signoff.
# Given as POST_CTS_TCL to the flow's tree stage (4_1_cts) on a placed
# database: the macro clock buffers and the balancing of the scripts in
# TRIAL_SCRIPTS, then the clock arrival at every macro clock pin and the
# latest and earliest register clock pins at the slow corner on placement
# estimates, after the balancing's own legalization. The stage then stops
# without writing a database.
#   env TRIAL_SCRIPTS  folder of macro_clocks.tcl and clock_balance.tcl
set scripts $::env(TRIAL_SCRIPTS)
source $scripts/macro_clocks.tcl
source $scripts/clock_balance.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match *clk* $pin]} {
      set arrival [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
      puts [format "MACRO %-40s %s arrival %.1f" [$inst getName] $pin $arrival]
    }
  }
}
set late 0
set early 1e9
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival > $late} {
    set late $arrival
    set late_pin $pin
  }
  if {$arrival < $early} {
    set early $arrival
    set early_pin $pin
  }
}
puts [format "LATEST %s %.1f" [get_full_name $late_pin] $late]
puts [format "EARLIEST %s %.1f" [get_full_name $early_pin] $early]
exit
