# Liberty of the stop at the corners listed in stop_corners (slow, fast, typical)

set_thread_count 8

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl

set kit_corners {slow SS fast FF typical TT}
define_corners {*}$stop_corners
foreach corner $stop_corners {
  set kit [dict get $kit_corners $corner]
  foreach vt {LVT RVT SLVT} {
    foreach file [list AO_${vt}_${kit}_nldm_211120.lib.gz INVBUF_${vt}_${kit}_nldm_220122.lib.gz \
                    OA_${vt}_${kit}_nldm_211120.lib.gz SEQ_${vt}_${kit}_nldm_220123.lib \
                    SIMPLE_${vt}_${kit}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$file
    }
  }

  # The register file has one typical view, read at every corner and derated
  # in the SDC
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}
