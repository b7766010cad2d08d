# The die was written by flow/scripts/outline.tcl at RTL freeze, from a
# floorplan with 14344 um2 of scan-inserted cells and 10273 um2 of macros at
# 54 % and 1.25:1. The die area is fixed since, and the core margin is two rows
# instead of four, because the cells grew to about 14850 um2 after the freeze.
export DIE_AREA  = 0 0 240.786 193.050
export CORE_AREA = 0.540 0.540 240.246 192.510
