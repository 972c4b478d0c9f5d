# Post-route ECO of the ring top, on the detailed route's database: the nets at the router's remaining
# violations lose their wires, and the router runs again. On a routed database it starts from the wires that
# it finds, so its first iteration disturbs a few hundred places around them, and the later ones mend them.
#
# The sixth pass ended its 29 router iterations with two violations (an M4 spacing and an M6 short to the power
# via stacks among the NoC register columns, runs/ring_pass6.rst), and the eighth two more at the same x. A
# trial on the sixth pass's database took its two nets' wires away and came to 378 violations after the first
# iteration and 367 after the third (runs/ring_pass8.rst).
#
# Timing is not repaired here. A round that repaired slew, setup and hold on the extracted wires (592 cells new
# or resized) before the router's second run got 96,314 violations a fifth of the way through the first
# iteration, 4,489 "pin not visited" and 2,942 "checkConnectivity break" errors, and ended without a database
# (runs/ring_pass8.rst).

set reports $::env(RING_REPORTS)
file mkdir $reports

# The router's remaining violations, from its report beside the database. Every non-supply net named in one
# loses its wires below.
set drc_report $::env(RING_ROUTE_DRC)
if {![file exists $drc_report]} {
  error "ring route eco: no router report $drc_report"
}
set channel [open $drc_report]
set violations 0
set unowned 0
set ripped {}
while {[gets $channel line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr violations
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    set owned 0
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
        set owned 1
        if {$name ni $ripped} {
          lappend ripped $name
        }
      }
    }
    if {!$owned} {
      incr unowned
    }
  } elseif {![regexp {^\s*(bbox = .*|)$} $line]} {
    close $channel
    error "ring route eco: unparsed line in $drc_report: $line"
  }
}
close $channel
puts "ring route eco: $violations router violations, [llength $ripped] signal nets named in them"
if {$unowned} {
  puts "ring route eco: WARNING $unowned violations name no signal net; the router meets them where they stand"
}

read_db $::env(RING_IN)
set block [ord::get_db_block]
set ripped_nets {}
foreach name $ripped {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ring route eco: no net $name"
  }
  lappend ripped_nets $net
}

# The nets at the router's violations lose their wires; their guides stay, so the router routes them again
foreach net $ripped_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# The router's settings of flow/ring/detail_route.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
if {[llength $ripped] == 0} {
  puts "ring route eco: nothing to route again"
} else {
  detailed_route -output_drc $reports/route_eco_drc.rpt -droute_end_iter 30 -verbose 1
}
write_db $::env(RING_OUT)
report_design_area
