# Scan chains of the ring top, with a lockup latch between its two clock domains

source [file join [file dirname [info script]] scan.tcl]

# Every plain flop becomes a scan flop, with SE on the scan enable port
proc ring_scan_swap {enable_port} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set group [$inst getGroup]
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
    # The new instance keeps the old one's fence
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    incr swapped
  }
  global_connect
  puts "ring_scan_swap: $swapped flops swapped"
  return $swapped
}

# The clock port behind a clock pin, through clock gates and buffers
proc ring_clock_root {iterm} {
  set net [$iterm getNet]
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      error "ring_clock_root: [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "ring_clock_root: [$net getName] comes from $master"
    }
  }
}

# Order units greedily, each next to the last, starting from a point
proc ring_scan_walk {units x y} {
  set ordered {}
  while {[llength $units] > 0} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach unit $units {
      set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $units $best]
    lappend ordered $unit
    lassign $unit x y
    set units [lreplace $units $best $best]
  }
  return $ordered
}

# Order units (x and y in database units first) in bins of bin units along x, from east to west, up one bin and down the next. The greedy walk
# (ring_scan_walk) left its stragglers for last: in the fifth pass one chain ran from a gateway register in the
# east block to the last return stage at the west end of the strip, 1,000 um in one hop, and that scan input
# missed setup by 119 ps (runs/ring_pass5.rst). The top is a strip, so a sweep along it has no long hop.
proc ring_scan_sweep {units bin} {
  set bins {}
  foreach unit $units {
    dict lappend bins [expr {int(floor([lindex $unit 0] / $bin))}] $unit
  }
  set ordered {}
  set up 1
  foreach key [lsort -integer -decreasing [dict keys $bins]] {
    set column [lsort -real -index 1 [dict get $bins $key]]
    if {!$up} {
      set column [lreverse $column]
    }
    lappend ordered {*}$column
    set up [expr {!$up}]
  }
  return $ordered
}

# Stitch count chains on in_bus[first + n] to out_bus[first + n]. The ctl_clk flops
# open the first chain and a DLLx1 holds their last bit for half a ctl_clk cycle
# before the clk flops take over. A synchronizer, found by its wrapper's stage1
# and sync_out registers, stays together as one unit. The chains after the first begin on a flop whose plain
# name matches head_pattern, the nearest such flop to the chain's scan input: a chain's first flop is a port
# register and must be clocked within the port skew of the mean, which a flop found at a cut along the sweep
# need not be (in the fifth pass an egress entry 72 ps late).
proc ring_scan_stitch {first count max_length in_bus out_bus slow_clock {head_pattern ""}} {
  set block [ord::get_db_block]
  set flops [scan_flops]

  # Units: a lone flop, or a synchronizer's two stages
  set by_register {}
  foreach flop $flops {
    regsub {\$.*$} [$flop getName] {} register
    dict set by_register $register $flop
  }
  set partner {}
  dict for {register flop} $by_register {
    if {[regexp {^(.*)\.stage1(\[\d+\])?$} $register -> prefix bit]} {
      if {![dict exists $by_register $prefix.sync_out$bit]} {
        error "ring_scan_stitch: no second stage for $register"
      }
      dict set partner [$flop getName] [dict get $by_register $prefix.sync_out$bit]
    }
  }
  set seconds [lmap second [dict values $partner] { $second getName }]
  set slow_units {}
  set fast_units {}
  foreach flop $flops {
    set name [$flop getName]
    if {$name in $seconds} {
      continue
    }
    set members [list $flop]
    if {[dict exists $partner $name]} {
      lappend members [dict get $partner $name]
    }
    set unit [list {*}[inst_center $flop] $members]
    if {[ring_clock_root [$flop findITerm CLK]] eq $slow_clock} {
      lappend slow_units $unit
    } else {
      lappend fast_units $unit
    }
  }

  # Chain lengths
  set total [llength $flops]
  set slow_count 0
  foreach unit $slow_units {
    incr slow_count [llength [lindex $unit 2]]
  }
  set length [expr {($total + $count - 1) / $count}]
  if {$length > $max_length} {
    error "ring_scan_stitch: $total flops need chains of $length, over $max_length"
  }

  # Heads of the chains after the first
  set heads {}
  if {$head_pattern ne ""} {
    for {set chain 1} {$chain < $count} {incr chain} {
      set box [[lindex [[$block findBTerm "$in_bus\[[expr {$first + $chain}]\]"] getBPins] 0] getBBox]
      set best -1
      set best_distance 1e30
      set index 0
      foreach unit $fast_units {
        lassign $unit x y members
        set plain [string map {\\ ""} [[lindex $members 0] getName]]
        if {[llength $members] == 1 && [string match $head_pattern $plain]} {
          set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
          if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
        }
        incr index
      }
      if {$best < 0} {
        error "ring_scan_stitch: no flop matches $head_pattern for chain [expr {$first + $chain}]"
      }
      dict set heads $chain [lindex $fast_units $best 2]
      set fast_units [lreplace $fast_units $best $best]
    }
  }

  # Walk from the first chain's input pin through the ctl_clk flops, then sweep the clk flops from the east end
  set pin_box [[lindex [[$block findBTerm "$in_bus\[$first\]"] getBPins] 0] getBBox]
  set slow_walk [ring_scan_walk $slow_units [$pin_box xMin] [$pin_box yMin]]
  set fast_walk [ring_scan_sweep $fast_units [expr {5 * [$block getDbUnitsPerMicron]}]]

  # Cut the walk into chains of whole units, so a synchronizer never ends a chain on its first stage
  set pieces {}
  set position 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set piece {}
    set piece_length [expr {$chain == 0 ? $slow_count : 0}]
    if {[dict exists $heads $chain]} {
      incr piece_length
    }
    while {$position < [llength $fast_walk]} {
      set members [lindex $fast_walk $position 2]
      if {$chain < $count - 1 && $piece_length + [llength $members] > $length} {
        break
      }
      lappend piece $members
      incr piece_length [llength $members]
      incr position
    }

    # Out along every other unit and back along the rest, so the chain ends where it began, near the scan
    # pins, and no chain end has a long wire to its scan_out pin
    set outbound {}
    set inbound {}
    set index 0
    foreach members $piece {
      if {$index % 2 == 0} {
        lappend outbound $members
      } else {
        lappend inbound $members
      }
      incr index
    }
    set piece [concat $outbound [lreverse $inbound]]
    if {[dict exists $heads $chain]} {
      set piece [linsert $piece 0 [dict get $heads $chain]]
    }
    lappend pieces $piece
  }

  set lengths {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set port [expr {$first + $chain}]
    set in_port [$block findBTerm "$in_bus\[$port\]"]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "$in_bus\[$port\]"]
      $in_port connect $net
    }
    set chain_length 0

    if {$chain == 0} {
      foreach unit $slow_walk {
        foreach flop [lindex $unit 2] {
          connect_pin $flop SI $net
          set net [[$flop findITerm QN] getNet]
          incr chain_length
        }
      }
      set last [lindex $slow_walk end 2 end]
      set clock_net [[$block findBTerm $slow_clock] getNet]
      set lockup [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] scan_lockup_$port]
      [$lockup findITerm D] connect $net
      [$lockup findITerm CLK] connect $clock_net
      set net [odb::dbNet_create $block scan_lockup_${port}_q]
      [$lockup findITerm Q] connect $net
      $lockup setLocation {*}[$last getLocation]
      $lockup setPlacementStatus PLACED
    }

    foreach members [lindex $pieces $chain] {
      foreach flop $members {
        connect_pin $flop SI $net
        set net [[$flop findITerm QN] getNet]
        incr chain_length
      }
    }
    if {$chain_length > $max_length} {
      error "ring_scan_stitch: chain $port has $chain_length flops, over $max_length"
    }

    # The last QN replaces the tie on the scan output
    set out_port "$out_bus\[$port\]"
    set sink [tied_input $out_port]
    if {$sink eq ""} {
      error "ring_scan_stitch: $out_port is not tied off in the netlist"
    }
    $sink disconnect
    $sink connect $net
    lappend lengths $chain_length
    puts "ring_scan_stitch: chain $port, $chain_length flops[expr {$chain == 0 ? ", $slow_count on $slow_clock before the lockup latch" : ""}]"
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
  global_connect
  return $lengths
}


