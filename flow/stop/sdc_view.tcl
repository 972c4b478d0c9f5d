# Hand-off SDC of the routed stop in one mode (STOP_MODE): the mode's constraints as read with the clock tree
# built, so port delays carry the reference pin that the routed tree gives

source flow/stop/setup.tcl
source flow/common/constraints.tcl

set build $::env(STOP_BUILD)
set mode $::env(STOP_MODE)
read_db $build/6_final.odb
read_spef $build/views/hwq_stop_slow.spef
set ::clock_tree_built 1
read_sdc_strict [list flow/sdc/hwq_stop_$mode.sdc flow/sdc/hwq_stop_ports.sdc]
write_sdc -no_timestamp $build/views/hwq_stop_$mode.sdc
