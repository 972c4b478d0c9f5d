# Early views of the placed stop for the top: abstract LEF and slow Liberty.
# Parasitics are placement estimates and the clock is ideal, so the Liberty
# is an estimate until the stop is routed.

source flow/stop/setup.tcl
source flow/common/constraints.tcl

set build $::env(STOP_BUILD)
read_db $build/3_3_place.odb
source flow/stop/timing.tcl
estimate_parasitics -placement

# write_timing_model would count the port driver into every arc, which the
# top then counts again, so the ports are driven ideally here
set_drive 0 [all_inputs]

file mkdir $build/views
write_abstract_lef -bloat_occupied_layers $build/views/hwq_stop.lef
write_timing_model -library_name hwq_stop_slow -cell_name hwq_stop $build/views/hwq_stop_slow.lib
