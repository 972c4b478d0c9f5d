#!/bin/sh
# Probe: the worst flat path of each check from one port or pin (PROBE_FROM, a pattern) at the given corner,
# in full with both clock paths, on the netlists and SPEF that scripts/flat_timing.tcl takes (same arguments)
#   PROBE_FROM='client_rd_valid[5]' scripts/probe/flat_path.tcl -mode func -corner slow -ring ... \
exec env CHECK_SCRIPT="$0" CHECK_ARGS="$*" sta -no_init -no_splash -exit "$0"

source [file join [file dirname [file dirname [file normalize [info script]]]] flat_timing.tcl]

set options [parse_arguments [design_options] [design_repeated] no_parasitics]
if {![info exists env(PROBE_FROM)] || $env(PROBE_FROM) eq ""} {
  abort "PROBE_FROM is not set"
}
load_design $options
set from [get_ports -quiet $env(PROBE_FROM)]
if {[llength $from] == 0} {
  set from [get_pins -quiet $env(PROBE_FROM)]
}
if {[llength $from] == 0} {
  abort "PROBE_FROM '$env(PROBE_FROM)' matches no port or pin"
}
foreach side {max min} {
  report_checks -from $from -path_delay $side -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew}
}
