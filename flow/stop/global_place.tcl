# Global placement, then scan chains stitched by location

source flow/stop/setup.tcl
source flow/common/constraints.tcl
source flow/common/scan.tcl

set build $::env(STOP_BUILD)
read_db $build/2_4_scan.odb
source flow/stop/timing.tcl

# A buffer at every switching port. buffer_ports skips inputs under case
# analysis, so the two mode inputs get theirs by hand.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
foreach port {bist_mode scan_mode} {
  buffer_input $port BUFx2_ASAP7_75t_R
}

# Synthesis leaves one tie cell of each kind for the whole block, and the
# write masks alone give the high one 512 loads across the macro row. Every
# load gets its own tie cell beside it.
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L

global_placement -timing_driven -density 0.60
estimate_parasitics -placement

scan_stitch 8 scan_in scan_out 2.0 BUFx2_ASAP7_75t_R

write_db $build/3_1_global.odb

report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -format end -group_path_count 10
