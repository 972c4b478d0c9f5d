# Post-route ECO of the ring top, on the detailed route's database. Setup (by sizing), hold and slew are
# repaired on the extracted wires of both corners; if a cell is new or changed, or the router left a violation,
# every routed net loses its wires and the router routes the design again from the guides (flow/ring/eco.tcl).
#
# The sixth pass ended its 29 router iterations with two violations (an M4 spacing and an M6 short to the power
# via stacks among the NoC register columns, runs/ring_pass6.rst), and the eighth two more at the same x. No
# stage before this one saw the routed wires: the eighth pass, routed clean by a reroute of those nets alone,
# left 178 pins over the slew limit, -90.6 ps of setup in the gateway's station and -23.2 ps of hold at the fast
# corner (runs/ring_pass8.rst).
#
# The extraction runs in a session of its own (flow/ring/route_eco_extract.tcl). Two earlier versions extracted
# in this session, and the router then stood at 96,314 and 1,087,987 violations in its first iteration.

set ring_corners {slow fast}
source [file join [file dirname [info script]] corners.tcl]
source flow/common/constraints.tcl
set reports $::env(RING_REPORTS)
file mkdir $reports

# The router's remaining violations, from its report beside the database. Every non-supply net named in one
# loses its wires below.
source [file join [file dirname [info script]] drc_report.tcl]
lassign [router_violations $::env(RING_ROUTE_DRC)] violations unowned ripped
puts "ring route eco: $violations router violations, [llength $ripped] signal nets named in them"
if {$unowned} {
  puts "ring route eco: WARNING $unowned violations name no signal net; the router meets them where they stand"
}

read_db $::env(RING_IN)
set block [ord::get_db_block]
set ripped_nets {}
foreach name $ripped {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ring route eco: no net $name"
  }
  lappend ripped_nets $net
}

# The extraction session renamed the nets named like instances, and the SPEF uses those names
source [file join [file dirname [info script]] nets.tcl]
puts "ring route eco: [rename_instance_nets] nets renamed"

# Every net that a repair below adds or changes is estimated from its placement, with the platform's wire RC,
# before the next decision, and the extracted parasitics read after the estimate replace it on every net that
# the repairs leave alone. Without an estimate loaded the resizer had no source for a changed net ("no estimated
# parasitics", EST-0027): it timed a new net as a free wire, and a load pin moved onto a new buffer as if it sat
# at its driver. On the stop's routed database, a BUFx2 inserted at the far end of a 135 um net read 33.6 ps
# that way and 93.2 ps with the estimate, while repair_design and repair_timing -hold left the extracted
# parasitics of the nets they did not touch unchanged in both (scripts/probe/estimate_first.tcl).
source $platform/setRC.tcl
estimate_parasitics -placement

# Parasitics of the routed wires, extracted in a session of their own (flow/ring/route_eco_extract.tcl)
set spef $::env(RING_SPEF)
if {![file exists $spef]} {
  error "ring route eco: no extracted parasitics $spef"
}
foreach corner $ring_corners {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc_strict $::env(RING_SDC)
puts [format "ring route eco: extracted, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# The global router's settings of flow/ring/global_route.tcl
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
global_route -start_incremental

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

source [file join [file dirname [info script]] eco.tcl]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair
# Slew first, then setup by sizing alone (flow/ring/eco.tcl), then hold. The slew and hold buffers' nets are
# timed on their placement estimates here, and the route fix stage extracts them once they are routed and
# sizes again.
#
# Slew: no stage before this one saw the routed wires, and the sixth and eighth passes left 159 and 178 pins
# over the 320 ps limit at the slow corner (worst 482.5 and 569.2 ps). The test inputs are free here, as in the
# placement stage, so that the gated scan outputs are not constants that the resizer leaves alone.
unset_case_analysis [get_ports {scan_en bist_mode scan_mode}]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports {scan_en bist_mode scan_mode}]

eco_size_setup

# Hold with the exceptions of the global route stage (flow/ring/global_route.tcl): the test pins free and cut,
# and no buffers on the client ports, which pass only their fixed buffer in the north band. The top's scan
# inputs that run straight into a stop's chain are cut by the functional SDC (its scan_en case does not reach
# into the stops), so no stage repaired their hold, and the sixth pass missed it in shift by up to 20.2 ps at
# the fast corner (scan_in[63] into stop 7). With scan_en free their hold checks are the shift mode's, so they
# are timed here. The margin covers the change of the wires that the router's second run moves (a first round
# on the stop saw up to 28 ps, runs/stop_eco4.rst, from a route of every net; this run keeps most wires).
unset_case_analysis [get_ports {scan_en bist_mode}]
set_false_path -from [get_ports {scan_en bist_mode}]
set client_pins [get_pins -filter "direction == input" u_stop*/client_*]
set_false_path -hold -through $client_pins
set client_outputs [get_ports -filter "direction == output" client_*]
set_false_path -hold -to $client_outputs
set stop_scan_pins [get_pins {u_stop*/scan_in[*]}]
unset_path_exceptions -through $stop_scan_pins
if {[catch {repair_timing -hold -hold_margin 10 -setup_margin 20 -max_buffer_percent 5} message]} {
  puts "ring route eco: hold repair stopped: $message"
}
set_false_path -through $stop_scan_pins
unset_path_exceptions -hold -through $client_pins
unset_path_exceptions -hold -to $client_outputs
unset_path_exceptions -from [get_ports {scan_en bist_mode}]
set_case_analysis 0 [get_ports {scan_en bist_mode}]

eco_report "route eco" "after repair on the extracted wires, the new nets not yet extracted"

set changed [eco_place_changed $before]
puts "ring route eco: [llength $changed] cells new or resized"
# The new and changed nets get resistance-aware layers, for the tenth of them with the least slack, as in the
# global route stage: this call routes only the nets that the ECO changed, and the trunk's nets are not among
# them (the leaf clock nets of resized flops are). A trial of
# the ninth pass's ECO without the flags stopped on DRT-1231 at the same pin, and its router's restart ran worse
# over its first four iterations (12,493, 4,071, 3,659, 2,761 violations against 9,444, 3,439, 3,121, 2,215;
# runs/ring_pass9.rst).
# A route fix's incremental route on the fourteenth build stopped with GRT-0116 (congestion) and ended the
# stage (runs/ring_pass15.rst). The stop's route ECO meets the same with the flag: the few global-route cells
# over capacity are reported here and in the congestion report, and the router, which routes the design from
# the guides below, resolves them or reports its violations.
global_route -end_incremental -allow_congestion -resistance_aware -critical_nets_percentage 10 \
  -congestion_report_file $reports/route_eco_congestion.rpt

# The nets at the router's violations and every signal net on a new or changed cell are counted. The
# incremental global route above gave the changed nets their guides; the others keep theirs. If there is any,
# every routed net loses its wires and the router routes the design from the guides (flow/ring/eco.tcl).
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && $net ni $ripped_nets} {
      lappend ripped_nets $net
    }
  }
}
puts "ring route eco: [llength $ripped_nets] nets changed or named in a violation"

# The router's settings of flow/ring/detail_route.tcl
set_routing_layers -signal M2-M7 -clock M5-M7
if {[llength $ripped_nets] == 0} {
  puts "ring route eco: nothing to route again"
  close [open $reports/route_eco_drc.rpt w]
} else {
  eco_clear_wires "route eco"
  eco_detailed_route "route eco" $reports/route_eco_drc.rpt
}
write_db $::env(RING_OUT)
report_design_area
