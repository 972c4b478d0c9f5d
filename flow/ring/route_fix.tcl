# Last round of the top on its routed wires: the route ECO's buffers are extracted with everything else, setup
# is repaired by sizing alone, and if a cell was resized or the route ECO's router left a violation, every routed
# net loses its wires and the router routes the design again from the guides (flow/ring/eco.tcl). No net is
# added, so no decision here times a free wire.
#
# The reroute alone closed the eighth pass's first route ECO's two violations (420, 372, 365, 23 ... 0 in 12
# iterations, runs/ring_pass8.rst), and the route ECO with repair left two at the same place in a trial
# (x = 1,113.3 um, among the NoC input hold buffers under the M5-to-M8 via stacks). The extraction runs in a
# session of its own (flow/ring/route_eco_extract.tcl), as for the route ECO.

set ring_corners {slow fast}
source [file join [file dirname [info script]] corners.tcl]
source flow/common/constraints.tcl
source [file join [file dirname [info script]] eco.tcl]
set reports $::env(RING_REPORTS)
source [file join [file dirname [info script]] drc_report.tcl]
lassign [router_violations $::env(RING_ROUTE_DRC)] violations unowned ripped
puts "ring route fix: $violations router violations, [llength $ripped] signal nets named in them"
if {$unowned} {
  puts "ring route fix: WARNING $unowned violations name no signal net; the router meets them where they stand"
}

read_db $::env(RING_IN)
set block [ord::get_db_block]
set ripped_nets {}
foreach name $ripped {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ring route fix: no net $name"
  }
  lappend ripped_nets $net
}
source [file join [file dirname [info script]] nets.tcl]
puts "ring route fix: [rename_instance_nets] nets renamed"

# Extracted wires of the route ECO's result
set spef $::env(RING_SPEF)
if {![file exists $spef]} {
  error "ring route fix: no extracted parasitics $spef"
}
foreach corner $ring_corners {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc_strict $::env(RING_SDC)
eco_report "route fix" "extracted"

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
global_route -start_incremental
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
source $platform/setRC.tcl
eco_size_setup
eco_report "route fix" "after sizing"
set changed [eco_place_changed $before]
puts "ring route fix: [llength $changed] cells resized"
# A route fix's incremental route on the fourteenth build stopped with GRT-0116 (congestion) and ended the
# stage (runs/ring_pass15.rst). The stop's route ECO meets the same with the flag: the few global-route cells
# over capacity are reported here and in the congestion report, and the router, which routes the design from
# the guides below, resolves them or reports its violations.
global_route -end_incremental -allow_congestion -resistance_aware -critical_nets_percentage 10 \
  -congestion_report_file $reports/route_fix_congestion.rpt

foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && $net ni $ripped_nets} {
      lappend ripped_nets $net
    }
  }
}
puts "ring route fix: [llength $ripped_nets] nets changed or named in a violation"
if {[llength $ripped_nets] == 0} {
  close [open $reports/route_fix_drc.rpt w]
  write_db $::env(RING_OUT)
  return
}
eco_clear_wires "route fix"

eco_detailed_route "route fix" $reports/route_fix_drc.rpt
write_db $::env(RING_OUT)
