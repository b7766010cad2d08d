# MACRO CLOCK PINS
# The tree builder puts macros on a tree of their own and balances it apart
# from the registers, which clocks the macros early. Their clock pins leave
# the clock nets here, and post_cts.tcl joins each to the nearest leaf of the
# register tree under the same driver, so that macros and registers share
# insertion delay.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[lsearch -exact {clk wclk rclk} $pin] < 0 || [$iterm getNet] eq "NULL"} {
      continue
    }
    # The driver of the clock net, which the tree builder keeps as the root of
    # the net's subtree.
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [list [[$other getInst] getName] [[$other getMTerm] getName]]
      }
    }
    if {$driver eq ""} {
      foreach bterm [[$iterm getNet] getBTerms] {
        set driver [list PORT [$bterm getName]]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 941 "No driver for the clock of [$inst getName]/$pin."
    }
    lappend ::macro_clock_pins [list [$inst getName] $pin $driver]
    $iterm disconnect
    utl::info FLW 942 "Macro clock pin [$inst getName]/$pin taken off the clock net for the tree."
  }
}
if {[llength $::macro_clock_pins] != 9} {
  utl::error FLW 943 "Expected 9 macro clock pins (8 macros, the register file has two), found [llength $::macro_clock_pins]."
}

# The core clock's trunk and unit gates are placed by hand (see clock_trunk.tcl).
source [file join [file dirname [info script]] clock_trunk.tcl]
