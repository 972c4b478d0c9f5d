#!/bin/sh
# Flat setup and hold of hwq_ring with the stop netlist in u_stop0 to u_stop7 \
exec env CHECK_SCRIPT="$0" CHECK_ARGS="$*" sta -no_init -no_splash -exit "$0"

set root [file dirname [file dirname [file normalize [info script]]]]
if {[info exists env(FLOW_HOME)]} {
  set platform $env(FLOW_HOME)/platforms/asap7
} else {
  set platform /opt/orfs/flow/platforms/asap7
}
set modes {func mbist shift}
set stops {u_stop0 u_stop1 u_stop2 u_stop3 u_stop4 u_stop5 u_stop6 u_stop7}

proc abort {text} {
  puts "ERROR: $text"
  exit 1
}

proc require_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    abort "$what: cannot read '$path'"
  }
}

# Command line
proc parse_arguments {defaults {repeated {}} {flags {}}} {
  set options $defaults
  foreach name $repeated {
    dict set options $name {}
  }
  foreach name $flags {
    dict set options $name 0
  }
  set words {}
  if {[info exists ::env(CHECK_ARGS)]} {
    set words [regexp -all -inline {\S+} $::env(CHECK_ARGS)]
  }
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    set name [string range $word 1 end]
    if {[string index $word 0] ne "-" || ![dict exists $options $name]} {
      abort "unknown argument '$word', expected one of: -[join [dict keys $options] { -}]"
    }
    if {$name in $flags} {
      dict set options $name 1
      continue
    }
    incr i
    if {$i >= [llength $words]} {
      abort "$word needs a value"
    }
    if {$name in $repeated} {
      dict lappend options $name [lindex $words $i]
    } else {
      dict set options $name [lindex $words $i]
    }
  }
  return $options
}

# Kit Liberty by corner
# The register file has a typical view only, so it serves both corners under
# the derate set in load_timing.
proc kit_liberty {corner} {
  if {![dict exists {slow SS fast FF} $corner]} {
    abort "corner '$corner' is neither slow nor fast"
  }
  set tag [dict get {slow SS fast FF} $corner]
  set files {}
  foreach vt {LVT RVT SLVT} {
    lappend files asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    lappend files asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    lappend files asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    lappend files asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    lappend files asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  }
  lappend files fakeregfile_128x64.lib
  return [lmap file $files {file join $::platform lib NLDM $file}]
}

# Clock uncertainty from a signoff limits file
# Returns {pattern hold_ns setup_ns} for each [[timing.clock]] entry of the
# mode, in file order, since the first entry that matches a clock binds.
proc clock_limits {file mode} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set tables {}
  set table ""
  set entry {}
  foreach line [split $text \n] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {[regexp {^\[\[?([^\]]+)\]\]?$} $line -> name]} {
      if {$table eq "timing.clock"} {
        lappend tables $entry
      }
      set table $name
      set entry {}
    } elseif {$table eq "timing.clock" && [regexp {^(\w+)\s*=\s*(.+)$} $line -> key value]} {
      dict set entry $key [regexp -all -inline {[^\s\[\],\"]+} $value]
    }
  }
  if {$table eq "timing.clock"} {
    lappend tables $entry
  }
  set limits {}
  foreach entry $tables {
    if {![dict exists $entry name] || ![dict exists $entry uncertainty_ns]} {
      continue
    }
    if {[dict exists $entry modes] && $mode ni [dict get $entry modes]} {
      continue
    }
    lassign [dict get $entry uncertainty_ns] hold setup
    if {![string is double -strict $hold] || ![string is double -strict $setup]} {
      abort "$file: cannot read uncertainty_ns of clock [dict get $entry name]"
    }
    lappend limits [list [dict get $entry name] $hold $setup]
  }
  if {![llength $limits]} {
    abort "$file: no [[timing.clock]] uncertainty applies to mode $mode"
  }
  return $limits
}

proc from_ns {value} {
  return [sta::time_sta_ui [expr {$value * 1e-9}]]
}

# Text printed by an STA report, for parsing
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

# Annotation of every loaded net
# A driver without a load (an unused input bit) has no net in the SPEF and
# is let pass.
proc check_annotation {} {
  set text [captured {report_parasitic_annotation -report_unannotated}]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    abort "cannot read the parasitic annotation report:\n$text"
  }
  set section ""
  set missing {}
  set partly {}
  set abutted_count 0
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} {
      continue
    }
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    if {$section eq "partially"} {
      if {[abutted $name]} {
        incr abutted_count
      } else {
        lappend partly $name
      }
      continue
    }
    set object [get_ports -quiet $name]
    if {![llength $object]} {
      set object [get_pins -quiet $name]
    }
    if {![llength $object]} {
      abort "parasitic annotation names an unknown driver $name"
    }
    if {[llength [get_fanout -from $object -flat -pin_levels 1]] > 1} {
      lappend missing $name
    }
  }
  if {[llength $missing] != 0 || [llength $partly] != 0 || $partial != [llength $partly] + $abutted_count} {
    abort "parasitics missing on [llength $missing] loaded nets ([lrange $missing 0 4]) and partly on $partial ([lrange $partly 0 4])"
  }
  set unloaded [expr {$unannotated - [llength $missing]}]
  puts "parasitics: every loaded net annotated ($unloaded drivers without load have none)"
  if {$abutted_count} {
    puts "parasitics: $abutted_count nets join a top port straight to a stop pin beneath it, annotated inside the stop only"
  }
}

