# Global route of the ring top, then repair on routed wire estimates at the slow and fast corners

set ring_corners {slow fast}
source [file join [file dirname [info script]] corners.tcl]
source flow/common/constraints.tcl
set reports $::env(RING_REPORTS)
file mkdir $reports
read_db $::env(RING_IN)
set ::clock_tree_built 1
read_sdc_strict $::env(RING_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# The top's signals take M2 to M7 and its clocks M4 to M7. The stops' abstracts block M1 to M6 over their whole
# area apart from the pins, so over a stop only M7 is free.
set_routing_layers -signal M2-M7 -clock M4-M7

# Layer adjustments
# M2 keeps the kit's 25% for the rails and cell pins. M4 and M6 carry the strip's long buses in straight runs
# and lose little to pin access, so they keep 10%, and the vertical layers 15% for the vias down to the cells.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

# The route finishes even with overflow, so that its congestion map can be read, and the stage then stops
# before any repair. Each round that still ends with overflow drops the NDR of one clock net and starts the
# extra iterations again, so the count is kept low to bound the run.
pin_access
file delete $reports/grt_congestion.rpt
global_route -congestion_iterations 10 -congestion_report_file $reports/grt_congestion.rpt -allow_congestion -verbose
if {[file exists $reports/grt_congestion.rpt] && [file size $reports/grt_congestion.rpt] > 0} {
  error "ring: global route leaves overflow, see $reports/grt_congestion.rpt"
}
estimate_parasitics -global_routing
puts [format "ring: after global route, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair
# Setup repair covers the MBIST mode too, as in the tree stage
unset_case_analysis [get_ports bist_mode]
repair_design
repair_timing -setup -repair_tns 100
set_case_analysis 0 [get_ports bist_mode]
unset_case_analysis [get_ports {scan_en bist_mode}]
set_false_path -from [get_ports {scan_en bist_mode}]
# The client ports run straight into the stops' pins, which they cover, so the top has nowhere to put hold buffers
# on them: left in, they took over 1,000 buffers, placed far from the pins, and repair stopped at its limit
# (RSZ-0060). Their misses (up to 22 ps at the fast corner, where the stops' registers arrive after the top's
# mean) stay in the timing reports and sign-off.
set client_pins [get_pins -filter "direction == input" u_stop*/client_*]
set_false_path -hold -through $client_pins
# The client outputs likewise leave the stops' pins right at the north edge, where hold buffers on
# client_rsp_data could not be legalized (DPL-0036, 145 buffers over the stops)
set client_outputs [get_ports -filter "direction == output" client_*]
set_false_path -hold -to $client_outputs
# Hold repair may stop at its buffer limit (RSZ-0060) with misses left; they then stand in the reports and in
# sign-off rather than ending the stage. A margin of 15 ps (the third pass missed hold by 21.1 ps at the answer
# group's scan inputs after routing) took 962 hold buffers, into a top whose east block already held about 3,000
# from the tree stage's repair, and the router then left over 1,000 violations after 9 iterations; it stays 5 ps.
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 30} message]} {
  puts "ring: hold repair stopped: $message"
}
unset_path_exceptions -hold -through $client_pins
unset_path_exceptions -hold -to $client_outputs
unset_path_exceptions -from [get_ports {scan_en bist_mode}]
set_case_analysis 0 [get_ports {scan_en bist_mode}]
global_route -start_incremental
detailed_placement -max_displacement {40 30}
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
write_db $::env(RING_OUT)

# Reports
set report $reports/grt_timing.rpt
report_clock_skew > $report
foreach corner $ring_corners {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format end >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format end >> $report
}
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_drv.rpt
report_design_area
puts [format "ring: after repair, setup wns %.1f ps, tns %.1f ps, hold %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# Detailed routing is worth its time only when global routing leaves timing within 20 ps of closure. The first
# full pass to GDS goes on past a larger miss, which then stands in the reports and in sign-off.
set setup_slack [sta::worst_slack -max]
if {$setup_slack < -20} {
  puts [format "ring: WARNING setup misses by %.0f ps after global route; detailed route goes on" [expr {-$setup_slack}]]
}
