# Ring top floorplan: the fabric strip, the stops in one row, pins and fences

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(RING_STOP_LEF)
source [file join [file dirname [info script]] kit.tcl]
read_verilog $::env(RING_NETLIST)
link_design hwq_ring
foreach sdc $::env(RING_SDC) {
  read_sdc $sdc
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stop_master [[ord::get_db] findMaster hwq_stop]
set stop_width [expr {[$stop_master getWidth] / double($dbu)}]
set stop_height [expr {[$stop_master getHeight] / double($dbu)}]

# Die size
# One row of eight stops with channels of about 4 um, a west column of about 10 um where the return path turns
# north into stop 0's ring_in_flit, a south strip of about 15 um under every stop for the return and broadcast
# stages, the clock trunk and the scan wires, an east block of 50 um for the gateway, the MBIST controller,
# the register bridge and the top's own pins, and a north band of 2.16 um (eight rows, four of them for cells)
# for the client ports' buffers. For 129 x 87 um stops this is 10 + 8 x 129.4 + 7 x 4.1 + 50 = 1,124 um by
# 15.1 + 87.5 + 2.2 = 104.8 um.
# Stop origins sit on a 0.432 um grid in x (M5 tracks and sites) and 2.16 um in y (M4 tracks and rows), so the
# stops' pins land on the top's tracks. That moves the channel and the strips by a fraction of a micron.
set channel 4.0
set west_column [expr {0.432 * round(10.0 / 0.432)}]
set south_strip [expr {2.16 * round(15.0 / 2.16)}]
set north_band 2.16
set east_block 50.0
set stop_pitch [expr {0.432 * round(($stop_width + $channel) / 0.432)}]
set die_width [expr {0.054 * ceil(($west_column + 7 * $stop_pitch + $stop_width + $east_block) / 0.054)}]
set die_height [expr {$south_strip + $stop_height + $north_band}]
puts [format "ring: stop %.3f x %.3f um, channel %.3f um, west column %.3f um, south strip %.3f um, north band %.3f um" \
  $stop_width $stop_height [expr {$stop_pitch - $stop_width}] $west_column $south_strip $north_band]
puts [format "ring: die %.3f x %.3f um, %.0f um2, aspect %.2f" $die_width $die_height [expr {$die_width * $die_height}] \
  [expr {$die_width / $die_height}]]

# Rows
# Two rows stay clear of every die edge, so no rail lies on an edge
set core_margin 0.54
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# Stops
# West to east in ring order, north edges on the north band. All are R0, because ring_in_flit on the
# west edge and ring_out_flit on the east edge sit at the same heights, so each hop runs straight across a channel.
set stop_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hwq_stop"} {
    incr stop_count
  }
}
if {$stop_count != 8} {
  error "ring: expected 8 hwq_stop instances, found $stop_count"
}
for {set stop 0} {$stop < 8} {incr stop} {
  set inst [$block findInst u_stop$stop]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "hwq_stop"} {
    error "ring: u_stop$stop is not an instance of hwq_stop"
  }
  $inst setOrient R0
  $inst setLocation [expr {round(($west_column + $stop * $stop_pitch) * $dbu)}] [expr {round($south_strip * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Strip keep-out
# Between stop 7's clk pin and the east block the south strip carries every bus that leaves the east block for
# the stops, about 620 wires against about 650 horizontal tracks. The rows are cut back there, so the gateway's
# logic stays in the east block and M2 has no rails or cell pins in the way. A placement blockage would do the
# same, but global placement then takes its area off every fence as well and diverges in the broadcast fence.
# Stop 7's clock tap stays west of the cut. The middle of the cut lies about 29 um from the nearest row, beyond
# the legalizer's default reach, so every detailed_placement of the top allows 40 um.
set stop7 [$block findInst u_stop7]
set keepout_west [expr {[[[$stop7 findITerm clk] getBBox] xMax] + round(6.0 * $dbu)}]
set keepout_east [expr {round(($die_width - $east_block) * $dbu)}]
set strip_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > round($south_strip * $dbu) || [$box xMax] <= $keepout_west || [$box xMin] >= $keepout_east} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] row_x row_y
  set name [$row getName]
  set orient [$row getOrient]
  set west_sites [expr {($keepout_west - $row_x) / $site_width}]
  set east_x [expr {$row_x + $site_width * int(ceil(($keepout_east - $row_x) / double($site_width)))}]
  set east_sites [expr {([$box xMax] - $east_x) / $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $site_width
  odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
  incr strip_rows
}
puts [format "ring: %d strip rows cut from x = %.1f to %.1f um" $strip_rows [expr {$keepout_west / double($dbu)}] \
  [expr {$keepout_east / double($dbu)}]]

# Pin wall
# The south pins stand on every second M5 track along the east block's south edge. In the first full pass the
# port buffers and the registers behind them packed the rows along that edge to 85 to 98% of their area, and the
# detailed route left 479 violations there (x = 1,113 to 1,119 um, y = 1 to 7 um, runs/ring_route.rst). The rows
# of the lowest 5.4 um of the east block are taken out, so the pins' wires can spread out above them. A
# placement blockage there made global placement diverge (GPL-0305), as in the strip.
set pin_wall_top [expr {round(5.4 * $dbu)}]
set wall_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $keepout_east && [$box yMax] <= $pin_wall_top} {
    odb::dbRow_destroy $row
    incr wall_rows
  }
}
if {$wall_rows == 0} {
  error "ring: no east block rows below the pin wall's top"
}
puts [format "ring: %d east block rows below y = %.1f um taken out" $wall_rows [expr {$pin_wall_top / double($dbu)}]]

