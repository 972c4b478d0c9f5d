#!/bin/sh
# Design targets that signoff does not measure \
exec env CHECK_SCRIPT="$0" CHECK_ARGS="$*" sta -no_init -no_splash -exit "$0"

source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]
package require json

set options [parse_arguments [dict merge [design_options] {
  items cells,ir,clocks stop_report "" ring_report ""
}] [design_repeated] no_parasitics]
set items [split [dict get $options items] ,]
foreach item $items {
  if {$item ni {cells ir clocks}} {
    abort "unknown item '$item' in -items, expected cells, ir or clocks"
  }
}
set results {}
set failed 0

proc result {name status text} {
  global results failed
  lappend results [format "  %-12s %-15s %s" $name $status $text]
  if {$status eq "FAIL"} {
    set failed 1
  }
}

proc percent {part whole} {
  return [expr {$whole ? 100.0 * $part / $whole : 0.0}]
}

# Threshold mix and cell counts
# All eight stops share one netlist, so u_stop0 stands for each. Taps,
# fillers and decaps have no Liberty view and are not counted.
set slvt_limit 35.0
set planned {stop 22000 top 12000}
if {"cells" in $items || "clocks" in $items} {
  foreach name {ring stop} {
    if {[dict get $options $name] eq ""} {
      abort "-$name is required for the items cells and clocks"
    }
  }
  load_netlists $options
}
if {"cells" in $items} {
  set counts {stop 0 top 0}
  set slvt {stop 0 top 0}
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] eq "NULL"} {
      continue
    }
    set reference [get_property $cell ref_name]
    if {$reference eq "fakeregfile_128x64"} {
      continue
    }
    set name [get_full_name $cell]
    if {[string match u_stop0/* $name]} {
      set level stop
    } elseif {[regexp {^u_stop[1-7]/} $name]} {
      continue
    } else {
      set level top
    }
    dict incr counts $level
    if {[string match *_ASAP7_75t_SL $reference]} {
      dict incr slvt $level
    }
  }
  set copies [llength $stops]
  set all [expr {$copies * [dict get $counts stop] + [dict get $counts top]}]
  set all_slvt [expr {$copies * [dict get $slvt stop] + [dict get $slvt top]}]

  puts ""
  puts "Standard cells and SLVT share"
  puts [format "  %-8s %8s %8s %8s %8s" level cells SLVT share plan]
  foreach level {stop top} {
    set cells [dict get $counts $level]
    set share [percent [dict get $slvt $level] $cells]
    set plan [dict get $planned $level]
    puts [format "  %-8s %8d %8d %7.1f%% %8d (%+.0f%%)" $level $cells [dict get $slvt $level] \
      $share $plan [expr {[percent $cells $plan] - 100.0}]]
    dict set shares $level $share
  }
  set total_share [percent $all_slvt $all]
  puts [format "  %-8s %8d %8d %7.1f%%" total $all $all_slvt $total_share]

  set worst [tcl::mathfunc::max [dict get $shares stop] [dict get $shares top] $total_share]
  set text [format "stop %.1f%%, top %.1f%%, total %.1f%% (at most %.0f%%)" \
    [dict get $shares stop] [dict get $shares top] $total_share $slvt_limit]
  result slvt [expr {$worst > $slvt_limit ? "FAIL" : "PASS"}] $text
  result cells REPORTED [format "stop %d (plan about %d), top %d (plan about %d), all %d" \
    [dict get $counts stop] [dict get $planned stop] [dict get $counts top] [dict get $planned top] $all]
}

# Summed static IR drop
# The stop's and the top's drops add on each rail. A level's figure is its
# worst rail, so the sum of the two figures bounds every rail.
set ir_limit 3.0
proc level_drop {file top} {
  if {![file readable $file]} {
    return [list "" "cannot read $file"]
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {[catch {json::json2dict $text} report]} {
    return [list "" "cannot parse $file"]
  }
  if {![dict exists $report top] || [dict get $report top] ne $top} {
    return [list "" "$file is not a report of $top"]
  }
  if {![dict exists $report figures ir_drop_pct]} {
    return [list "" "$file holds no ir_drop_pct"]
  }
  set rails {}
  if {[dict exists $report checks ir items]} {
    foreach item [dict get $report checks ir items] {
      if {[regexp {^drop/(\S+)$} [dict get $item name] -> rail]
          && [regexp {^([0-9.eE+-]+) %} [dict get $item text] -> value]} {
        dict set rails $rail $value
      }
    }
  }
  return [list [dict get $report figures ir_drop_pct] $rails]
}

if {"ir" in $items} {
  set files [dict create \
    hwq_stop [dict get $options stop_report] \
    hwq_ring [dict get $options ring_report]]
  foreach top {hwq_stop hwq_ring} {
    if {[dict get $files $top] eq ""} {
      dict set files $top $root/build/signoff/$top/report.json
    }
  }
  set sum 0.0
  set problems {}
  set rail_sums {}
  puts ""
  puts "Static IR drop by level"
  foreach top {hwq_stop hwq_ring} {
    lassign [level_drop [dict get $files $top] $top] figure rails
    if {$figure eq ""} {
      lappend problems $rails
      puts "  $top: $rails"
      continue
    }
    set sum [expr {$sum + $figure}]
    puts [format "  %-9s %.3f%% worst rail, by rail: %s" $top $figure [expr {[dict size $rails] ? $rails : "not listed"}]]
    dict for {rail value} $rails {
      dict set rail_sums $rail [expr {[dict exists $rail_sums $rail] ? [dict get $rail_sums $rail] + $value : $value}]
    }
  }
  if {[llength $problems]} {
    result ir FAIL [join $problems {, }]
  } else {
    set by_rail [join [lmap {rail value} $rail_sums {format "%s %.2f%%" $rail $value}] {, }]
    result ir [expr {$sum > $ir_limit + 1e-9 ? "FAIL" : "PASS"}] \
      [format "stop + top %.2f%% (at most %.1f%%); by rail %s" $sum $ir_limit $by_rail]
  }
}

if {"clocks" ni $items} {
  puts ""
  puts "check_targets: [join $items {, }]"
  puts [join $results \n]
  exit $failed
}

foreach name {mode corner} {
  if {[dict get $options $name] eq ""} {
    abort "-$name is required for the item clocks"
  }
}
load_timing $options
set mode [dict get $options mode]
set corner [dict get $options corner]

# Clock-pin slew limits
# Judged only where the SDC sets set_max_transition -clock_path.
set limits {}
foreach file $sdc_files {
  set stream [open $file]
  set text [string map [list "\\\n" " "] [read $stream]]
  close $stream
  foreach line [split $text \n] {
    set line [string trim $line]
    if {![regexp {^set_max_transition\s} $line] || ![regexp {\s-clock_path\M} $line]} {
      continue
    }
    set value ""
    foreach word [lrange [regexp -all -inline {\S+} $line] 1 end] {
      if {[string is double -strict $word]} {
        set value $word
        break
      }
    }
    if {$value eq ""} {
      abort "$file: cannot read the limit in '$line'"
    }
    if {[regexp {all_clocks} $line]} {
      set names [lmap clock [all_clocks] {get_name $clock}]
    } elseif {[regexp {get_clocks\s+\{?([^\]\}]+)} $line -> names]} {
      set names [string trim $names]
    } else {
      abort "$file: cannot tell which clocks '$line' limits"
    }
    foreach name $names {
      if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
        dict set limits $name $value
      }
    }
  }
}

# Arrivals and clock slews mean something only on a built tree
if {$clock_mode ne "propagated"} {
  result "port clocks" FAIL "ideal clocks, the arrival needs a built tree and -clocks propagated"
  if {[dict size $limits]} {
    result "clock slew" FAIL "ideal clocks, the slew needs a built tree and -clocks propagated"
  } else {
    result "clock slew" "NOT CONSTRAINED" "no set_max_transition -clock_path in [join $sdc_files {, }]"
  }
  puts ""
  puts "check_targets $mode $corner:"
  puts [join $results \n]
  exit 1
}

proc owner_of {pin_name} {
  return [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}

# Register clock pins
# Flops only. Clock gates are no sinks of the tree, and the SRAM clocks are
# set early on purpose, so neither counts towards a mean.
set sinks {}
set data_owner {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach {edge option} {rise -rise_clock fall -fall_clock} {
    foreach pin [all_registers -edge_triggered $option $clock -clock_pins] {
      set name [get_full_name $pin]
      set instance [owner_of $name]
      set reference [get_property [$pin instance] ref_name]
      if {$reference eq "fakeregfile_128x64" || [string match ICG* $reference]} {
        continue
      }
      set arrival [expr {([get_property $pin arrival_min_$edge] + [get_property $pin arrival_max_$edge]) / 2.0}]
      dict set sinks $name [list $clock_name $arrival]
      dict set data_owner $instance $name
    }
  }
}
if {![dict size $sinks]} {
  abort "no clock reaches a register in $mode"
}

# Registers directly behind a level's inputs and in front of its outputs
proc port_registers {inputs outputs} {
  set found {}
  foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
    set instance [owner_of [get_full_name $pin]]
    if {[dict exists $::data_owner $instance]} {
      dict set found [dict get $::data_owner $instance] 1
    }
  }
  foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
    set name [get_full_name $pin]
    if {[dict exists $::sinks $name]} {
      dict set found $name 1
    }
  }
  return [dict keys $found]
}

proc level_of_register {pin_name} {
  if {$::design eq "hwq_ring"} {
    return [level_of $pin_name]
  }
  return top
}

# Port signals of each level
# Clocks, resets, tie-offs and the static or scan-enable inputs reach nearly
# every register and carry no budget, so they are left out.
proc signal_pins {objects} {
  set kept {}
  foreach object $objects {
    set name [regsub {\[[0-9]+\]$} [get_full_name $object] ""]
    set name [regsub {^u_stop[0-7]/} $name ""]
    if {$name ni {clk ctl_clk rst_n ctl_rst_n scan_en scan_mode bist_mode stop_id}} {
      lappend kept $object
    }
  }
  return $kept
}

set levels [list top [list [signal_pins [all_inputs]] [signal_pins [all_outputs]]]]
if {$design eq "hwq_ring"} {
  foreach stop $stops {
    set pins {}
    foreach direction {input output} {
      lappend pins [signal_pins [get_pins -of_objects [get_cells $stop] -filter "direction == $direction"]]
    }
    lappend levels $stop $pins
  }
}

# Clock arrival at port registers
# A level's port registers must arrive within 5% of the period or 30 ps,
# whichever is larger, of the mean over that level's own registers. The top's
# client ports lead straight into the stops, so most of its port registers
# sit in a stop and are held to the mean of the top's own registers.
puts ""
puts "Clock arrival at port registers, $mode at $corner (ps)"
puts [format "  %-8s %-8s %6s %8s %6s %8s %8s %8s %8s %6s" \
  level clock regs mean ports min max spread offset bar]
set worst_ratio -1
set worst_text ""
set over 0
foreach {level pins} $levels {
  lassign $pins inputs outputs
  set at_ports [port_registers $inputs $outputs]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set own {}
    dict for {pin entry} $sinks {
      if {[lindex $entry 0] eq $clock_name && [level_of_register $pin] eq $level} {
        lappend own [lindex $entry 1]
      }
    }
    set port {}
    foreach pin $at_ports {
      if {[lindex [dict get $sinks $pin] 0] eq $clock_name} {
        lappend port [list [lindex [dict get $sinks $pin] 1] $pin]
      }
    }
    if {![llength $own] || ![llength $port]} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$own] / double([llength $own])}]
    set times [lmap entry $port {lindex $entry 0}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set offset 0.0
    set far ""
    foreach entry $port {
      set distance [expr {abs([lindex $entry 0] - $mean)}]
      if {$distance >= $offset} {
        set offset $distance
        set far [lindex $entry 1]
      }
    }
    set bar [expr {max(0.05 * [get_property $clock period], [from_ns 0.030])}]
    set mark [expr {$offset > $bar ? "  over" : ""}]
    if {$offset > $bar} {
      incr over
    }
    puts [format "  %-8s %-8s %6d %8.1f %6d %8.1f %8.1f %8.1f %8.1f %6.0f%s" $level $clock_name \
      [llength $own] $mean [llength $port] $low $high [expr {$high - $low}] $offset $bar $mark]
    if {$offset / $bar > $worst_ratio} {
      set worst_ratio [expr {$offset / $bar}]
      set worst_text [format "%s %s %.1f ps off the mean (bar %.0f ps) at %s" $level $clock_name $offset $bar $far]
    }
  }
}
set note [expr {$parasitics ? "" : ", WITHOUT parasitics"}]
if {$worst_ratio < 0} {
  result "port clocks" FAIL "no port register found"
} else {
  result "port clocks" [expr {$over ? "FAIL" : "PASS"}] "$worst_text$note"
}

# Clock-pin slew
# Every pin in a clock network counts: buffers, gates, muxes and clock pins.
if {![dict size $limits]} {
  result "clock slew" "NOT CONSTRAINED" "no set_max_transition -clock_path in [join $sdc_files {, }]"
} else {
  set checked 0
  set misses {}
  set worst_margin ""
  foreach instance [sta::network_leaf_instances] {
    set iterator [$instance pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {![sta::is_clock $pin]} {
        continue
      }
      set limit ""
      foreach clock [get_property $pin clocks] {
        set name [get_name $clock]
        if {[dict exists $limits $name] && ($limit eq "" || [dict get $limits $name] < $limit)} {
          set limit [dict get $limits $name]
        }
      }
      if {$limit eq ""} {
        continue
      }
      incr checked
      set slew [get_property $pin slew_max]
      set margin [expr {$limit - $slew}]
      if {$worst_margin eq "" || $margin < $worst_margin} {
        set worst_margin $margin
        set worst_pin [format "%s %.1f ps (limit %s ps)" [get_full_name $pin] $slew $limit]
      }
      if {$margin < 0} {
        lappend misses [get_full_name $pin]
      }
    }
    $iterator finish
  }
  if {!$checked} {
    result "clock slew" FAIL "no clock pin found for the limited clocks [dict keys $limits]"
  } else {
    puts ""
    puts "Clock-pin slew: $checked pins, worst $worst_pin"
    if {[llength $misses]} {
      puts "  over the limit: [llength $misses], first [lrange $misses 0 9]"
    }
    result "clock slew" [expr {[llength $misses] ? "FAIL" : "PASS"}] \
      "[llength $misses] of $checked pins over, worst $worst_pin$note"
  }
}

puts ""
puts "check_targets $mode $corner:"
puts [join $results \n]
exit $failed
