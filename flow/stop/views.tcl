# Hand-off views of the routed stop at one corner (STOP_CORNER): Liberty
# timing model and SPEF, and at the slow corner the abstract LEF and netlist

set stop_corners [list $::env(STOP_CORNER)]
source flow/stop/corners.tcl
source flow/common/constraints.tcl

set build $::env(STOP_BUILD)
set corner $::env(STOP_CORNER)
read_db $build/6_final.odb

file mkdir $build/views
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/views/hwq_stop_$corner.spef
read_spef $build/views/hwq_stop_$corner.spef

# The top counts its own driver on every input, so the ports are read
# without one. write_timing_model would otherwise fold the driver's delay
# into every arc.
rename set_driving_cell ignored_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source flow/stop/timing.tcl
rename set_driving_cell {}
rename ignored_set_driving_cell set_driving_cell

write_timing_model -library_name hwq_stop_$corner -cell_name hwq_stop $build/views/hwq_stop_$corner.lib

# The stop's port budgets count from the mean clock arrival at its registers.
# The Liberty view gives only the earliest and latest clock tree paths, and
# the earliest is a register file's clock, which the clock plan takes about
# 80 ps ahead of the registers. The top balances its own registers to this
# mean instead.
set stream [open $build/views/hwq_stop_$corner.latency w]
puts $stream "# Mean clock arrival (ps) at the stop's registers behind its clk pin, at the $corner corner; written by flow/stop/views.tcl"
puts $stream [format "clk %.1f" [mean_clock_arrival clk]]
close $stream

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/hwq_stop.lef
  set physical TAPCELL_ASAP7_75t_L
  foreach vt {L R SL} {
    lappend physical FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  write_verilog -remove_cells $physical $build/views/hwq_stop.v
}
