# Well taps and end caps

source flow/stop/setup.tcl

set build $::env(STOP_BUILD)
read_db $build/2_1_floorplan.odb

# Taps every 25 um in alternate rows keep every cell within 25 um of a tap.
# The end caps are tap cells too, so the short rows beside the macros get taps
# at both ends.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.0 -halo_width_y 2.0

write_db $build/2_2_taps.odb
