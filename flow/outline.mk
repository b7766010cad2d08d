# Written by flow/scripts/outline.tcl from a floorplan with 14344 um2 of
# scan-inserted cells and 10273 um2 of macros: 54.04 % of the core.
export DIE_AREA  = 0 0 240.786 193.050
export CORE_AREA = 1.080 1.080 239.706 191.970
