# Extraction for the stop's route ECO (flow/stop/route_eco.tcl), in a session of its own: after OpenRCX, a
# router run in the same session no longer reads the routed wires as they were (runs/ring_pass8.rst)

set stop_corners {slow}
source flow/stop/corners.tcl

set build $::env(STOP_BUILD)
read_db $build/5_3_eco.odb
set block [ord::get_db_block]

# A net named like an instance reads back from the SPEF as that instance's pin (the scan_mode tree names its
# buffers and nets alike), so such nets get the suffix that the final stage gives them
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "stop route eco: $renamed nets renamed for the extraction"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_4_route_eco.spef
