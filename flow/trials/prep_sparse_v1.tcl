# Router trial change, not part of make signoff.
# Rebuilds the power grid of flow/scripts/pdn.tcl with one M1-to-M2 cut every
# 0.54 um along the rails instead of the full via array.
#   env PDN_TCL  the flow's power grid script
set block [ord::get_db_block]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    odb::dbSWire_destroy $swire
  }
}
pdngen -reset
set file [open $::env(PDN_TCL)]
set script [read $file]
close $file
set count [regsub {add_pdn_connect -grid core -layers \{M1 M2\}\n} $script \
  "add_pdn_connect -grid core -layers {M1 M2} -cut_pitch {0.54 0.54}\n" script]
if {$count != 1} {
  error "prep_sparse_v1: the M1 to M2 connection was not found in $::env(PDN_TCL)"
}
eval $script
pdngen
