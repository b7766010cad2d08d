source [file dirname [info script]]/handoff_load.tcl

write_sdc -no_timestamp $::env(OUT)
