# Ring top clock tree: a balanced trunk in the south strip to every stop's clk pin, and trees for the top's own
# registers, delayed to the stops' mean register arrival

set ring_corners {slow fast}
source [file join [file dirname [info script]] corners.tcl]
source flow/common/constraints.tcl
read_db $::env(RING_IN)
read_sdc_strict $::env(RING_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# The platform estimates clock wires at 51 ohm/um. The trunk and the trees are routed on M4 to M6, which are
# nearer 19 ohm/um.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set clock_net [[$block findBTerm clk] getNet]

proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $output
}

proc iterm_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Trunk
# The clock enters among the south pins at the east end and is carried along the strip to the middle of the
# stop row. From there it splits three times, so every stop's tap sees the same wire (about 470 um) and the
# same buffers, and neighbours see no skew on their ring hop.
#
# Buffers stand at most trunk_step apart. At 140 um (the fourth pass) each trunk net carried about 280 um of
# M4, and the routed, extracted segments towards the east block took 136 to 147 ps where the placement estimate
# had 83 to 88 ps (24 ohm/um and 0.22 fF/um extracted, against the estimate's 19.3 and 0.17); the east group,
# balanced on the estimate, was clocked 126 to 151 ps after the ring's mean once routed (runs/ring_pass4.rst).
# A wire's delay grows with the square of its length, so at half the spacing the wires' share, and with it the
# estimate's error, is about halved.
set trunk_step 70.0

# Repeaters from x_from to x_to along the trunk, the last one at x_to; returns the net it drives
proc trunk_run {prefix x_from x_to input} {
  global trunk_master trunk_step trunk_y
  set count [expr {max(1, int(ceil(abs($x_to - $x_from) / $trunk_step)))}]
  set net $input
  for {set index 1} {$index < $count} {incr index} {
    set x [expr {$x_from + ($x_to - $x_from) * $index / $count}]
    set net [clock_buffer ${prefix}_repeater$index $trunk_master $x $trunk_y $net]
  }
  return [clock_buffer $prefix $trunk_master $x_to $trunk_y $net]
}

set strip_top [expr {[lindex [[$block findInst u_stop0] getLocation] 1] / double($dbu)}]
set trunk_y [expr {$strip_top / 2}]
set tap_y [expr {$strip_top - 3.0}]
set stop_x {}
for {set stop 0} {$stop < 8} {incr stop} {
  lappend stop_x [iterm_x [[$block findInst u_stop$stop] findITerm clk]]
}
set c_x {}
for {set pair 0} {$pair < 4} {incr pair} {
  lappend c_x [expr {([lindex $stop_x [expr {2 * $pair}]] + [lindex $stop_x [expr {2 * $pair + 1}]]) / 2}]
}
set b_x [list [expr {([lindex $c_x 0] + [lindex $c_x 1]) / 2}] [expr {([lindex $c_x 2] + [lindex $c_x 3]) / 2}]]
set a_x [expr {([lindex $b_x 0] + [lindex $b_x 1]) / 2}]

set pin_x [iterm_x [lindex [[lindex [$clock_net getBTerms] 0] getBPins] 0]]
set root_net [clock_buffer clktrunk_root $trunk_master $pin_x 1.0 $clock_net]
set feed_count [expr {int(ceil(($pin_x - $a_x) / $trunk_step))}]
set feed_net $root_net
for {set index 1} {$index < $feed_count} {incr index} {
  set x [expr {$pin_x - ($pin_x - $a_x) * $index / $feed_count}]
  set feed_net [clock_buffer clktrunk_feed$index $trunk_master $x $trunk_y $feed_net]
}
set a_net [clock_buffer clktrunk_a $trunk_master $a_x $trunk_y $feed_net]

