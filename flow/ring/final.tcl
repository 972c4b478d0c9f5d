# Ring top final layout: antenna check, fill, database, DEF and netlist

set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] kit.tcl]
set reports $::env(RING_REPORTS)
set final $::env(RING_FINAL)
file mkdir $final
read_db $::env(RING_IN)

# The kit's technology LEF carries no antenna rules, so this normally finds nothing. Should it find a net, the
# router's jumpers mend it.
set_routing_layers -signal M2-M7 -clock M5-M7
if {[check_antennas -report_file $reports/final_antennas.rpt]} {
  repair_antennas -jumper_only
  detailed_route -output_drc $reports/final_antenna_drc.rpt \
    -droute_end_iter 64 -verbose 1
  check_antennas -report_file $reports/final_antennas.rpt
}

# The via stacks' placement blockages (flow/ring/place.tcl) keep cells with pins from beneath the stacks, and
# they cut the rows of the NoC port corner into pieces whose n-wells reached no tap (108 at the sixteenth
# pass's sign-off). Fillers have no pins, so the blockages go before the fill, which joins the wells again.
set blockages [[ord::get_db_block] getBlockages]
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
puts "ring: [llength $blockages] placement blockages removed ahead of the fill"

# Fill every free site, in each threshold flavour, since a filler must match the implant of its neighbours (the
# stop's fill stopped with DPL-0050 on LVT fillers alone). Decap cells are left out because, placed after
# routing, they can sit against wires.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# A net that shares its name with an instance makes the netlist illegal Verilog (Icarus refused the top's
# netlist for it), so such nets get their suffix before anything is written
source [file join [file dirname [info script]] nets.tcl]
puts "ring: [rename_instance_nets] nets renamed apart from the instances of the same name"

write_db $final/hwq_ring.odb
write_def $final/hwq_ring.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $final/hwq_ring.v
report_design_area
