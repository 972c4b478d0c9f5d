# Clock tree units of the ring top, used by both the clock tree stage and the clock ECO on the routed database

# Registers' clock pins are measured by clock_arrival from /opt/signoff/sdc.tcl, which the SDC sources.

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
      if {[regexp {^(SDF|DFF|DLL)} [$master getName]]} {
        dict set found [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] 1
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

proc group_mean {members} {
  lassign [::clock_arrival::measure clk] clock pins means
  set sum 0.0
  set count 0
  dict for {pin corners} $pins {
    if {[dict exists $members [get_full_name $pin]]} {
      set sum [expr {$sum + [dict get $corners slow]}]
      incr count
    }
  }
  return [expr {1e12 * $sum / $count}]
}

# The tree builder may clone a group's root buffer (clone_N_clkgroup_NAME) onto the root's input net. A clone
# must follow its root up the trunk and through the delay chain: left on the first tap, the answer group's
# clone clocked the response flag 200 ps before the rest of its group.
proc root_inputs {root} {
  set inputs [list [$root findITerm A]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "clone_*_[$root getName]" [$inst getName]]} {
      lappend inputs [$inst findITerm A]
    }
  }
  return $inputs
}

# Units of a clock tree: every clock gate, and every buffer whose subtree holds only plain registers
proc subtree_has_gate {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {[string match BUF* $master]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [subtree_has_gate [$output getNet]]} {
        return 1
      }
    }
  }
  return 0
}

# The input pins of a net's units
proc tree_units {net} {
  set units {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend units $iterm
    } elseif {[string match BUF* $master]} {
      # The builder's dummy loads are buffers without an output net
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      if {[subtree_has_gate [$output getNet]]} {
        lappend units {*}[tree_units [$output getNet]]
      } else {
        lappend units $iterm
      }
    }
  }
  return $units
}

proc unit_members {iterm} {
  return [register_clocks [[[$iterm getInst] getFirstOutput] getNet]]
}

# Means of several member sets from one measurement
proc unit_means {member_sets} {
  lassign [::clock_arrival::measure clk] clock pins means
  set sums [lrepeat [llength $member_sets] 0.0]
  set counts [lrepeat [llength $member_sets] 0]
  dict for {pin corners} $pins {
    set name [get_full_name $pin]
    set index 0
    foreach members $member_sets {
      if {[dict exists $members $name]} {
        lset sums $index [expr {[lindex $sums $index] + [dict get $corners slow]}]
        lset counts $index [expr {[lindex $counts $index] + 1}]
      }
      incr index
    }
  }
  return [lmap sum $sums count $counts { expr {$count ? 1e12 * $sum / $count : 0.0} }]
}
