# Electrical and setup repair after global placement

source flow/stop/setup.tcl
source flow/common/constraints.tcl

set build $::env(STOP_BUILD)
read_db $build/3_1_global.odb
source flow/stop/timing.tcl

# repair_design leaves nets under case analysis alone, but the two mode
# inputs reach every clock gate and SRAM multiplexer. Lift their case values
# for the electrical repair, then restore them as the functional mode has them.
estimate_parasitics -placement
unset_case_analysis [get_ports {bist_mode scan_mode}]
repair_design
set_case_analysis 0 [get_ports {bist_mode scan_mode}]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

write_db $build/3_2_repair.odb

report_worst_slack -max
report_tns
