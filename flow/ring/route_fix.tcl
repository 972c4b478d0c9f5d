# Last router round of the top: the nets named in the route ECO's remaining violations lose their wires and
# are routed again on the routed database, in a session without extraction or repair. The eighth pass's first
# route ECO closed its two violations this way (420, 372, 365, 23 ... 0 in 12 iterations, runs/ring_pass8.rst),
# and the route ECO with repair left two at the same place in a trial (x = 1,113.3 um, among the NoC input
# hold buffers under the M5-to-M8 via stacks).

set reports $::env(RING_REPORTS)
source [file join [file dirname [info script]] drc_report.tcl]
lassign [router_violations $::env(RING_ROUTE_DRC)] violations unowned ripped
puts "ring route fix: $violations router violations, [llength $ripped] signal nets named in them"

read_db $::env(RING_IN)
if {$violations == 0} {
  write_db $::env(RING_OUT)
  return
}
if {$unowned || [llength $ripped] == 0} {
  puts "ring route fix: WARNING $unowned violations name no signal net; the router meets them where they stand"
}

set block [ord::get_db_block]
foreach name $ripped {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ring route fix: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# The router's settings of flow/ring/detail_route.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/route_fix_drc.rpt -droute_end_iter 30 -verbose 1
write_db $::env(RING_OUT)
