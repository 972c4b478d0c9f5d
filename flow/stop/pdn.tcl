# Stop power grid: M1/M2 rails, M5/M6 straps, block pins on M6

source flow/stop/setup.tcl

set build $::env(STOP_BUILD)
read_db $build/2_2_taps.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid. The M6 straps are the block's supply pins, and the top
# reaches them from M7.
define_pdn_grid -name stop -voltage_domains CORE -pins M6
add_pdn_stripe -grid stop -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid stop -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid stop -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid stop -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid stop -layers {M1 M2}
add_pdn_connect -grid stop -layers {M2 M5}
add_pdn_connect -grid stop -layers {M5 M6}

# Register files: denser M5 straps across each macro pick up its M4 supply
# stripes, which repeat every 0.768 um
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

write_db $build/2_3_pdn.odb
