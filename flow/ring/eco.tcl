# Repair steps shared by the top's route ECO and route fix, on extracted wires

# OpenSTA reads the text of an exception command called from a procedure as a list, so the object queries
# stand apart from those commands.

# Setup by sizing alone, in the MBIST mode too (bist_mode free, as in the tree and global route stages). A
# buffer's new nets have no parasitics in the SPEF, so a buffer placed here would be timed on an estimate at
# best (the route ECO loads one, flow/ring/route_eco.tcl) and on a free wire in the route fix: the
# ninth pass's route ECO put a BUFx2 on 167 um of wire (37.4 fF, 249 ps of slew into u_cfg_bus.stop_select[2]),
# and setup then missed by 195.8 ps at sign-off (runs/ring_pass9.rst).
#
# rst_n into the stops: the stop's Liberty view folds the clock latency of its reset synchronizer (about
# 300 ps) into the setup arc of its rst_n pin (-230 ps at the slow corner), which -ignore_clock_latency does
# not take back. The eighth pass read +246.2 ps here and -55.8 ps in flat timing, so this repair aims at
# 1,000 ps less that latency and 20 ps of margin.
proc eco_size_setup {} {
  set bist_pin [get_ports bist_mode]
  set reset_pin [get_ports rst_n]
  set stop_resets [get_pins u_stop*/rst_n]
  set_max_delay 680 -ignore_clock_latency -from $reset_pin -to $stop_resets
  unset_case_analysis $bist_pin
  repair_timing -setup -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
  set_case_analysis 0 $bist_pin
  report_checks -path_delay max -from $reset_pin -to $stop_resets -format end -group_path_count 8
  set_max_delay 1000 -ignore_clock_latency -from $reset_pin -to $stop_resets
}

# Only new and resized cells move while legalizing; returns their names
proc eco_place_changed {before} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend changed $name
    }
  }
  detailed_placement -max_displacement {40 30}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  return $changed
}

proc eco_report {stage label} {
  puts [format "ring %s: %s, setup %.1f ps, tns %.1f ps, hold %.1f ps, %d pins over the slew limit" $stage $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count]]
}

# The router can stop with DRT-1231 on a pin left without an access point beside a new or moved cell, on a
# net that kept its wires: the ninth pass's route ECO first stopped so in the router's third
# iteration (u_gateway.u_ingress.g_handle[7].size_q[0] D). Each such stop takes the wires of signal nets
# around that pin and the router starts again, up to eight times; any other error ends the stage.
proc eco_detailed_route {stage report} {
  set block [ord::get_db_block]
  set attempts 0
  set stops_at [dict create]
  while 1 {
    # The error's message is only its code, so the router's log is read for the pin
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter 30 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    incr attempts
    if {$message ne "DRT-1231" || ![regexp {Pin (\S+)/(\S+) does not have access point} $log -> inst_name pin_name]} {
      error "ring $stage: router stopped: $message"
    }
    if {$attempts > 8} {
      error "ring $stage: router stopped with DRT-1231 $attempts times, last at $inst_name/$pin_name"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "ring $stage: DRT-1231 names no instance $inst_name"
    }
    # The first stop at a cell takes its own nets' wires; a second one at the same cell takes those of every
    # cell within 5 um of it too
    dict incr stops_at $inst_name
    set cells [list $inst]
    if {[dict get $stops_at $inst_name] > 1} {
      set box [$inst getBBox]
      set reach [expr {5 * [$block getDbUnitsPerMicron]}]
      set x0 [expr {[$box xMin] - $reach}]
      set x1 [expr {[$box xMax] + $reach}]
      set y0 [expr {[$box yMin] - $reach}]
      set y1 [expr {[$box yMax] + $reach}]
      foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] >= $x0 && [$other_box xMin] <= $x1 && [$other_box yMax] >= $y0 && [$other_box yMin] <= $y1 &&
            ![[$other getMaster] isBlock]} {
          lappend cells $other
        }
      }
    }
    set cleared 0
    foreach cell $cells {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
    }
    puts "ring $stage: router stopped at $inst_name/$pin_name without an access point; $cleared nets of\
      [llength $cells] cells lose their wires, and the router starts again (attempt [expr {$attempts + 1}])"
  }
}

# Before the router runs again, every routed signal and clock net loses its wires, and the router routes the
# whole design from the guides, as the detailed route stage does. Started on a routed database, where the nets
# that no change touched kept their wires, the router of the fourteenth build's route ECO ran every iteration
# over the whole design all the same (a first iteration of about 20 minutes), and after its fifth it made no
# change: 1,727 violations stood for 25 iterations of 0 s, 756 of them on clock nets that no change had touched
# and that the detailed route had left clean (runs/ring_pass15.rst); the ninth pass's ended at 1,650 the same
# way. The detailed route stage, from the guides alone, converged to 0 in 10 iterations on the same build.
proc eco_clear_wires {stage} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "ring $stage: $cleared routed nets lose their wires, and the router routes the design from the guides"
}
