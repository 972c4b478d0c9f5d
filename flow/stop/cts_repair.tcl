# Setup and hold repair on the built tree, at the slow and fast corners

set stop_corners {slow fast}
source flow/stop/corners.tcl
source flow/common/constraints.tcl
source flow/common/report.tcl

set build $::env(STOP_BUILD)
read_db $build/4_1_cts.odb

# Port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
source flow/stop/timing.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
repair_timing -setup -repair_tns 100
# Hold repair covers the MBIST mode too, where the bist port registers
# missed by up to 44 ps at the fast corner. bist_mode is let free for it,
# and paths from the pin itself are cut, since it is static in every mode.
unset_case_analysis [get_ports bist_mode]
set_false_path -from [get_ports bist_mode]
repair_timing -hold -hold_margin 10
unset_path_exceptions -from [get_ports bist_mode]
set_case_analysis 0 [get_ports bist_mode]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build/4_2_cts_repair.odb

report_cell_mix
report_worst_slack -max
report_worst_slack -min
report_tns
set report $build/reports/4_2_cts_timing.rpt
report_clock_skew > $report
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format end >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end >> $report
}
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1 >> $report
