# Probe: how the resizer times nets that it changes on a routed database with extracted parasitics loaded, with
# (VARIANT=est_first) or without (VARIANT=none) a placement estimate made before the SPEF is read, or with the
# estimate made after it (VARIANT=est_after). It reports the longest two- or three-pin routed net of the stop's
# first-ECO database, then either repairs slew and hold (RD=1) and reports the net again, or inserts a BUFx2 at
# its far load and reports both nets and the path through the buffer.
#   VARIANT=est_first [RD=1] openroad -no_init -exit -threads 2 scripts/probe/estimate_first.tcl
# It reads build/stop/5_3_eco.odb and build/stop/5_4_route_eco.spef (the stop's second ECO's extraction).
set stop_corners {slow fast}
source flow/stop/corners.tcl
set_thread_count 2
source flow/common/constraints.tcl
read_db build/stop/5_3_eco.odb
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { $net rename [$net getName]_net }
}
set variant $::env(VARIANT)
source $platform/setRC.tcl
if {$variant eq "est_first"} {
  estimate_parasitics -placement
}
foreach corner {slow fast} { read_spef -corner $corner build/stop/5_4_route_eco.spef }
set ::clock_tree_built 1
source flow/stop/timing.tcl
# a long net: pick the net with the largest wire extent among signal nets with one driver
set best ""; set bestlen 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  set n [llength [$net getITerms]]
  if {$n < 2 || $n > 3} continue
  set xs {}; set ys {}
  foreach it [$net getITerms] { set b [$it getBBox]; lappend xs [$b xMin]; lappend ys [$b yMin] }
  set xs [lsort -integer $xs]; set ys [lsort -integer $ys]
  set len [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  if {$len > $bestlen} { set bestlen $len; set best [$net getName] }
}
puts "long net $best extent [expr {$bestlen / 1000.0}] um"
report_net -scene slow $best
if {$variant eq "est_after"} {
  estimate_parasitics -placement
  puts "after estimate:"
  report_net -scene slow $best
}
if {[info exists ::env(RD)]} {
  repair_design -slew_margin 10
  puts "after repair_design:"
  report_net -scene slow $best
  repair_timing -hold -hold_margin 10 -setup_margin 20 -max_buffer_percent 5
  puts "after repair_timing -hold:"
  report_net -scene slow $best
  exit
}
set loads [get_pins -of_objects [get_nets $best] -filter "direction==input"]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $best -load_pins [lindex $loads 0] -buffer_name expbuf -net_name expnet
puts "old net after insert:"
report_net -scene slow $best
puts "new net:"
set nn [get_full_name [get_nets -of_objects [get_pins expbuf*/Y]]]
report_net -scene slow $nn
report_checks -through [get_pins expbuf*/A] -scenes slow -fields {cap slew} -digits 1
