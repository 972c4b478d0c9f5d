# Timing corners of the ring top after placement (ring_corners names them)

set platform $::env(PLATFORM_DIR)
source $platform/liberty_suppressions.tcl
suppress_message STA 1212

set kit_corners {slow SS fast FF typical TT}
define_corners {*}$ring_corners
foreach corner $ring_corners {
  set kit [dict get $kit_corners $corner]
  foreach vt {LVT RVT SLVT} {
    foreach file [list AO_${vt}_${kit}_nldm_211120.lib.gz INVBUF_${vt}_${kit}_nldm_220122.lib.gz \
                    OA_${vt}_${kit}_nldm_211120.lib.gz SEQ_${vt}_${kit}_nldm_220123.lib \
                    SIMPLE_${vt}_${kit}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$file
    }
  }

  # RING_STOP_LIB names the slow view, and the other corners sit beside it
  if {[info exists ::env(RING_STOP_LIB)] && $::env(RING_STOP_LIB) ne ""} {
    read_liberty -corner $corner [string map [list _slow.lib _$corner.lib] $::env(RING_STOP_LIB)]
  }
}
if {![info exists ::env(RING_STOP_LIB)] || $::env(RING_STOP_LIB) eq ""} {
  puts "ring: no Liberty view of hwq_stop, its instances are timed as black boxes"
}
