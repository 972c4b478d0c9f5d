# Clock tree at the slow corner, with the register file clocks hung on it
# ahead of the registers

source flow/stop/setup.tcl
source flow/common/constraints.tcl
source flow/common/netlist.tcl

set build $::env(STOP_BUILD)
read_db $build/3_3_place.odb
source flow/stop/timing.tcl
set block [ord::get_db_block]

# Register file clock gates: the gates that drive a macro's rclk or wclk
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && $driver ni $sram_gates} {
        lappend sram_gates $driver
      }
    }
  }
}

# Each gate drives two macro clock pins of 25 fF across its bank channel,
# which the x1 gate from the RTL would give a slew of over 100 ps. A gate of
# the same function with x5 drive takes its place.
foreach gate $sram_gates {
  $gate swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
}

# These gates stay off the tree while it is built. The builder would
# otherwise balance them with the register clock gates, so the macros would
# be clocked after the registers and every SRAM input would need hold
# buffers.
foreach gate $sram_gates {
  [$gate findITerm CLK] disconnect
}

# Register tree. Wires are estimated on M5, where the clock is routed, not at
# the platform's mixed-layer average.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1

proc pin_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# Register clock pins below a net, through clock buffers and gates
proc register_clocks {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(SDF|DFF)} [$master getName]]} {
        lappend found [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      } elseif {[regexp {^(BUF|ICG)} [$master getName]]} {
        set output [[$iterm getInst] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

# Offset of a group of register clock pins from the mean of all registers,
# at each corner, in the measure that the port budgets use
proc group_offsets {names} {
  lassign [::clock_arrival::measure clk] clock pins means
  set sums {}
  set found 0
  dict for {pin corners} $pins {
    if {[get_full_name $pin] in $names} {
      incr found
      dict for {corner time} $corners {
        set sum [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
        dict set sums $corner [expr {$sum + $time}]
      }
    }
  }
  dict map {corner sum} $sums {
    expr {1e12 * ($sum / $found - [dict get $means $corner])}
  }
}

proc buffer_delays {inst} {
  get_property [get_pins [$inst getName]/Y] arrival_max_rise
  set input [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/A] vertices] 0] rise 1]
  set output [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/Y] vertices] 0] rise 1]
  dict map {corner time} [dict get $output clk] {
    expr {1e12 * ($time - [dict get $input clk $corner])}
  }
}

proc worst {offsets} {
  return [tcl::mathfunc::max {*}[lmap value [dict values $offsets] { expr {abs($value)} }]]
}

# The builder splits the clock into a branch for the clock gates and one for
# the ungated registers (the ring and eject registers among them), and
# delays the second to match the gated subtrees. It overshoots by about one
# delay buffer. Delay buffers are taken off the head of the ungated branch
# while that brings its mean arrival nearer the mean of all registers.
set block [ord::get_db_block]
set branch_root [[$block findInst clkbuf_regs_0_clk] findITerm A]
set ungated [register_clocks [[[$branch_root getInst] findITerm Y] getNet]]
set share [expr {double([llength $ungated]) / [llength [register_clocks [[$block findBTerm clk] getNet]]]}]
set offsets [group_offsets $ungated]
while 1 {
  set head [[net_driver [$branch_root getNet]] getInst]
  if {![string match delaybuf_* [$head getName]]} {
    break
  }
  set delays [buffer_delays $head]
  set after [dict map {corner offset} $offsets {
    expr {$offset - (1 - $share) * [dict get $delays $corner]}
  }]
  if {[worst $after] >= [worst $offsets]} {
    break
  }
  set input_net [[$head findITerm A] getNet]
  set output_net [[$head findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  puts "removed [$head getName]"
  odb::dbInst_destroy $head
  odb::dbNet_destroy $output_net
  estimate_parasitics -placement
  set offsets [group_offsets $ungated]
}
dict for {corner offset} $offsets {
  puts [format "ungated registers %+.1f ps from the mean (%s)" $offset $corner]
}

# Trunk nets: from the clock pin through clock buffers, as far as the nets
# that drive gates or registers. A leaf net has up to 20 loads and would
# slow down under one more long wire.
set root_net [[$block findBTerm clk] getNet]
set tree_nets [list $root_net]
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  foreach iterm [[lindex $tree_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    # Dummy loads that balance the tree drive nothing
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL"} {
      lappend tree_nets $net
    }
  }
}
set trunk_nets {}
foreach net $tree_nets {
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
    }
  }
  if {!$leaf} {
    lappend trunk_nets $net
  }
}

proc distance {inst iterm} {
  set box [$inst getBBox]
  lassign [$iterm getAvgXY] found pin_x pin_y
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
}

# First hang each gate on the nearest trunk net, to measure the delay
# through it. The mean register arrival is taken before, so the added
# load doesn't shift it.
set mean [mean_clock_arrival clk]
foreach gate $sram_gates {
  set nearest ""
  foreach net $trunk_nets {
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set gap [distance $gate $driver]
    if {$nearest eq "" || $gap < [lindex $nearest 0]} {
      set nearest [list $gap $net]
    }
  }
  [$gate findITerm CLK] connect [lindex $nearest 1]
}
estimate_parasitics -placement

# Then move the gates one at a time, each to the trunk net within 100 um
# whose driver's arrival puts its macro clocks 100 ps ahead of the mean
# register arrival. The read address keeps about 400 ps of setup slack, and
# the macro inputs gain the 100 ps as hold margin. Timing is updated after
# each move, so the gates spread over nets rather than load one. A second
# pass measures each gate's delay again from where it hangs.
set early 100.0
set reach [expr {100 * [$block getDbUnitsPerMicron]}]
foreach pass {first second} {
  foreach gate $sram_gates {
    set gate_clock [$gate findITerm CLK]
    set behind [expr {[pin_arrival [$gate findITerm GCLK]] - [pin_arrival $gate_clock]}]
    set wanted [expr {$mean - $early - $behind}]
    set best ""
    foreach net $trunk_nets {
      set driver [net_driver $net]
      if {$driver eq "" || [distance $gate $driver] > $reach} {
        continue
      }
      if {[catch {pin_arrival $driver} arrival]} {
        puts "no clock arrival at [[$driver getInst] getName], left out"
        continue
      }
      set miss [expr {abs($arrival - $wanted)}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $net]
      }
    }
    if {$best eq ""} {
      error "no trunk net within 100 um of [$gate getName]"
    }
    $gate_clock disconnect
    $gate_clock connect [lindex $best 1]
    estimate_parasitics -placement
  }
}

write_db $build/4_1_cts.odb

# Macro clock arrivals, late at the slow corner
puts [format "mean register clock arrival %.1f ps" [mean_clock_arrival clk]]
foreach pin [get_pins -hierarchical {*/rclk */wclk}] {
  puts [format "%s %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
report_clock_skew
