# Every port's net carries the port's name. The scan re-stitch puts a buffer
# at a chain port and gives the port a net of its own (scan_restitch.tcl), so
# the old net, which keeps the port's name, then lies behind the buffer. A
# netlist written from the database drives the input port from the buffer's
# output (run R6: Verilator refused ten chain inputs of the global-route
# netlist). The names are swapped here, before the final database and netlist.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getName] eq $name} {
    continue
  }
  set other [$block findNet $name]
  if {$other ne "NULL"} {
    $other rename "port_net_inner_$renamed"
  }
  $net rename $name
  incr renamed
}
utl::info FLW 981 "Nets renamed after their ports: $renamed."
