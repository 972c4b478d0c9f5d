# Hand-off SDC of the routed ring top in one mode (RING_MODE): the mode's constraints as read with the clock tree
# built, so port delays carry the reference pin that the routed tree gives

set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] kit.tcl]
source flow/common/constraints.tcl

set mode $::env(RING_MODE)
set views $::env(RING_VIEWS)
read_db $::env(RING_IN)
read_spef $views/hwq_ring_slow.spef
set ::clock_tree_built 1
read_sdc_strict [list flow/sdc/hwq_ring_$mode.sdc flow/sdc/hwq_ring_ports.sdc]
write_sdc -no_timestamp $views/hwq_ring_$mode.sdc
