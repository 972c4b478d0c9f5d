# Hold and slew ECO of the top, on the route fix's routed database. The route fix sizes for setup and has no
# hold guard: on the sixteenth pass its 44 threshold-voltage swaps took the NoC inputs' hold from +4.0 to
# -16.9 ps, and sign-off then missed hold by 17.5 ps at the fast corner (19 NoC input registers) and slew at 7
# pins, 2 of them at the far end of the stops' 190 um answer nets (runs/ring_pass16.rst). Here slew and then
# hold are repaired on the extracted wires of both corners, with no setup sizing after them. The NoC inputs
# had 118 ps of setup to spare there. If a cell is new or changed, every routed net loses its wires and the
# router routes the design again from the guides (flow/ring/eco.tcl), as in the route ECO and the route fix.
#
# The extraction runs in a session of its own (flow/ring/route_eco_extract.tcl), as for the route ECO.

set ring_corners {slow fast}
source [file join [file dirname [info script]] corners.tcl]
source flow/common/constraints.tcl
source [file join [file dirname [info script]] eco.tcl]
set reports $::env(RING_REPORTS)
file mkdir $reports

# Any violation that the route fix's router left sends the design through the router again below
source [file join [file dirname [info script]] drc_report.tcl]
lassign [router_violations $::env(RING_ROUTE_DRC)] violations unowned ripped
puts "ring hold eco: $violations router violations left by the route fix"

read_db $::env(RING_IN)
set block [ord::get_db_block]
source [file join [file dirname [info script]] nets.tcl]
puts "ring hold eco: [rename_instance_nets] nets renamed"

# New nets are timed on their placement estimate, the rest on the extracted wires (flow/ring/route_eco.tcl)
source $platform/setRC.tcl
estimate_parasitics -placement
set spef $::env(RING_SPEF)
if {![file exists $spef]} {
  error "ring hold eco: no extracted parasitics $spef"
}
foreach corner $ring_corners {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc_strict $::env(RING_SDC)
eco_report "hold eco" "extracted"

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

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

# Slew, with the test inputs free as in the route ECO
unset_case_analysis [get_ports {scan_en bist_mode scan_mode}]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports {scan_en bist_mode scan_mode}]
eco_report "hold eco" "after slew repair"

# Hold, with the route ECO's exceptions: the test pins free and cut, no buffers on the client ports, and the
# top's scan inputs into the stops' chains timed
unset_case_analysis [get_ports {scan_en bist_mode}]
set_false_path -from [get_ports {scan_en bist_mode}]
set client_pins [get_pins -filter "direction == input" u_stop*/client_*]
set_false_path -hold -through $client_pins
set client_outputs [get_ports -filter "direction == output" client_*]
set_false_path -hold -to $client_outputs
set stop_scan_pins [get_pins {u_stop*/scan_in[*]}]
unset_path_exceptions -through $stop_scan_pins
repair_timing -hold -hold_margin 10 -setup_margin 20 -max_buffer_percent 5
set_false_path -through $stop_scan_pins
unset_path_exceptions -hold -through $client_pins
unset_path_exceptions -hold -to $client_outputs
unset_path_exceptions -from [get_ports {scan_en bist_mode}]
set_case_analysis 0 [get_ports {scan_en bist_mode}]
eco_report "hold eco" "after hold repair, the new nets not yet extracted"

set changed [eco_place_changed $before]
puts "ring hold eco: [llength $changed] cells new or resized"
global_route -end_incremental -allow_congestion -resistance_aware -critical_nets_percentage 10 \
  -congestion_report_file $reports/hold_eco_congestion.rpt

set_routing_layers -signal M2-M7 -clock M5-M7
if {[llength $changed] == 0 && $violations == 0} {
  puts "ring hold eco: nothing to route again"
  close [open $reports/hold_eco_drc.rpt w]
} else {
  eco_clear_wires "hold eco"
  eco_detailed_route "hold eco" $reports/hold_eco_drc.rpt
}
write_db $::env(RING_OUT)
report_design_area
