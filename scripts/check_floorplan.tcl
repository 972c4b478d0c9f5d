# Placed stop and flow settings against the floorplan and scan targets, and
# the placed top against the strip and its channels once it exists.
# openroad -exit scripts/check_floorplan.tcl, with STOP_ODB and TOP_ODB set.

set stop_odb [expr {[info exists ::env(STOP_ODB)] ? $::env(STOP_ODB) : "build/stop/3_3_place.odb"}]
set top_odb [expr {[info exists ::env(TOP_ODB)] ? $::env(TOP_ODB) : "build/ring/place.odb"}]

# Targets. The die is sized for 53% from the synthesized cells with their
# scan twins; taps, port buffers and repair add a few points during placement.
set target_utilization 53.0
set utilization_tolerance 5.0
set halo 2.0
set channel 12.0
set chain_count 8
set chain_limit 700
set top_layer 6
set strip_aspect 11.0
set aspect_tolerance 1.0
set channel_limit 12.0

set faults 0
proc fault {message} {
  puts "FAIL $message"
  incr ::faults
}
proc pass {message} {
  puts "ok   $message"
}

read_db $stop_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  fault [format "utilization %.1f%%, target %.0f%% +/- %.0f" $utilization $target_utilization $utilization_tolerance]
} else {
  pass [format "utilization %.1f%%" $utilization]
}

# Macros: eight, flush with the south core edge, R180 for half 0 and MX for
# half 1, each pair facing across its channel
if {[llength $macros] != 8} {
  fault "[llength $macros] macros, 8 expected"
}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {u_bank(\d)\.u_sram(\d)\.} $name -> bank half]} {
    fault "macro $name is not a bank macro"
    continue
  }
  set box [$inst getBBox]
  set expected [expr {$half == 0 ? "R180" : "MX"}]
  if {[$inst getOrient] ne $expected} {
    fault "macro $name is [$inst getOrient], $expected expected"
  }
  if {[$box yMin] != [$core yMin]} {
    fault "macro $name is not on the south core edge"
  }
  set pair($bank,$half) $box
}
for {set bank 0} {$bank < 4} {incr bank} {
  if {![info exists pair($bank,0)] || ![info exists pair($bank,1)]} {
    fault "bank $bank has no pair of macros"
    continue
  }
  set gap [um [expr {[$pair($bank,1) xMin] - [$pair($bank,0) xMax]}]]
  if {abs($gap - $channel) > 1.0} {
    fault [format "bank %d channel %.2f um, %.0f expected" $bank $gap $channel]
  } else {
    pass [format "bank %d pair faces across %.2f um" $bank $gap]
  }
}

# Keep-outs: no row, and no standard cell, within the halo of a macro. Global
# placement lets cells spill over row ends, so cells are judged only once
# every one sits on a row site.
set rows_origin_x [$core xMin]
set rows_origin_y [$core yMin]
set site [[lindex [$block getRows] 0] getSite]
set legal 1
foreach cell [$block getInsts] {
  if {[[$cell getMaster] isBlock]} {
    continue
  }
  lassign [$cell getLocation] x y
  if {($x - $rows_origin_x) % [$site getWidth] || ($y - $rows_origin_y) % [$site getHeight]} {
    set legal 0
    break
  }
}
set margin [expr {round($halo * $dbu) - 1}]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
      fault "row [$row getName] inside the keep-out of [$inst getName]"
    }
  }
  foreach cell [expr {$legal ? [$block getInsts] : {}}] {
    if {[[$cell getMaster] isBlock]} {
      continue
    }
    set area [$cell getBBox]
    if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
      fault "cell [$cell getName] inside the keep-out of [$inst getName]"
    }
  }
}
if {$legal} {
  pass "keep-outs of $halo um, rows and cells"
} else {
  pass "keep-outs of $halo um, rows (cells not legalized yet)"
}

