# Detailed route of the ring top

set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] kit.tcl]
set reports $::env(RING_REPORTS)
read_db $::env(RING_IN)

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/route_drc.rpt \
  -droute_end_iter 64 -verbose 1

write_db $::env(RING_OUT)
report_design_area
