# Probe: the configuration answer chain's worst path from one stop on a top database, net by net: the wire delay
# (the load pin's arrival less the driver's), the net's capacitance, and its route guides' length per layer.
# With RING_SPEF the wires are those of the extraction, otherwise the global route's estimate.
#
#   env PLATFORM_DIR=... RING_SDC="..." RING_STOP_LIB=... RING_STOP_LATENCY=... RING_IN=db [RING_SPEF=spef] \
#     [PROBE_STOP=0] [PROBE_PINS_OUT=file] [PROBE_THROUGH=file] openroad -exit -no_init -threads 2 scripts/probe/answer_nets.tcl

set ring_corners {slow}
source flow/ring/corners.tcl
source flow/common/constraints.tcl
read_db $::env(RING_IN)
set block [ord::get_db_block]
set ::clock_tree_built 1
source $platform/setRC.tcl
if {[info exists ::env(RING_SPEF)] && $::env(RING_SPEF) ne ""} {
  source flow/ring/nets.tcl
  puts "answer nets: [rename_instance_nets] nets renamed"
  read_spef $::env(RING_SPEF)
  set source extracted
} else {
  estimate_parasitics -global_routing
  set source "global route estimate"
}
read_sdc_strict $::env(RING_SDC)

set stop [expr {[info exists ::env(PROBE_STOP)] ? $::env(PROBE_STOP) : 0}]
set pins [get_pins "u_stop$stop/cfg_rsp_valid u_stop$stop/cfg_rsp_rdata*"]
if {[llength $pins] == 0} {
  error "answer nets: u_stop$stop has no cfg_rsp pins"
}
# PROBE_THROUGH names a file of the pins of a path (as PROBE_PINS_OUT writes them), so that the same path is
# timed on another database
if {[info exists ::env(PROBE_THROUGH)] && $::env(PROBE_THROUGH) ne ""} {
  set stream [open $::env(PROBE_THROUGH)]
  set names [split [string trim [read $stream]] "\n"]
  close $stream
  set through {}
  foreach name [lrange $names 1 end-1] {
    lappend through -through [get_pins $name]
  }
  set path [lindex [find_timing_paths -from [get_pins [lindex $names 0]] {*}$through \
    -to [get_pins [lindex $names end]] -path_delay max -group_path_count 1] 0]
} else {
  set path [lindex [find_timing_paths -through $pins -path_delay max -group_path_count 1 -sort_by_slack] 0]
}
if {$path eq ""} {
  error "answer nets: no timed path through u_stop$stop's cfg_rsp pins"
}
puts [format "answer nets (%s): u_stop%d setup %.1f ps to %s" $source $stop [get_property $path slack] \
  [get_full_name [get_property $path endpoint]]]

if {[info exists ::env(PROBE_PINS_OUT)] && $::env(PROBE_PINS_OUT) ne ""} {
  set stream [open $::env(PROBE_PINS_OUT) w]
  foreach point [get_property $path points] {
    puts $stream [get_full_name [get_property $point pin]]
  }
  close $stream
}
set dbu [$block getDbUnitsPerMicron]
set previous ""
set wire_total 0.0
set cell_total 0.0
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  set arrival [get_property $point arrival]
  set name [get_full_name $pin]
  if {$previous ne ""} {
    lassign $previous previous_name previous_arrival previous_is_driver
    set delta [expr {$arrival - $previous_arrival}]
    if {$previous_is_driver} {
      set net [get_nets -of_objects $pin]
      set net_name [get_full_name $net]
      set db_net [$block findNet $net_name]
      if {$db_net eq "NULL"} {
        set db_net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
      }
      set layers [dict create]
      if {$db_net ne "NULL"} {
        foreach guide [$db_net getGuides] {
          set box [$guide getBox]
          set length [expr {max([$box dx], [$box dy]) / double($dbu)}]
          dict set layers [[$guide getLayer] getName] \
            [expr {([dict exists $layers [[$guide getLayer] getName]] ? [dict get $layers [[$guide getLayer] getName]] : 0) + $length}]
        }
      }
      set guide_text [join [lmap {layer length} $layers {format "%s %.0f" $layer $length}] ", "]
      set cap [sta::format_capacitance [$net capacitance [sta::cmd_scene] max] 3]
      puts [format "  wire %7.1f ps  %-50s cap %s  guides %s" $delta $net_name $cap $guide_text]
      set wire_total [expr {$wire_total + $delta}]
    } else {
      puts [format "  cell %7.1f ps  %s" $delta $name]
      set cell_total [expr {$cell_total + $delta}]
    }
  }
  set is_driver [expr {[get_property $pin direction] eq "output" || ([string first / $name] < 0 && [get_property $pin direction] eq "input")}]
  set previous [list $name $arrival $is_driver]
}
puts [format "answer nets: wires %.1f ps, cells %.1f ps" $wire_total $cell_total]