# Pin sides. Ring bit n leaves at the height where it enters.
set die [$block getDieArea]
proc side {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob $name {
    client_* { set expected north }
    ring_in_flit* { set expected west }
    ring_out_flit* { set expected east }
    default { set expected south }
  }
  if {[side $bterm] ne $expected} {
    fault "pin $name on the [side $bterm] side, $expected expected"
    incr misplaced
  }
}
for {set bit 0} {$bit < 160} {incr bit} {
  set in_box [[lindex [[$block findBTerm "ring_in_flit\[$bit\]"] getBPins] 0] getBBox]
  set out_box [[lindex [[$block findBTerm "ring_out_flit\[$bit\]"] getBPins] 0] getBBox]
  if {[$in_box yMin] != [$out_box yMin]} {
    fault "ring bit $bit enters at [um [$in_box yMin]] um and leaves at [um [$out_box yMin]] um"
    incr misplaced
  }
}
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_offset [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
if {abs($clock_offset) > 1.0} {
  fault [format "clk is %.2f um from the middle of the south edge" $clock_offset]
  incr misplaced
}
if {!$misplaced} {
  pass "pin sides, ring heights and clk position"
}

# Scan chains, traced from each scan_in through buffers to scan_out
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}
proc next_in_chain {net} {
  set pending [list $net]
  set found {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $found
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set chain_faults 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while 1 {
    set next [next_in_chain $net]
    if {[llength $next] != 1} {
      fault "chain $chain forks or stops after $length flops"
      incr chain_faults
      break
    }
    set next [lindex $next 0]
    if {[string match *dbBTerm $next]} {
      if {[$next getName] ne "scan_out\[$chain\]"} {
        fault "chain $chain ends on [$next getName]"
        incr chain_faults
      }
      break
    }
    set last [$next getInst]
    set net [[$last findITerm QN] getNet]
    incr length
    if {$length > $scan_flops} {
      fault "chain $chain loops"
      incr chain_faults
      break
    }
  }
  if {$last ne "" && [string match *u_reset_sync* [$last getName]]} {
    fault "chain $chain ends on a synchronizer"
    incr chain_faults
  }
  if {$length > $chain_limit} {
    fault "chain $chain holds $length flops, limit $chain_limit"
    incr chain_faults
  }
  lappend lengths $length
  incr chained $length
}
if {$chained != $scan_flops} {
  fault "$chained of $scan_flops scan flops are on chains"
  incr chain_faults
}
if {!$chain_faults} {
  pass "$chain_count chains of [join $lengths {, }] flops"
}

# Routing layers: the flow's setting and the database
set layer_faults 0
set settings 0
foreach script [glob flow/stop/*.tcl] {
  set stream [open $script]
  foreach line [split [read $stream] \n] {
    if {[regexp {set_routing_layers.*-signal\s+M(\d+)-M(\d+)} $line -> low high]} {
      incr settings
      if {$high > $top_layer} {
        fault "$script routes signals up to M$high"
        incr layer_faults
      }
    }
  }
  close $stream
}
if {!$settings} {
  fault "no set_routing_layers in flow/stop"
  incr layer_faults
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_layer} {
        fault "pin [$bterm getName] on [[$box getTechLayer] getName]"
        incr layer_faults
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_layer} {
        fault "supply net [$net getName] on [[$shape getTechLayer] getName]"
        incr layer_faults
        break
      }
    }
  }
}
if {!$layer_faults} {
  pass "signals and supplies on M1 to M$top_layer"
}

# Top: strip aspect and channels between stops
if {![file exists $top_odb]} {
  puts "not judged: no top database"
} else {
  set top_db [odb::dbDatabase_create]
  odb::read_db $top_db $top_odb
  set top [[$top_db getChip] getBlock]
  set die [$top getDieArea]
  set aspect [expr {[$die dx] / double([$die dy])}]
  if {abs($aspect - $strip_aspect) > $aspect_tolerance} {
    fault [format "top aspect %.2f:1, target %.0f:1 +/- %.0f" $aspect $strip_aspect $aspect_tolerance]
  } else {
    pass [format "top aspect %.2f:1" $aspect]
  }
  set stops {}
  foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] eq "hwq_stop"} {
      lappend stops [list [[$inst getBBox] xMin] $inst]
    }
  }
  set stops [lsort -integer -index 0 $stops]
  for {set index 1} {$index < [llength $stops]} {incr index} {
    set west [lindex $stops [expr {$index - 1}] 1]
    set east [lindex $stops $index 1]
    set gap [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
    set gap [expr {$gap / double([$top getDbUnitsPerMicron])}]
    if {$gap > $channel_limit || $gap < 0} {
      fault [format "channel %s to %s is %.2f um" [$west getName] [$east getName] $gap]
    } else {
      pass [format "channel %s to %s %.2f um" [$west getName] [$east getName] $gap]
    }
  }
}

if {$faults} {
  error "check_floorplan: $faults faults"
}
puts "check_floorplan: all targets held"
