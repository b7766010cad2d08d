read_db $::env(ODB)

# NETLIST
# Fillers, decaps and taps stay out of the logical netlist, as in the flow's
# 6_final.v. The netlist with supplies keeps them for LVS.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(OUT)
write_verilog -include_pwr_gnd $::env(OUT_SUPPLIES)