set tap_nets {}
for {set half 0} {$half < 2} {incr half} {
  set b_net [trunk_run clktrunk_b$half $a_x [lindex $b_x $half] $a_net]
  for {set quarter 0} {$quarter < 2} {incr quarter} {
    set pair [expr {2 * $half + $quarter}]
    set c_net [trunk_run clktrunk_c$pair [lindex $b_x $half] [lindex $c_x $pair] $b_net]
    dict set tap_nets c$pair $c_net
    for {set side 0} {$side < 2} {incr side} {
      set stop [expr {2 * $pair + $side}]
      set tap_net [clock_buffer clktrunk_tap$stop $trunk_master [lindex $stop_x $stop] $tap_y $c_net]
      set stop_clock [[$block findInst u_stop$stop] findITerm clk]
      $stop_clock disconnect
      $stop_clock connect $tap_net
      dict set tap_nets tap$stop $tap_net
    }
  }
}
puts [format "ring: clock trunk from x = %.1f um to the middle at %.1f um, %d feed repeaters, taps at the stops' clk pins" \
  $pin_x $a_x [expr {$feed_count - 1}]]

# Register groups
# The return stages and the MBIST command register stand in their fences along the strip, and most of the rest
# in the east block. Registers that placement pulled out of the east block into the strip join the stop whose
# tap is nearest, because a tree from the east block would reach them late. Each group gets a root buffer at
# its centre, fed from the trunk net nearest to it, and a tree of its own.
#
# The configuration bus's answer and write data register and its response flag take the stops' answers, which
# start at stop 0's registers, about 1,000 um to the west, and leave them late in the cycle: in the first full
# pass the answers from stop 0 missed by 269 ps (flat timing, func at the slow corner), with stop 0's answer
# register clocked 180 ps after this one. These 33 registers form a group of their own, clocked answer_skew
# later than the others. What they drive has room for it: the write data reaches the stops with a multicycle of
# two, the gateway and the control registers in the east block, and the register bridge through a crossing.
set answer_skew 200.0
proc answer_register {name} {
  return [expr {[string match {u_cfg_bus.req_wdata*} $name] || [string match {u_cfg_bus.response*} $name]}]
}
set east_edge [expr {[lindex $stop_x 7] + 60.0}]
set groups {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[$inst getName] eq "clktrunk_root"} {
    continue
  }
  set group [$inst getGroup]
  set x [iterm_x $iterm]
  if {[answer_register [$inst getName]]} {
    set name answer
  } elseif {$group ne "NULL"} {
    set name [$group getName]
  } elseif {$x > $east_edge} {
    set name east
  } else {
    set nearest 0
    for {set stop 1} {$stop < 8} {incr stop} {
      if {abs([lindex $stop_x $stop] - $x) < abs([lindex $stop_x $nearest] - $x)} {
        set nearest $stop
      }
    }
    set name strip$nearest
  }
  dict lappend groups $name $iterm
}

set tree_nets {}
set group_roots {}
dict for {name sinks} $groups {
  set x_sum 0.0
  set y_sum 0.0
  foreach iterm $sinks {
    set x_sum [expr {$x_sum + [iterm_x $iterm]}]
    set y_sum [expr {$y_sum + [lindex [$iterm getAvgXY] 2] / double($dbu)}]
  }
  set x [expr {$x_sum / [llength $sinks]}]
  set y [expr {$y_sum / [llength $sinks]}]

  # Nearest net of the two lowest trunk levels
  set best ""
  dict for {tap net} $tap_nets {
    set driver_x [iterm_x [$net getFirstOutput]]
    set gap [expr {abs($driver_x - $x)}]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $net $driver_x]
    }
  }
  lassign $best gap tap_net driver_x
  set group_net [clock_buffer clkgroup_$name $trunk_master $x $y $tap_net]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $group_net
  }
  lappend tree_nets $group_net
  dict set group_roots $name [$block findInst clkgroup_$name]
  puts [format "ring: group %s, %d sinks about x = %.0f um, hung on %s" $name [llength $sinks] $x [$tap_net getName]]
}

# Clock gates get trees of their own, and so does ctl_clk
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[$inst findITerm GCLK] getNet]
  }
}
lappend tree_nets [[$block findBTerm ctl_clk] getNet]
global_connect

clock_tree_synthesis -clk_nets [join [lmap net $tree_nets { $net getName }] " "] \
  -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable
