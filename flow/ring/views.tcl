# Hand-off views of the routed ring top at one corner (RING_CORNER): Liberty timing model and SPEF, and at the
# slow corner the abstract LEF and the netlist

set ring_corners [list $::env(RING_CORNER)]
source [file join [file dirname [info script]] corners.tcl]
source flow/common/constraints.tcl

set corner $::env(RING_CORNER)
set views $::env(RING_VIEWS)
file mkdir $views
read_db $::env(RING_IN)

# The kit has one set of extraction rules, used at every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/hwq_ring_$corner.spef
read_spef $views/hwq_ring_$corner.spef

# The integrator counts its own drivers on every input, so the ports are read without one. write_timing_model
# would otherwise fold the driver's delay into every arc.
rename set_driving_cell ignored_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc_strict $::env(RING_SDC)
rename set_driving_cell {}
rename ignored_set_driving_cell set_driving_cell

write_timing_model -library_name hwq_ring_$corner -cell_name hwq_ring $views/hwq_ring_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/hwq_ring.lef
  set physical TAPCELL_ASAP7_75t_L
  foreach vt {L R SL} {
    lappend physical FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  write_verilog -remove_cells $physical $views/hwq_ring.v
}
