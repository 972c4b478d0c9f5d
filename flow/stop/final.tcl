# Antenna check on the database after the ECOs, fill, final database, DEF and netlist, and timing with
# extracted parasitics at the slow and fast corners

set stop_corners {slow fast}
source flow/stop/corners.tcl
source flow/common/constraints.tcl
source flow/common/report.tcl

set build $::env(STOP_BUILD)
read_db $build/5_4_route_eco.odb

# The kit's technology LEF carries no antenna rules, so this normally finds
# nothing. Should it find a net, the router's jumpers mend it.
set_routing_layers -signal M2-M6 -clock M4-M6
if {[check_antennas -report_file $build/reports/6_antennas.rpt]} {
  repair_antennas -jumper_only
  detailed_route -output_drc $build/reports/6_antenna_drc.rpt \
    -droute_end_iter 64 -verbose 1
  check_antennas -report_file $build/reports/6_antennas.rpt
}

# Fill every free site, in each threshold flavour, since a filler must match
# the implant of its neighbours. Decap cells are left out because, placed
# after routing, they can sit against existing wires.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# A net that shares its name with an instance makes the netlist illegal Verilog and reads back from a SPEF as
# that instance's pin: the third ECO's scan_mode tree named its buffers and their nets alike, and sign-off's
# Yosys refused the netlist for it. Such nets get a suffix before anything is written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "$renamed nets renamed apart from the instances of the same name"

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $build/6_final.v

# The kit has one set of extraction rules, used at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}
set ::clock_tree_built 1
source flow/stop/timing.tcl

report_cell_mix
report_worst_slack -max
report_worst_slack -min
report_tns
set report $build/reports/6_final_timing.rpt
report_clock_skew > $report
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format end >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format end >> $report
}
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
