# Detailed route

source flow/stop/setup.tcl

set build $::env(STOP_BUILD)
read_db $build/5_1_grt.odb

set_routing_layers -signal M2-M6 -clock M4-M6
detailed_route -output_drc $build/reports/5_2_route_drc.rpt -output_maze $build/logs/5_2_maze.log \
  -droute_end_iter 64 -verbose 1

write_db $build/5_2_route.odb
report_design_area
