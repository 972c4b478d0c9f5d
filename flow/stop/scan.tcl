# Scan flops in place of plain flops, their enables on scan_en

source flow/stop/setup.tcl
source flow/common/scan.tcl

set build $::env(STOP_BUILD)
read_db $build/2_3_pdn.odb

# The reset synchronizer stays out of the chains, so no chain can end on its
# first stage
scan_swap scan_en {u_reset_sync.*}

write_db $build/2_4_scan.odb
