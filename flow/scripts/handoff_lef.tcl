read_db $::env(ODB)

# The M9 straps are the block's VDD and VSS terminals (pdn.tcl), so the
# abstract carries them as its supply pins.
write_abstract_lef $::env(OUT)
