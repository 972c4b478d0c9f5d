# Liberty of the stop at the slow corner (SS, 0.63 V, 100 C)

set_thread_count 8

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl

foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
