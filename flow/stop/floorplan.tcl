# Stop floorplan: die, rows, macro row, keep-outs and pins

source flow/stop/setup.tcl
source flow/common/report.tcl
source flow/common/scan.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef

set build $::env(STOP_BUILD)
read_verilog $build/1_synth.v
link_design hwq_stop

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Area to place. The scan stage swaps every plain flop for its scan twin, so
# count those at the twin's size now.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    continue
  }
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Die at 53% utilization, shaped so that eight stops in a row, with the top's
# 4 um channels, 10 um west column, 50 um east block and 15 um south strip,
# make the fabric strip of 11:1. The search starts from a 40 um logic band.
# The south margin of four rows puts the macros' M4 pins on M4 tracks
# (0.024 um past a multiple of 0.048).
set row_height 0.27
set site_width 0.054
set macro_master [[lindex $macros 0] getMaster]
set macro_width [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]
set utilization 0.53
set margin_south 1.08
set margin_other 0.54
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set rows [expr {int(ceil(($macro_height + 40.0) / $row_height))}]
while 1 {
  set core_height [expr {$rows * $row_height}]
  set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
  set die_width [expr {$core_width + 2 * $margin_other}]
  set die_height [expr {$core_height + $margin_south + $margin_other}]
  if {(8 * $die_width + 7 * 4.0 + 10.0 + 50.0) / ($die_height + 15.0) <= 11.0} {
    break
  }
  incr rows
}
set core_x0 $margin_other
set core_y0 $margin_south
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

puts [format "Standard cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, logic band %.1f um" \
  $cell_area $macro_area $die_width $die_height [expr {$core_height - $macro_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# Macro row: one facing pair per bank, each in a quarter of the core width.
# R180 and MX put the read data pins at the top of the macro, next to the
# logic band, and face each pair's pins into its 12 um channel.
set channel 12.0
set pair_width [expr {2 * $macro_width + $channel}]
set slot_width [expr {$core_width / 4}]
foreach inst $macros {
  if {![regexp {u_bank(\d)\.u_sram(\d)\.} [$inst getName] -> bank half]} {
    error "[$inst getName] is not a bank macro"
  }
  set pair_x [expr {$core_x0 + $bank * $slot_width + ($slot_width - $pair_width) / 2}]
  if {$half == 0} {
    set x [snap $pair_x $site_width]
    set orient R180
  } else {
    set x [snap [expr {$pair_x + $macro_width + $channel}] $site_width]
    set orient MX
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($core_y0 * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Keep-out: no rows within 2 um of a macro
set halo 2.0
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 2.0

# Pins, spread on their layer's tracks from one end of a span to the other
proc place_pin_row {names layer side from to} {
  set die [[ord::get_db_block] getDieArea]
  set step [expr {($to - $from) / max(1, [llength $names] - 1)}]
  set step [expr {floor($step / 0.048) * 0.048}]
  set position $from
  foreach name $names {
    switch $side {
      north { set location [list $position [expr {[microns [$die yMax]] - 0.12}]] ; set size {0.024 0.24} }
      south { set location [list $position 0.12] ; set size {0.024 0.24} }
      west  { set location [list 0.12 $position] ; set size {0.24 0.024} }
      east  { set location [list [expr {[microns [$die xMax]] - 0.12}] $position] ; set size {0.24 0.024} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# M4 tracks (in y) and M5 tracks (in x) both lie at 0.012 + 0.048 n
proc on_track {value} {
  return [expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}]
}

# Client port on the north edge, write channel west, read channel east
set write_pins [concat client_wr_valid client_wr_ready [bus client_wr_queue 5] [bus client_wr_data 128]]
set read_pins [concat client_rd_valid client_rd_ready [bus client_rd_queue 5] \
  client_rsp_valid client_rsp_ready client_rsp_empty [bus client_rsp_data 128]]
set middle [expr {($core_x0 + $core_x1) / 2}]
place_pin_row $write_pins M5 north [on_track [expr {$core_x0 + 1}]] [on_track [expr {$middle - 1}]]
place_pin_row $read_pins M5 north [on_track [expr {$middle + 1}]] [on_track [expr {$core_x1 - 1}]]

# Ring bit n enters and leaves at the same height, so the wires between
# abutted stops run straight. The span is centred in the logic band.
set band_middle [expr {($core_y0 + $macro_height + $halo + $core_y1) / 2}]
set ring_pitch 0.24
set ring_bottom [on_track [expr {$band_middle - 80 * $ring_pitch}]]
set ring_top [expr {$ring_bottom + 159 * $ring_pitch}]
place_pin_row [bus ring_in_flit 160] M4 west $ring_bottom $ring_top
place_pin_row [bus ring_out_flit 160] M4 east $ring_bottom $ring_top

# South edge: clock in the middle, where the top's trunk taps it, the
# configuration bus west of it, reset, identity, MBIST and scan east of it
place_pin_row clk M5 south [on_track $middle] [on_track $middle]
set configuration_pins [concat cfg_req_valid cfg_req_write [bus cfg_req_addr 12] [bus cfg_req_wdata 32] \
  cfg_rsp_valid [bus cfg_rsp_rdata 32]]
set test_pins [concat rst_n [bus stop_id 3] bist_mode bist_cmd_valid bist_cmd_write bist_cmd_read \
  bist_cmd_clear [bus bist_cmd_addr 7] bist_cmd_data bist_cmd_expect scan_mode scan_en \
  [bus scan_in 8] [bus scan_out 8]]
place_pin_row $configuration_pins M5 south [on_track [expr {$core_x0 + 1}]] [on_track [expr {$middle - 2}]]
place_pin_row $test_pins M5 south [on_track [expr {$middle + 2}]] [on_track [expr {$core_x1 - 1}]]

# Every port must have been placed by name above
foreach bterm [$block getBTerms] {
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    error "pin [$bterm getName] has no place"
  }
}

write_db $build/2_1_floorplan.odb
report_cell_mix
