# Cell mix of the loaded block: cells, flops, threshold shares, utilization

proc report_cell_mix {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set flops 0
  set gates 0
  set area 0.0
  set macro_area 0.0
  array set flavour {L 0 R 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $box_area}]
      continue
    }
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name]} {
      continue
    }
    incr cells
    set area [expr {$area + $box_area}]
    if {[regexp {^(DFF|SDF)} $name]} {
      incr flops
    }
    if {[string match ICG* $name]} {
      incr gates
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
      incr flavour($vt)
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  puts [format "cells %d (flops %d, clock gates %d), macros %d um2, standard cells %.0f um2" \
    $cells $flops $gates [expr {round($macro_area)}] $area]
  puts [format "thresholds: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" \
    [expr {100.0 * $flavour(L) / $cells}] [expr {100.0 * $flavour(R) / $cells}] \
    [expr {100.0 * $flavour(SL) / $cells}]]
  puts [format "utilization %.1f%% of a %.0f um2 core" \
    [expr {100.0 * ($area + $macro_area) / $core_area}] $core_area]
}
