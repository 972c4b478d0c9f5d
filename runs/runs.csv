run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
stop_q32_place,hwq_stop,detailed placement,63.5,0,,,,,"QUEUES=32, ideal clocks, slow corner, placement parasitics; die 133.5 x 90.2 um, utilization 53.9%"