detailed_placement -max_displacement {40 30}

# Long leaf nets
# In the third pass 98 register clock pins read over the 60 ps limit at the typical corner (worst 289 ps), at
# the gateway's egress entries: placement puts part of each entry's registers in the strip west of the east
# block (x = 945 to 1,000 um) and the rest in the block (about 1,080 um), and the builder's leaf nets there
# spanned 100 to 176 um with 5 to 8 sinks. Holding its clusters to 30 um across (-sink_clustering_max_diameter
# 30, -distance_between_buffers 60) left the same 22 leaf nets over 60 um in a trial. So the sinks of a leaf net
# longer than 60 um are cut into clusters at most 30 um across, each with a buffer of its own at its centre,
# driven from the leaf net; the units' balance below then counts the extra buffer. Most of those nets' sinks
# lay within 40 um of each other, with the builder's leaf buffer about 100 um away in the block: a leaf buffer
# more than 30 um from its sinks' centre moves there.
proc split_long_leaves {limit diameter} {
  global trunk_master
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$diameter * $dbu}]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks [lmap iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { set iterm } else { continue }
    }]
    if {[llength $sinks] < 2} {
      continue
    }
    set points [lmap iterm $sinks { lrange [$iterm getAvgXY] 1 2 }]
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span > $limit} {
      lappend leaves [list $net $sinks $points]
      continue
    }
    # A compact leaf whose buffer stands away from it: the buffer moves to the sinks' centre
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [$driver getAvgXY] ok dx dy
    if {abs($dx - $cx) + abs($dy - $cy) > $reach} {
      set buffer [$driver getInst]
      $buffer setLocation $cx $cy
      puts [format "ring: leaf buffer %s moved %.0f um to its %d sinks" [$buffer getName] \
        [expr {(abs($dx - $cx) + abs($dy - $cy)) / double($dbu)}] [llength $sinks]]
      incr ::leaf_moves
    }
  }
  set added 0
  foreach leaf $leaves {
    lassign $leaf net sinks points
    # Greedy in x: a cluster closes when the next sink lies over the diameter from its first one in x or
    # from its lowest or highest one in y
    set order [lsort -integer -indices -index 0 [lmap point $points { list [lindex $point 0] }]]
    set clusters {}
    set cluster {}
    foreach index $order {
      lassign [lindex $points $index] x y
      if {[llength $cluster]} {
        set first [lindex $points [lindex $cluster 0]]
        set cys [lmap member $cluster { lindex $points $member 1 }]
        if {$x - [lindex $first 0] > $reach || [tcl::mathfunc::max $y {*}$cys] - [tcl::mathfunc::min $y {*}$cys] > $reach} {
          lappend clusters $cluster
          set cluster {}
        }
      }
      lappend cluster $index
    }
    lappend clusters $cluster
    if {[llength $clusters] < 2} {
      continue
    }
    set part 0
    foreach cluster $clusters {
      set cx [expr {round([tcl::mathop::+ {*}[lmap member $cluster { lindex $points $member 0 }]] / double([llength $cluster]))}]
      set cy [expr {round([tcl::mathop::+ {*}[lmap member $cluster { lindex $points $member 1 }]] / double([llength $cluster]))}]
      set name clkleaf_[$net getName]_$part
      regsub -all {[^A-Za-z0-9_]} $name _ name
      set buffer [odb::dbInst_create $block $trunk_master $name]
      [$buffer findITerm A] connect $net
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      [$buffer findITerm Y] connect $output
      foreach member $cluster {
        set iterm [lindex $sinks $member]
        $iterm disconnect
        $iterm connect $output
      }
      $buffer setLocation $cx $cy
      $buffer setPlacementStatus PLACED
      incr part
      incr added
    }
    puts [format "ring: leaf net %s, %d sinks, cut into %d clusters" [$net getName] [llength $sinks] [llength $clusters]]
  }
  return $added
}
set ::leaf_moves 0
puts "ring: [split_long_leaves 60.0 30.0] leaf buffers added, $::leaf_moves moved"
detailed_placement -max_displacement {40 30}