# A net annotated only in part is whole when it joins a top port straight to
# a stop pin: the client ports lie on the stop pins that they serve, so the
# top's part has no wire and only the stop's SPEF describes it. Such a driver
# is a top port whose every load lies in one stop, or a pin in a stop whose
# every load outside that stop is a top port.
proc abutted {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    set loads [get_fanout -from $port -flat -pin_levels 1]
    set stops {}
    foreach load $loads {
      set load_name [get_full_name $load]
      if {$load_name eq $name} {
        continue
      }
      if {![regexp {^(u_stop[0-7])/} $load_name -> stop]} {
        return 0
      }
      dict set stops $stop 1
    }
    return [expr {[dict size $stops] == 1}]
  }
  if {![regexp {^(u_stop[0-7])/} $name -> stop]} {
    return 0
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    return 0
  }
  set outside 0
  foreach load [get_fanout -from $pin -flat -pin_levels 1] {
    set load_name [get_full_name $load]
    if {[string match "$stop/*" $load_name]} {
      continue
    }
    if {![llength [get_ports -quiet $load_name]]} {
      return 0
    }
    incr outside
  }
  return [expr {$outside > 0}]
}

proc level_of {pin_name} {
  if {[regexp {^(u_stop[0-7])/} $pin_name -> stop]} {
    return $stop
  }
  return top
}

# Design loading, shared by the other checks
# Without a ring netlist the stop is timed alone.
proc load_design {options} {
  load_netlists $options
  load_timing $options
}

proc load_netlists {options} {
  set corner [dict get $options corner]
  if {[dict get $options mode] ni [list "" {*}$::modes]} {
    abort "mode '[dict get $options mode]' is not one of $::modes"
  }
  set ring [dict get $options ring]
  set stop [dict get $options stop]
  set design [expr {$ring eq "" ? "hwq_stop" : "hwq_ring"}]
  sta::set_thread_count [dict get $options threads]

  # Netlists
  require_file $stop "stop netlist (-stop)"
  set netlists [list $stop]
  if {$design eq "hwq_ring"} {
    require_file $ring "ring netlist (-ring)"
    lappend netlists $ring
  }

  # Liberty
  set liberty [dict get $options liberty]
  if {![llength $liberty]} {
    set liberty [kit_liberty $corner]
  }
  foreach file $liberty {
    require_file $file "Liberty"
    read_liberty $file
  }
  if {![llength [get_lib_cells -quiet */fakeregfile_128x64]]} {
    abort "no Liberty view of fakeregfile_128x64 among the Liberty files"
  }

  foreach file $netlists {
    read_verilog $file
  }
  if {[catch {link_design $design} message]} {
    abort "cannot link $design: $message"
  }

  # Leaves without a timing model
  # Taps, fillers and decaps have none and carry no signal.
  set missing {}
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
      continue
    }
    if {[get_property $cell liberty_cell] ne "NULL"} {
      continue
    }
    set reference [get_property $cell ref_name]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $reference]} {
      dict incr missing $reference
    }
  }
  if {[dict size $missing]} {
    abort "cells without a timing model or netlist: $missing"
  }
  if {$design eq "hwq_ring"} {
    foreach instance $::stops {
      set cell [get_cells -quiet $instance]
      if {![llength $cell] || [get_property $cell ref_name] ne "hwq_stop"} {
        abort "$ring has no hwq_stop instance $instance"
      }
    }
  }
  puts "design: $design from [join $netlists {, }], [llength [get_cells -hierarchical *]] instances"
  puts "corner: $corner, [llength $liberty] Liberty files"
  set ::design $design
}