# Taps
# A 2 um halo round each stop removes the rows from the channels, which carry only the ring wires. It would
# take the north band's rows too, so those are laid again over the whole width before the taps go in. The band
# keeps its four rows from 0.54 um above the stops: the lowest row's rail would lie on the stops' edge, and the
# second's VDD rail would meet none of the via stacks that feed the band (flow/ring/pdn_band.tcl).
cut_rows -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x 2 -halo_width_y 2
set band_bottom [expr {round(($south_strip + $stop_height) * $dbu)}]
set band_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $band_bottom} {
    if {[[$row getBBox] yMin] >= $band_bottom + round(0.54 * $dbu)} {
      dict set band_rows [lindex [$row getOrigin] 1] [list [$row getName] [$row getSite] [$row getOrient]]
    }
    odb::dbRow_destroy $row
  }
}
set core [$block getCoreArea]
dict for {row_y row} $band_rows {
  lassign $row name site orient
  set site_width [$site getWidth]
  odb::dbRow_create $block ${name}_band $site [$core xMin] $row_y $orient HORIZONTAL \
    [expr {([$core xMax] - [$core xMin]) / $site_width}] $site_width
}
if {[dict size $band_rows] != 4} {
  error "ring: the north band holds [dict size $band_rows] rows, not 4"
}
puts "ring: [dict size $band_rows] north band rows over the whole width"
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 \
  -halo_width_y 0

# Client pins
# Each client port lies on the die's north edge exactly over the stop pin that its net reaches, on the same layer
# and with the same shape. The placement stage puts its buffer in the north band between the two.
set client_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match client_* $name]} {
    continue
  }
  set stop_pin ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "hwq_stop"} {
      set stop_pin $iterm
    }
  }
  if {$stop_pin eq ""} {
    error "ring: $name reaches no stop pin"
  }
  set shape [lindex [[lindex [[$stop_pin getMTerm] getMPins] 0] getGeometry] 0]
  set layer [[$shape getTechLayer] getName]
  set pin_box [$stop_pin getBBox]
  set width [expr {([$pin_box xMax] - [$pin_box xMin]) / double($dbu)}]
  set height [expr {([$pin_box yMax] - [$pin_box yMin]) / double($dbu)}]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  place_pin -pin_name $name -layer $layer -pin_size [list $width $height] \
    -location [list $x [expr {$die_height - $height / 2}]]
  incr client_count
}
puts "ring: $client_count client pins placed over their stop pins"

