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
# M5 every 4.05 um: at 5.4 um the rails between via stacks dropped VDD by
# 0.754% beside a clock delay buffer in a macro channel, against the stop's
# 0.75% share. On the routed stop with this grid put back, static drop read
# VDD 0.35% and VSS 0.41% (runs/stop_ir.rst).
add_pdn_stripe -grid stop -layer M5 -width 0.12 -spacing 0.072 -pitch 4.05 -offset 0.3
add_pdn_stripe -grid stop -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid stop -layers {M1 M2}
add_pdn_connect -grid stop -layers {M2 M5}
add_pdn_connect -grid stop -layers {M5 M6}

# Register files: denser M5 straps across each macro pick up its M4 supply
# stripes, which repeat every 0.768 um. The grid's halo (left, bottom,
# right, top) cuts the cell grid's M5 straps. With 2 um on top they stopped
# just above the first row over the macros, whose VSS rail then had via
# stacks only in the channels and dropped 1.44%; 1 um lets the straps reach
# that rail (runs/stop_ir.rst).
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo {2.0 2.0 2.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

write_db $build/2_3_pdn.odb
