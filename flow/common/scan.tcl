# Mux-D scan by odb: swap flops for scan flops, then stitch chains by location.
# ASAP7's scan flops have only QN, so every chain inverts at each stage.

source [file join [file dirname [info script]] netlist.tcl]

proc scan_twin {master} {
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    return ""
  }
  return [[ord::get_db] findMaster SDFHx${drive}_$suffix]
}

# Swap every plain flop except those matching exclude, and connect each SE to
# the scan enable port. Returns the number of scan flops.
proc scan_swap {enable_port exclude} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block $enable_port]
    [$block findBTerm $enable_port] connect $enable
  }

  set excluded 0
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq ""} {
      continue
    }
    if {[string match $exclude [$inst getName]]} {
      incr excluded
      continue
    }
    # The scan flop has two more pins, so swapMaster refuses it: rebuild the
    # instance under the same name
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable
    incr swapped
  }

  global_connect

  # The exclusion is named in the flow, so it must find something
  if {$excluded == 0} {
    error "scan_swap: no flop matches $exclude"
  }
  puts "scan_swap: $swapped flops swapped, $excluded left out ($exclude)"
  return $swapped
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The buffer input on the way to an output port that a tie cell drives, which
# is where the RTL tied a scan output low. Returns the port itself if the tie
# drives it directly.
proc tied_input {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set sink $bterm
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      return $sink
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set sink [$driver findITerm A]
    set net [$sink getNet]
  }
  return ""
}

# Stitch count chains, scan_in[n] to scan_out[n], over columns of equal flop
# count, each walked as a serpentine of horizontal bands.
proc scan_stitch {count in_bus out_bus band buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flops [scan_flops]
  set total [llength $flops]

  # Columns west to east by flop centre
  set by_x [lsort -integer -index 1 [lmap flop $flops { list $flop {*}[inst_center $flop] }]]
  set band_height [expr {round($band * $dbu)}]
  set lengths {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set column [lrange $by_x $first $last]

    # Serpentine: bands south to north, alternate bands walked east to west
    set ordered {}
    set bands [dict create]
    foreach entry $column {
      dict lappend bands [expr {[lindex $entry 2] / $band_height}] $entry
    }
    foreach key [lsort -integer [dict keys $bands]] {
      set members [lsort -integer -index 1 [dict get $bands $key]]
      if {$key % 2} {
        set members [lreverse $members]
      }
      lappend ordered {*}[lmap entry $members { lindex $entry 0 }]
    }

    # Scan input port to the first flop, through a buffer at the port
    set in_port [$block findBTerm "$in_bus\[$chain\]"]
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "$in_bus\[$chain\]"]
      $in_port connect $in_net
    }
    connect_pin [lindex $ordered 0] SI $in_net
    buffer_input [$in_port getName] $buffer_cell

    # Each flop's QN to the next one's SI
    for {set index 1} {$index < [llength $ordered]} {incr index} {
      set previous [lindex $ordered [expr {$index - 1}]]
      connect_pin [lindex $ordered $index] SI [[$previous findITerm QN] getNet]
    }

    # The last QN replaces the tie on the scan output
    set out_port "$out_bus\[$chain\]"
    set sink [tied_input $out_port]
    if {$sink eq ""} {
      error "scan_stitch: $out_port is not tied off in the netlist"
    }
    $sink disconnect
    $sink connect [[[lindex $ordered end] findITerm QN] getNet]
    lappend lengths [llength $ordered]
  }

  # Drop tie cells that drive nothing now
  foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      set net [[$inst getFirstOutput] getNet]
      if {$net eq "NULL"} {
        odb::dbInst_destroy $inst
      } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
      }
    }
  }
  puts "scan_stitch: $total flops in $count chains of [join $lengths {, }]"
  return $lengths
}