# Parasitics, constraints, derates and uncertainty of one mode
proc load_timing {options} {
  set mode [dict get $options mode]
  if {$mode ni $::modes} {
    abort "mode '$mode' is not one of $::modes"
  }
  set design $::design

  # Parasitics
  set spef_files {}
  foreach value [dict get $options stop_spef] {
    if {[regexp {^(u_stop[0-7])=(.*)$} $value -> instance file]} {
      dict set spef_files $instance $file
    } else {
      foreach instance $::stops {
        if {![dict exists $spef_files $instance]} {
          dict set spef_files $instance $value
        }
      }
    }
  }
  if {[dict get $options no_parasitics]} {
    if {[dict size $spef_files] || [dict get $options ring_spef] ne ""} {
      abort "-no_parasitics given together with SPEF files"
    }
    set parasitics 0
  } elseif {$design eq "hwq_stop"} {
    if {[dict get $options ring_spef] ne ""} {
      abort "-ring_spef given without a ring netlist"
    }
    set file [lindex [dict get $options stop_spef] 0]
    if {[llength [dict get $options stop_spef]] != 1 || [string match u_stop* $file]} {
      abort "the stop alone needs exactly one -stop_spef FILE"
    }
    require_file $file "stop SPEF"
    read_spef $file
    puts "parasitics: $file"
    set parasitics 1
  } else {
    foreach instance $::stops {
      if {![dict exists $spef_files $instance]} {
        abort "$instance: no SPEF given (-stop_spef FILE or -stop_spef $instance=FILE)"
      }
      require_file [dict get $spef_files $instance] "$instance SPEF"
    }
    require_file [dict get $options ring_spef] "ring SPEF (-ring_spef)"
    # The top's SPEF goes first. OpenSTA joins a stop's networks to the
    # boundary nets only when the top's side is already there. Read the other
    # way round, every boundary net keeps one side only.
    read_spef [dict get $options ring_spef]
    foreach instance $::stops {
      read_spef -path $instance [dict get $spef_files $instance]
    }
    set users {}
    dict for {instance file} $spef_files {
      dict lappend users $file $instance
    }
    puts "parasitics: [dict get $options ring_spef] for the top"
    dict for {file instances} $users {
      puts "parasitics: $file for [join $instances {, }]"
    }
    set parasitics 1
  }
  if {$parasitics} {
    check_annotation
  } else {
    puts "parasitics: NONE, timed without wire delays. These figures are no sign-off result."
  }

  # Constraints
  # With propagated clocks the tree counts as built, and the SDC's port
  # budgets follow the mean clock arrival as they do in signoff. A placed
  # design has no tree and needs -clocks ideal, even with estimated SPEF.
  set clocks [dict get $options clocks]
  if {$clocks eq ""} {
    set clocks [expr {$parasitics ? "propagated" : "ideal"}]
  }
  if {$clocks ni {ideal propagated}} {
    abort "-clocks is ideal or propagated, not '$clocks'"
  }
  set sdc [dict get $options sdc]
  if {![llength $sdc]} {
    set sdc [list $::root/flow/sdc/${design}_$mode.sdc $::root/flow/sdc/${design}_ports.sdc]
    # The stop's sign-off holds scan_en at 0 in the functional and MBIST modes, as the top does
    if {$design eq "hwq_stop" && $mode in {func mbist}} {
      set sdc [linsert $sdc 1 $::root/flow/sdc/hwq_stop_mission.sdc]
    }
  }
  foreach file $sdc {
    require_file $file "SDC"
  }
  if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
  }
  source $::root/flow/common/constraints.tcl
  if {[catch {read_sdc_strict $sdc} message]} {
    abort "SDC: $message"
  }
  if {![llength [all_clocks]]} {
    abort "SDC: no clock is defined in [join $sdc {, }]"
  }
  puts "constraints: [join $sdc {, }]"
  set ::sdc_files $sdc

  # OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
  # would leave every gated register and macro untimed in shift. Lift that
  # one case value, so both values of scan_mode are timed.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_mode]
    puts "constraints: scan_mode left free in shift, so the gated clocks reach their registers"
  }

  # On-chip variation, 5% on cells and nets, 10% on the typical-only macro
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  set macro [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -early 0.90 -cell_delay $macro
  set_timing_derate -late 1.10 -cell_delay $macro

  # Uncertainty from the specification's limits
  set limits_file [dict get $options limits]
  if {$limits_file eq ""} {
    set limits_file $::root/signoff/$design.limits.toml
  }
  require_file $limits_file "limits"
  set limits [clock_limits $limits_file $mode]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set found 0
    foreach entry $limits {
      lassign $entry pattern hold setup
      if {[string match $pattern $name]} {
        set_clock_uncertainty -setup [from_ns $setup] $clock
        set_clock_uncertainty -hold [from_ns $hold] $clock
        puts [format "clock %s: period %.0f ps, uncertainty setup %.0f ps, hold %.0f ps" \
          $name [get_property $clock period] [from_ns $setup] [from_ns $hold]]
        set found 1
        break
      }
    }
    if {!$found} {
      abort "$limits_file gives no uncertainty for clock $name in mode $mode"
    }
  }

  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  }
  puts "clocks: $clocks"
  set ::parasitics $parasitics
  set ::clock_mode $clocks
}