# Balance
# The stops' port budgets count from the mean clock arrival at their own registers, which lies the stop's
# insertion delay behind its clk pin. The top's registers must arrive there too, so each group's root gets a
# chain of delay buffers ahead of it, next to its trunk net.
set ::clock_tree_built 1
read_sdc_strict $::env(RING_SDC)
estimate_parasitics -placement

source [file join [file dirname [info script]] latency.tcl]
source [file join [file dirname [info script]] clock_units.tcl]
set stop_latency [ring_stop_latency]

proc slow_arrival {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {1e12 * [dict get $times clk slow]}]
}

# A stop without a Liberty view has no timing arcs, so each pin is measured at its tap, 3 um away
set pin_sum 0.0
for {set stop 0} {$stop < 8} {incr stop} {
  set arrival [slow_arrival [get_pins clktrunk_tap$stop/Y]]
  puts [format "ring: u_stop%d clk tap at %.1f ps" $stop $arrival]
  set pin_sum [expr {$pin_sum + $arrival}]
}
set target [expr {$pin_sum / 8 + $stop_latency}]
puts [format "ring: stop insertion delay %.1f ps, so the stops' registers arrive at %.1f ps on average" $stop_latency $target]

# Delay buffers ahead of the input pins of a tree, all on one net, until the measure (a command that returns a
# slow arrival in ps) reaches the target. The chain stands beside the first pin's cell, so each delay buffer
# drives a short wire. Returns the measure before and after, and the number of buffers.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
proc delay_to {inputs measure target prefix} {
  global delay_master
  set block [ord::get_db_block]
  set mean [{*}$measure]
  set before $mean
  set added 0
  set step 0.0
  set location [[[lindex $inputs 0] getInst] getLocation]
  while {1} {
    set gap [expr {$target - $mean}]
    if {$gap < 0.6 * $step || ($step == 0.0 && $gap < 10.0)} {
      break
    }
    set count [expr {$step == 0.0 ? 1 : max(1, int(floor($gap / $step - 0.4)))}]
    set feed [[lindex $inputs 0] getNet]
    for {set index 0} {$index < $count} {incr index} {
      set delay_name ${prefix}_$added
      foreach input $inputs {
        $input disconnect
      }
      set delay [odb::dbInst_create $block $delay_master $delay_name]
      [$delay findITerm A] connect $feed
      set feed [odb::dbNet_create $block $delay_name]
      $feed setSigType CLOCK
      [$delay findITerm Y] connect $feed
      foreach input $inputs {
        $input connect $feed
      }
      $delay setLocation {*}$location
      $delay setPlacementStatus PLACED
      incr added
    }
    estimate_parasitics -placement
    set after [{*}$measure]
    set step [expr {($after - $before) / $added}]
    set mean $after
  }
  return [list $before $mean $added]
}

proc group_members {root} {
  set members [dict create]
  foreach input [root_inputs $root] {
    set members [dict merge $members [register_clocks [[[$input getInst] findITerm Y] getNet]]]
  }
  return $members
}

proc hang {inputs net} {
  foreach input $inputs {
    $input disconnect
    $input connect $net
  }
  estimate_parasitics -placement
}

# Units inside a group
# The builder makes one subtree for a group's plain registers and one through its clock gates, each gate with a
# tree of its own below it, and does not balance them. In the third pass the east group's gated registers spread
# from 881 to 1,039 ps at this stage (the NoC input and output registers, behind the two widest gates, latest),
# and balancing only the branches of one net left the port registers 150 ps after the ring's mean once routed.
# So every clock gate in a group, and every buffer whose subtree holds only plain registers, is a unit. A unit
# later than the group's median moves its input up the tree, one buffer at a time, until it is no longer late;
# then every unit gets delay buffers up to the latest. Units are found by tree_units (flow/ring/clock_units.tcl).

