#!/bin/sh
# Setup slack of every functional path into and out of the register file macros \
exec env CHECK_SCRIPT="$0" CHECK_ARGS="$*" sta -no_init -no_splash -exit "$0"

source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]

set options [parse_arguments [design_options] [design_repeated] no_parasitics]
foreach name {mode stop} {
  if {[dict get $options $name] eq ""} {
    abort "-$name is required"
  }
}
load_design $options
set mode [dict get $options mode]
set corner [dict get $options corner]

# Functional SRAM paths must keep 50 ps of setup slack in func and mbist.
# Shift is reported only.
set floor 50.0
set judged [expr {$mode in {func mbist}}]

set macros [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
set expected [expr {$design eq "hwq_ring" ? 64 : 8}]
if {[llength $macros] != $expected} {
  abort "$design holds [llength $macros] fakeregfile_128x64 macros, not $expected"
}

# Pin groups
# wmask_in is tied to all ones and carries no path.
set groups {raddr_in ren_in waddr_in wen_in wdata_in rdata_out}
set inputs {raddr_in ren_in waddr_in wen_in wdata_in}

proc worse {a b} {
  if {$a eq "INF"} {
    return $b
  }
  if {$b eq "INF"} {
    return $a
  }
  return [expr {min($a, $b)}]
}

proc shown {slack} {
  return [expr {$slack eq "INF" ? "untimed" : [format %.1f $slack]}]
}

set rows {}
set untimed {}
set worst_in INF
set worst_out INF
set worst_hold INF
foreach macro [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macros] {
  set name [get_full_name $macro]
  set setup [dict create]
  set hold [dict create]
  foreach group $groups {
    dict set setup $group INF
    dict set hold $group INF
  }
  foreach pin [get_pins -of_objects $macro] {
    if {![regexp {^([a-z_]+)} [get_property $pin lib_pin_name] -> group] || $group ni $groups} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "INF"} {
      lappend untimed [get_full_name $pin]
    }
    dict set setup $group [worse [dict get $setup $group] $slack]
    dict set hold $group [worse [dict get $hold $group] [get_property $pin slack_min]]
  }

  set into INF
  set hold_into INF
  foreach group $inputs {
    set into [worse $into [dict get $setup $group]]
    set hold_into [worse $hold_into [dict get $hold $group]]
  }
  set out [dict get $setup rdata_out]
  set worst_in [worse $worst_in $into]
  set worst_out [worse $worst_out $out]
  set worst_hold [worse $worst_hold [worse $hold_into [dict get $hold rdata_out]]]

  set row [format "  %-34s" $name]
  foreach group $inputs {
    append row [format " %8s" [shown [dict get $setup $group]]]
  }
  append row [format " %8s %8s %8s %8s" [shown $into] [shown $out] \
    [shown $hold_into] [shown [dict get $hold rdata_out]]]
  if {$into eq "INF" || $out eq "INF" || $into < $floor || $out < $floor} {
    append row "  <"
  }
  lappend rows $row
}

puts ""
puts "SRAM paths of $design, $mode at $corner, setup slack in ps by macro pin (< marks a miss of $floor ps)"
puts [format "  %-34s %8s %8s %8s %8s %8s %8s %8s %8s %8s" macro raddr ren waddr wen wdata \
  "in" "out" "hold in" "hold out"]
puts [join $rows \n]

# Worst paths in full
set pins_in {}
set pins_out {}
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro] {
    if {[regexp {^([a-z_]+)} [get_property $pin lib_pin_name] -> group]} {
      if {$group in $inputs} {
        lappend pins_in $pin
      } elseif {$group eq "rdata_out"} {
        lappend pins_out $pin
      }
    }
  }
}
puts ""
puts "Worst path into a macro"
report_checks -to $pins_in -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
puts "Worst path from a macro output to its capture register"
report_checks -through $pins_out -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1

# Verdict
set note [expr {$parasitics ? "" : ", WITHOUT parasitics"}]
set figures "in [shown $worst_in] ps, out [shown $worst_out] ps, hold [shown $worst_hold] ps"
set failures {}
if {[llength $untimed]} {
  puts "untimed SRAM pins: [llength $untimed], first [lrange $untimed 0 4]"
  lappend failures "[llength $untimed] pins untimed"
}
if {$worst_in ne "INF" && $worst_in < $floor} {
  lappend failures "into a macro [shown $worst_in] ps"
}
if {$worst_out ne "INF" && $worst_out < $floor} {
  lappend failures "out of a macro [shown $worst_out] ps"
}
puts ""
if {!$judged} {
  puts "sram_slack $design $mode $corner: REPORTED$note, $figures"
} elseif {[llength $failures]} {
  puts "sram_slack $design $mode $corner: FAIL$note, [join $failures {, }] (floor $floor ps)"
  exit 1
} else {
  puts "sram_slack $design $mode $corner: PASS$note, $figures"
}