# Options of every timing check
proc design_options {} {
  return {
    mode "" corner slow ring "" stop "" ring_spef "" limits "" clocks "" threads 2
  }
}

proc design_repeated {} {
  return {stop_spef sdc liberty}
}

# The other checks source this file for its procedures and stop here
if {![info exists env(CHECK_SCRIPT)]
    || [file normalize $env(CHECK_SCRIPT)] ne [file normalize [info script]]} {
  return
}

set options [parse_arguments [dict merge [design_options] {paths 10}] [design_repeated] no_parasitics]
foreach name {mode corner ring stop} {
  if {[dict get $options $name] eq ""} {
    abort "-$name is required"
  }
}
load_design $options
set mode [dict get $options mode]
set corner [dict get $options corner]

# Whole design
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
set setup_count [sta::endpoint_violation_count max]
set hold_count [sta::endpoint_violation_count min]
puts ""
puts "Flat slack, $mode at $corner"
puts [format "  %-6s %10s %12s %10s" check "WNS (ps)" "TNS (ps)" endpoints]
puts [format "  %-6s %10.1f %12.1f %10d" setup $setup_wns $setup_tns $setup_count]
puts [format "  %-6s %10.1f %12.1f %10d" hold $hold_wns $hold_tns $hold_count]
foreach {side check} {max setup min hold} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path ne ""} {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "  worst %s: %.1f ps, %s -> %s" $check [get_property $path slack] $start $end]
  }
}

# Boundary pins of every stop, clock pin aside
set boundary {}
foreach stop $stops {
  foreach direction {input output} {
    set pins {}
    foreach pin [get_pins -of_objects [get_cells $stop] -filter "direction == $direction"] {
      if {[get_full_name $pin] ne "$stop/clk"} {
        lappend pins $pin
      }
    }
    dict set boundary $stop $direction $pins
  }
}

# Worst slack of the paths through a set of pins. A pin's own slack property
# gave -843 to -2,137 ps here, far below the run's worst path: it does not
# keep the exceptions that pass through the stops' pins (the scan inputs'
# false paths, the configuration requests' multicycle), so each stop gets a
# path search of its own, which does.
proc worst_through {pins side} {
  set worst ""
  foreach path [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$slack ne "INF" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc slack_text {slack} {
  return [expr {$slack eq "" ? "untimed" : [format %.1f $slack]}]
}

puts ""
puts "Stop boundaries, worst slack (ps) of paths into and out of each stop"
puts [format "  %-8s %10s %10s %10s %10s" stop "setup in" "setup out" "hold in" "hold out"]
foreach stop $stops {
  set row {}
  foreach side {max min} {
    foreach direction {input output} {
      lappend row [slack_text [worst_through [dict get $boundary $stop $direction] $side]]
    }
  }
  puts [format "  %-8s %10s %10s %10s %10s" $stop {*}$row]
}

# Worst crossing paths
set all_boundary {}
foreach stop $stops {
  lappend all_boundary {*}[dict get $boundary $stop input] {*}[dict get $boundary $stop output]
}
set count [dict get $options paths]
foreach {side check} {max setup min hold} {
  set rows {}
  set paths [find_timing_paths -through $all_boundary -path_delay $side \
    -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  foreach path [lrange $paths 0 [expr {$count - 1}]] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    lappend rows [format "  %9.1f  %-18s %s -> %s" [get_property $path slack] \
      "[level_of $start] -> [level_of $end]" $start $end]
  }
  puts ""
  puts "Worst $check paths across stop boundaries"
  puts [format "  %9s  %-18s %s" "slack" "levels" "startpoint -> endpoint"]
  puts [join $rows \n]
  if {[llength $paths]} {
    puts ""
    report_checks -through $all_boundary -path_delay $side -group_path_count 1 -sort_by_slack \
      -format full_clock_expanded -fields {slew cap fanout hier} -digits 1
  }
}

# Verdict
set failures {}
if {$setup_wns < 0} {
  lappend failures [format "setup %.1f ps at %d endpoints" $setup_wns $setup_count]
}
if {$hold_wns < 0} {
  lappend failures [format "hold %.1f ps at %d endpoints" $hold_wns $hold_count]
}
set note [expr {$parasitics ? "" : ", WITHOUT parasitics"}]
puts ""
if {[llength $failures]} {
  puts "flat_timing $mode $corner: FAIL$note, [join $failures {, }]"
  exit 1
}
puts [format "flat_timing %s %s: PASS%s, setup %.1f ps, hold %.1f ps" $mode $corner $note $setup_wns $hold_wns]
