#!/bin/sh
# Probe: flat setup slack of the configuration answer chain (every stop's cfg_rsp_valid and cfg_rsp_rdata
# into the top's u_cfg_bus), with the worst path in full, on the netlists and SPEF that scripts/flat_timing.tcl
# takes (same arguments) \
exec env CHECK_SCRIPT="$0" CHECK_ARGS="$*" sta -no_init -no_splash -exit "$0"

source [file join [file dirname [file dirname [file normalize [info script]]]] flat_timing.tcl]

set options [parse_arguments [design_options] [design_repeated] no_parasitics]
foreach name {mode corner ring stop} {
  if {[dict get $options $name] eq ""} {
    abort "-$name is required"
  }
}
load_design $options
for {set stop 0} {$stop < 8} {incr stop} {
  set pins [get_pins -quiet "u_stop$stop/cfg_rsp_valid u_stop$stop/cfg_rsp_rdata*"]
  if {[llength $pins] == 0} {
    abort "u_stop$stop has no cfg_rsp pins"
  }
  set path [lindex [find_timing_paths -through $pins -path_delay max -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    abort "no timed path through u_stop$stop's cfg_rsp pins"
  }
  puts [format "answer chain: u_stop%d setup %.1f ps to %s" $stop [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
set all [get_pins {u_stop*/cfg_rsp_valid u_stop*/cfg_rsp_rdata*}]
report_checks -through $all -path_delay max -group_path_count 1 -format full -fields {fanout cap slew}
