# Gate checks shared by both levels. Each returns the number of faults found
# and prints one line per fault.

# Timing setup as read: every endpoint constrained, every input and output
# given a delay, every register clocked, no loop or clock clash
proc check_constraints {report} {
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
    -no_clock -multiple_clock -loops -generated_clocks > $report
  set stream [open $report]
  set text [string trim [read $stream]]
  close $stream
  if {$text eq ""} {
    puts "constraints: clean"
    return 0
  }
  puts "constraints: check_setup reports\n$text"
  return 1
}

# Macros: placed and fixed, inside the core, on the manufacturing grid and
# clear of one another
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set faults 0
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro $name: placement status [$inst getPlacementStatus], not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name: outside the core"
      incr faults
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      puts "macro $name: origin ($x, $y) off the manufacturing grid"
      incr faults
    }
  }
  for {set first 0} {$first < [llength $macros]} {incr first} {
    set one [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
      set other [[lindex $macros $second] getBBox]
      if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax]
          && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
        puts "macro [[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
        incr faults
      }
    }
  }
  puts "macros: [llength $macros] checked, $faults faults"
  return $faults
}

# Supplies: every power and ground pin on a net of its kind, and each supply
# net one connected grid with block pins. Before legalization the cells are
# off their rails, so only the grid, macros and taps are traced then.
proc check_supplies {legalized} {
  set block [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "supply: [$inst getName]/[[$iterm getMTerm] getName] not on a $type net"
        incr faults
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[llength [$net getBTerms]] == 0} {
      puts "supply: [$net getName] has no block pin"
      incr faults
    }
    set options [expr {$legalized ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net [$net getName] {*}$options} message]} {
      puts "supply: [$net getName]: $message"
      incr faults
    }
  }
  puts "supplies: $faults faults"
  return $faults
}