# Moves a unit's input one buffer up the tree, unless its net is one of the stop nets (the group's root and its
# clones). A buffer left without loads goes.
proc hoist {iterm stop_nets} {
  set net [$iterm getNet]
  if {[lsearch -exact $stop_nets [$net getName]] >= 0} {
    return 0
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    return 0
  }
  set parent [[$buffer findITerm A] getNet]
  if {$parent eq "NULL"} {
    return 0
  }
  $iterm disconnect
  $iterm connect $parent
  set left 0
  foreach other [$net getITerms] {
    if {[$other isInputSignal]} {
      incr left
    }
  }
  if {$left == 0} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  estimate_parasitics -placement
  return 1
}

dict for {name root} $group_roots {
  set stop_nets {}
  set units {}
  foreach input [root_inputs $root] {
    set net [[[$input getInst] findITerm Y] getNet]
    lappend stop_nets [$net getName]
    lappend units {*}[tree_units $net]
  }
  if {[llength $units] < 2} {
    continue
  }
  set member_sets [lmap iterm $units { unit_members $iterm }]
  set unit_list [lmap iterm $units { [$iterm getInst] getName }]
  set means [unit_means $member_sets]

  # Median register arrival
  set weighted {}
  foreach mean $means members $member_sets {
    lappend weighted [list $mean [dict size $members]]
  }
  set total [tcl::mathop::+ {*}[lmap entry $weighted { lindex $entry 1 }]]
  set running 0
  foreach entry [lsort -real -index 0 $weighted] {
    incr running [lindex $entry 1]
    if {2 * $running >= $total} {
      set reference [lindex $entry 0]
      break
    }
  }
  puts [format "ring: group %s, %d units from %.1f to %.1f ps, median %.1f ps" $name [llength $units] \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $reference]

  # A unit that moves up loads its new net, which can make others under that net late in turn, so the moves
  # repeat until no unit is late or none can move
  for {set round 0} {$round < 4} {incr round} {
    set moved 0
    set index 0
    foreach iterm $units members $member_sets mean $means {
      set moves 0
      set start $mean
      while {$mean > $reference + 10.0 && [hoist $iterm $stop_nets]} {
        set mean [group_mean $members]
        incr moves
      }
      if {$moves} {
        puts [format "ring: %s unit %s moved up %d buffers, %.1f to %.1f ps" $name [lindex $unit_list $index] $moves $start $mean]
        incr moved
      }
      incr index
    }
    set means [unit_means $member_sets]
    if {$moved == 0} {
      break
    }
  }
  set latest [tcl::mathfunc::max {*}$means]
  set index 0
  foreach iterm $units members $member_sets mean $means {
    if {$mean < $latest - 8.0} {
      lassign [delay_to [list $iterm] [list group_mean $members] $latest clkbalance_${name}_$index] before after added
      puts [format "ring: %s unit %s, %d registers from %.1f to %.1f ps with %d delay buffers" $name \
        [lindex $unit_list $index] [dict size $members] $before $after $added]
    }
    incr index
  }
  set means [unit_means $member_sets]
  puts [format "ring: group %s units now from %.1f to %.1f ps" $name [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}

# A group whose own tree is deeper than the stop's moves up the trunk, to the nearest trunk net that brings it
# within 40 ps under the target and 15 ps over it, measured. A far net would leave the group on a long
# unbuffered wire whose delay does not scale with the cells' between corners: hung 414 um from its net, the east
# group arrived with the others at the slow corner and 90 ps after them at the fast one, and hold repair ran out
# of buffers. So only trunk nets within 200 um are tried: once the east group had grown to 2,034 registers, the
# first net within the window lay 397 um away.
set raise 0.0
set trunk_arrivals {}
foreach net [$block getNets] {
  if {[string match clktrunk_* [$net getName]]} {
    set driver [$net getFirstOutput]
    dict set trunk_arrivals [$net getName] [list [slow_arrival [get_pins [[$driver getInst] getName]/Y]] [iterm_x $driver]]
    puts [format "ring: trunk net %s at %.1f ps, x = %.0f um" [$net getName] {*}[dict get $trunk_arrivals [$net getName]]]
  }
}

dict for {name root} $group_roots {
  set members [group_members $root]
  if {[dict size $members] == 0 || $name eq "answer"} {
    continue
  }
  set inputs [root_inputs $root]
  set mean [group_mean $members]
  set hang_net [[lindex $inputs 0] getNet]
  if {$mean <= $target + 10.0} {
    continue
  }
  set root_x [iterm_x [lindex $inputs 0]]
  set ranked {}
  dict for {net_name entry} $trunk_arrivals {
    lassign $entry arrival driver_x
    set distance [expr {abs($driver_x - $root_x)}]
    if {$net_name ne [$hang_net getName] && $distance <= 200.0 &&
        $arrival < [lindex [dict get $trunk_arrivals [$hang_net getName]] 0]} {
      lappend ranked [list $distance $net_name]
    }
  }
  # The first net that lands the group within 40 ps under the target and 15 over it wins. Failing that, the
  # net that overshoots least, and the stops' taps are raised to meet it, since delay buffers can only add.
  set best [list $mean [$hang_net getName]]
  foreach entry [lsort -real -index 0 $ranked] {
    set net_name [lindex $entry 1]
    hang $inputs [$block findNet $net_name]
    set tried [group_mean $members]
    puts [format "ring: group %s on %s, %.0f um away: %.1f ps" $name $net_name [lindex $entry 0] $tried]
    if {$tried <= $target + 15.0 && $tried >= $target - 40.0} {
      set best [list $tried $net_name]
      break
    }
    if {$tried >= $target - 40.0 && $tried < [lindex $best 0]} {
      set best [list $tried $net_name]
    }
  }
  hang $inputs [$block findNet [lindex $best 1]]
  set mean [group_mean $members]
  puts [format "ring: group %s hung on %s, %.1f ps" $name [lindex $best 1] $mean]
  if {$mean > $target + 15.0} {
    set raise [expr {max($raise, $mean - $target)}]
  }
}

# Raise
# A group that arrives late on every trunk net within 200 um sets the target for everything else: each stop's
# tap gets delay buffers ahead of it, so the stops' registers arrive with that group. Every tap is brought to
# the same arrival, since the groups hung on some taps load them: in the trial of this tree, raising each tap by
# the same amount left stop 7's tap 37 ps after stop 5's.
set target [expr {$target + $raise}]
for {set stop 0} {$stop < 8} {incr stop} {
  set tap [$block findInst clktrunk_tap$stop]
  set tap_pin [get_pins clktrunk_tap$stop/Y]
  lassign [delay_to [list [$tap findITerm A]] [list slow_arrival $tap_pin] [expr {$target - $stop_latency}] \
    clkdelay_tap$stop] before after added
  puts [format "ring: u_stop%d tap from %.1f to %.1f ps with %d delay buffers" $stop $before $after $added]
}
puts [format "ring: stops' registers raised by %.1f ps to %.1f ps" $raise $target]

# Delay
# The root and each of its clones get a chain of their own, beside them: in the third pass one chain served
# both of the answer group's roots, and its last BUFx2 drove the clone 223 um away at 597 ps of slew.
dict for {name root} $group_roots {
  set group_target $target
  if {$name eq "answer"} {
    set group_target [expr {$target + $answer_skew}]
  }
  set index 0
  foreach input [root_inputs $root] {
    set members [register_clocks [[[$input getInst] findITerm Y] getNet]]
    if {[dict size $members] == 0} {
      continue
    }
    set prefix [expr {$index == 0 ? "clkdelay_$name" : "clkdelay_${name}_clone$index"}]
    lassign [delay_to [list $input] [list group_mean $members] $group_target $prefix] before mean added
    puts [format "ring: group %s, %s, %d registers from %.1f to %.1f ps with %d delay buffers, target %.1f ps" $name \
      [[$input getInst] getName] [dict size $members] $before $mean $added $group_target]
    incr index
  }
}
global_connect
detailed_placement -max_displacement {40 30}
check_placement -verbose
estimate_parasitics -placement

# Clock arrival at the end
puts [format "ring: mean register arrival %.1f ps against %.1f ps for the stops' registers" [mean_clock_arrival clk slow] $target]
report_clock_skew
write_db $::env(RING_OUT)
