# Legal placement and the slow-corner timing report

source flow/stop/setup.tcl
source flow/common/constraints.tcl
source flow/common/report.tcl

set build $::env(STOP_BUILD)
read_db $build/3_2_repair.odb
source flow/stop/timing.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/3_3_place.odb

estimate_parasitics -placement
set report $build/reports/3_3_place_timing.rpt
file mkdir [file dirname $report]
report_cell_mix
report_worst_slack -max
report_tns
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $report