# Scan outputs, gated by the scan enable
# The chains of the eight stops leave the die at the east end, stop 0's about 1,000 um from its pins. With
# nothing between, the last flop of every chain drove its scan_out pin in the functional modes too: the third
# pass missed setup there by 248 ps against the tester's 100 ps in func (runs/ring_pass3.rst), on a pin that the
# tester reads only while shifting. An AND gate beside each scan_out pin passes the chain while scan_en is high
# and holds the pin low otherwise, as the RTL ties it, so the functional modes have no path to it and its wire
# no longer toggles with the functional data.
proc ring_scan_gate_outputs {out_bus enable_port} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
  set gated 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> bus index] || $bus ne $out_bus} {
      continue
    }
    set port_net [$bterm getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        error "ring_scan_gate_outputs: [$bterm getName] also feeds [[$iterm getInst] getName]"
      }
    }
    if {$driver eq ""} {
      error "ring_scan_gate_outputs: [$bterm getName] has no driver"
    }
    set chain_net [odb::dbNet_create $block scan_chain_out_$index]
    $driver disconnect
    $driver connect $chain_net
    set gate [odb::dbInst_create $block $master scan_out_gate_$index]
    [$gate findITerm A] connect $chain_net
    [$gate findITerm B] connect $enable
    [$gate findITerm Y] connect $port_net
    # The gate stands at the chain's end, not at the pin: 68 gates beside the pins of the east block's south edge
    # crowded the pin wall, and the router left over 1,000 violations there after 9 iterations
    set core [$block getCoreArea]
    set box [$driver getBBox]
    set x [expr {max([$core xMin], min(([$box xMin] + [$box xMax]) / 2, [$core xMax] - [[$gate getMaster] getWidth]))}]
    set y [expr {max([$core yMin], min(([$box yMin] + [$box yMax]) / 2, [$core yMax]))}]
    if {[[[$driver getInst] getMaster] isBlock]} {
      # A stop's pin: just south of it, in the strip
      set y [expr {max([$core yMin], [$box yMin] - 3000)}]
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr gated
  }
  global_connect
  puts "ring_scan_gate_outputs: $gated scan outputs gated by $enable_port"
  return $gated
}
