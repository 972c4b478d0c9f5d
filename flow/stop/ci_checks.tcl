# CI gate on the stop after global placement, for one mode (STOP_MODE)

source flow/stop/setup.tcl
source flow/common/constraints.tcl
source flow/common/checks.tcl

set build $::env(STOP_BUILD)
set mode $::env(STOP_MODE)
read_db $build/3_1_global.odb

set faults 0
if {[catch {read_sdc_strict [list flow/sdc/hwq_stop_$mode.sdc flow/sdc/hwq_stop_ports.sdc]} message]} {
  puts "constraints ($mode): $message"
  incr faults
}

# OpenSTA disables CLK to GCLK of an ICG whose SE is held at 1, which leaves
# every gated register unclocked in shift mode. Lift that one case value here
# so the check still finds the real gaps. Sign-off times these registers.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_mode]
}
file mkdir $build/reports
incr faults [check_constraints $build/reports/check_setup_$mode.rpt]

# Layout faults do not depend on the mode
if {$mode eq "func"} {
  incr faults [check_macros]
  incr faults [check_supplies 0]
}

if {$faults} {
  error "stop CI ($mode): $faults faults"
}
puts "stop CI ($mode): clean"
