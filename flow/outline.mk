# Written by flow/scripts/outline.tcl from a floorplan with 14068 um2 of
# scan-inserted cells and 10273 um2 of macros: 54.05 % of the core.
export DIE_AREA  = 0 0 239.436 191.970
export CORE_AREA = 1.080 1.080 238.356 190.890
