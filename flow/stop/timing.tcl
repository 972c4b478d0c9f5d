# Functional constraints, wire estimates and cell choice for placement stages

read_sdc_strict {flow/sdc/hwq_stop_func.sdc flow/sdc/hwq_stop_ports.sdc}
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M2-M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
