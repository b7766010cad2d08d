# The floorplan step sets no dont-use list of its own, and its timing repair
# must keep to the cells that the later stages may use.
set_dont_use $::env(DONT_USE_CELLS)

# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same size and flavour, which has the same
# function with scan_en low. The reset synchronizer flops stay as they are, so
# that shifting never passes through a reset. SI stays open until the chains
# are stitched after placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0

foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> size flavour]} {
    continue
  }
  if {[regexp {^u_(core|ring)_reset[./]} [$inst getName]]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFH${size}_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "No scan twin SDFH${size}_$flavour for [$inst getName]."
  }
  # The scan twin has two more pins, so the flop is made again under its own
  # name rather than swapped in place.
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFFH?Q}]]
if {$kept != 4} {
  utl::error FLW 902 "Expected the 4 reset synchronizer flops outside the chains, found $kept."
}
utl::report "Scan swap: $swapped flops now SDFH, $plain flops left without scan."
