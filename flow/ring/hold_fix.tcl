# Last touch of the hold ECO's routed database. Its full reroute ended with 4 spacing violations among the NoC
# input hold buffers under the via stacks and left one pin 1.1 ps over the slew limit at sign-off
# (wire14127/A, the end of a 133 um repeater run; runs/ring_pass17.rst). Each pin over the limit here gets its
# driver in a faster threshold voltage, which keeps the footprint and the pins, and the router then routes the
# design again from the guides (flow/ring/eco.tcl). A first version routed only the three nets named in the
# violations, with every other net keeping its wires: the router checked the whole design in each iteration
# and stood at 256 to 261 violations from its sixth iteration to its twelfth, 45 minutes in.
#
# The extraction runs in a session of its own (flow/ring/route_eco_extract.tcl), as for the route ECO.

set ring_corners {slow fast}
source [file join [file dirname [info script]] corners.tcl]
source flow/common/constraints.tcl
source [file join [file dirname [info script]] eco.tcl]
set reports $::env(RING_REPORTS)
source [file join [file dirname [info script]] drc_report.tcl]
lassign [router_violations $::env(RING_ROUTE_DRC)] violations unowned ripped
puts "ring hold fix: $violations router violations, [llength $ripped] signal nets named in them"
if {$unowned} {
  puts "ring hold fix: WARNING $unowned violations name no signal net; the router meets them where they stand"
}

read_db $::env(RING_IN)
set block [ord::get_db_block]
source [file join [file dirname [info script]] nets.tcl]
puts "ring hold fix: [rename_instance_nets] nets renamed"
set spef $::env(RING_SPEF)
if {![file exists $spef]} {
  error "ring hold fix: no extracted parasitics $spef"
}
foreach corner $ring_corners {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc_strict $::env(RING_SDC)
eco_report "hold fix" "extracted"

# Slew: the driver of each pin over the limit moves one threshold voltage faster (R to L, L to SL)
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set swapped 0
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins $pin_name]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "ring hold fix: $pin_name has no single driving cell pin, left as it is"
    continue
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour]} {
    puts "ring hold fix: driver [$inst getName] of $pin_name is $master, with no faster flavour, left as it is"
    continue
  }
  set faster $stem[expr {$flavour eq "R" ? "L" : "SL"}]
  replace_cell [$inst getName] $faster
  puts "ring hold fix: [$inst getName] from $master to $faster for $pin_name"
  incr swapped
}
eco_report "hold fix" "after $swapped threshold-voltage swaps"

# The whole design, routed again from the guides
set_routing_layers -signal M2-M7 -clock M5-M7
if {$violations == 0 && $swapped == 0} {
  puts "ring hold fix: nothing to route again"
  close [open $reports/hold_fix_drc.rpt w]
} else {
  eco_clear_wires "hold fix"
  eco_detailed_route "hold fix" $reports/hold_fix_drc.rpt
}
write_db $::env(RING_OUT)