# South pins
# All remaining ports leave the south edge of the east block on M5, on every second track. From west to east:
# the stops' scan and test pins, whose wires run west along the south strip, then the clock and reset, the NoC
# gateway and the register port.
set south_order {
  scan_in scan_out scan_en scan_mode bist_mode rst_n clk
  noc_out_ready noc_out_valid noc_out_queue noc_out_data
  noc_in_valid noc_in_ready noc_in_queue noc_in_data
  reg_req reg_ack reg_write reg_addr reg_wdata reg_rdata ctl_rst_n ctl_clk
}
set south_pins {}
foreach base $south_order {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      lappend bits [list 0 $name]
    } elseif {[regexp "^$base\\\[(\\d+)\\\]\$" $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  foreach bit [lsort -integer -index 0 $bits] {
    lappend south_pins [lindex $bit 1]
  }
}
set pin_count [expr {$client_count + [llength $south_pins]}]
if {$pin_count != [llength [$block getBTerms]]} {
  error "ring: [expr {[llength [$block getBTerms]] - $pin_count}] ports have no place in the pin plan"
}
set pin_step 0.096
set first_track [expr {round(($die_width - 1.0 - ([llength $south_pins] - 1) * $pin_step - 0.012) / 0.048)}]
set x [expr {0.012 + 0.048 * $first_track}]
if {$x < $die_width - $east_block} {
  error "ring: [llength $south_pins] south pins do not fit under the east block"
}
foreach name $south_pins {
  place_pin -pin_name $name -layer M5 -pin_size {0.024 0.2} -location [list $x 0.1]
  set x [expr {$x + $pin_step}]
}
puts [format "ring: %d south pins from x = %.3f to %.3f um" [llength $south_pins] \
  [expr {$x - [llength $south_pins] * $pin_step}] [expr {$x - $pin_step}]]

# Fences
# The return path runs from the gateway in the east block along the south strip to stop 0's ring_in_flit. The
# stop takes that input 250 ps after the clock edge, as from a neighbour across a channel, so the last return
# stage stands in the west column beside those pins, and the other two cut the strip into three equal legs.
# With 129 um stops the gateway sits near x = 1,099 um, the legs are about 365 um and the two stages stand near
# x = 734 and 369 um. The MBIST command register, which every stop's MBIST port takes in the next cycle, sits
# midway along the stops. The configuration bus stays with the gateway and the control registers, which answer
# it in the cycle of the request. Its answer and write data register stays there too: placed in a fence in the
# middle of the strip, it pulled the gateway's configuration registers, which take its write data, out of the east
# block along the strip (runs/ring_stop_view.rst). The rest of the MBIST controller stays in the east block, at
# the strip's end, so that the command register's inputs all come from there: left free, placement put the
# address and element registers by the command register and the state register 450 um east of them, and the core
# reset reached the command register through that split controller three times across the strip (-727 ps in
# mbist, runs/ring_route.rst). The gateway station's output register, which feeds the first return stage, stands
# at the east block's west edge beside stop 7's ring_out_flit pins, at their heights, as the last stage stands
# beside stop 0's ring_in_flit: left free, placement spread its 160 bits from x = 644 to 1,103 um along the first
# leg, once the first return stage's input gates sat in that stage's fence, and the path from stop 7 through the
# gateway's merge logic into those bits read -337.6 ps before the tree repair (runs/ring_pass14.rst). Repair
# buffers join no group, so they stay free along the strip.
set ring_low 1e9
set ring_high 0
foreach mterm [$stop_master getMTerms] {
  if {[string match ring_in_flit* [$mterm getName]]} {
    set ring_low [expr {min($ring_low, [[$mterm getBBox] yMin] / double($dbu))}]
    set ring_high [expr {max($ring_high, [[$mterm getBBox] yMax] / double($dbu))}]
  }
}
set strip_top [expr {$south_strip - 2.0}]
set gateway_x [expr {$die_width - $east_block / 2}]
set leg [expr {($gateway_x - $west_column) / 3}]
set broadcast_x [expr {$west_column + (7 * $stop_pitch + $stop_width) / 2}]
set fences [list \
  return0 [expr {$gateway_x - $leg - 6}] $core_margin [expr {$gateway_x - $leg + 6}] $strip_top {u_return0.*} 0 \
  return1 [expr {$gateway_x - 2 * $leg - 6}] $core_margin [expr {$gateway_x - 2 * $leg + 6}] $strip_top {u_return1.*} 1 \
  return2 $core_margin [expr {$south_strip + $ring_low}] [expr {$west_column - 2.0}] [expr {$south_strip + $ring_high}] \
    {u_return2.*} 1 \
  broadcast [expr {$broadcast_x - 3}] $core_margin [expr {$broadcast_x + 3}] $strip_top {u_mbist.bist_cmd_*} 1 \
  mbist [expr {$keepout_east / double($dbu) + 2}] 6.0 [expr {$keepout_east / double($dbu) + 14}] $strip_top {u_mbist.*} 1 \
  station [expr {$keepout_east / double($dbu) + 2}] [expr {$south_strip + $ring_low}] \
    [expr {$keepout_east / double($dbu) + 12}] [expr {$south_strip + $ring_high}] {u_gateway.u_station.ring_out_flit*} 1]
puts [format "ring: return legs of %.0f um" $leg]

foreach {name x_low y_low x_high y_high patterns take_gates} $fences {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
    [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "ring: fence $name matches no instance"
  }
  # A register's own input gate joins its fence. Synthesis folds each return stage's synchronous reset into one
  # gate ahead of every register's D pin, and flattening leaves that gate without the stage's name, so it stood
  # outside every fence: the placer put return1's 160 reset gates east of the return0 fence, next to their
  # inputs, and their outputs crossed the fence's east edge a second time on their way west (563 strip nets
  # across x = 740.7 um against about 440 on either side), and the global route overflowed in that column
  # (runs/ring_pass14.rst). A gate joins when it drives only that D pin and no group holds it yet. The first
  # return stage's gates stay free: they take the gateway station's registers, which stand 340 um east in their
  # own fence, and inside the stage's fence they pulled against the stage's registers, so that global placement
  # stalled at 18% overflow in both return fences and diverged (GPL-0305). Left free, they sit on the leg, and
  # their wires cross the fence's edge once.
  set gates 0
  foreach inst [expr {$take_gates ? [$group getInsts] : {}}] {
    set d_pin [$inst findITerm D]
    if {$d_pin eq "NULL" || [set d_net [$d_pin getNet]] eq "NULL"} {
      continue
    }
    set driver [$d_net getFirstOutput]
    if {$driver eq "NULL" || [llength [$d_net getITerms]] != 2 || [llength [$d_net getBTerms]] != 0} {
      continue
    }
    set gate [$driver getInst]
    if {[$gate getGroup] ne "NULL" || [[$gate getMaster] isSequential] || [[$gate getMaster] isBlock]} {
      continue
    }
    $group addInst $gate
    incr gates
  }
  set members [expr {$members + $gates}]
  puts [format "ring: fence %s from (%.0f, %.0f) to (%.0f, %.0f) um holds %d instances, %d of them input gates" \
    $name $x_low $y_low $x_high $y_high $members $gates]
}

write_db $::env(RING_OUT)
