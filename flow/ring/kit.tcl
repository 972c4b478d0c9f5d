# Slow-corner timing views of the ring top

suppress_message STA 1212

# Standard cells, three thresholds
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}

# The stop's own timing view, once the stop has written one
if {[info exists ::env(RING_STOP_LIB)] && $::env(RING_STOP_LIB) ne ""} {
  read_liberty $::env(RING_STOP_LIB)
} else {
  puts "ring: no Liberty view of hwq_stop, its instances are timed as black boxes"
}
