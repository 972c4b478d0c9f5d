# Probe: for each x in XS (um), the number of signal nets whose pins all lie below y = 16 um (the south strip and
# the stops' south pins) and whose pins lie on both sides of x, i.e. the nets that must cross that column in the
# strip's horizontal layers.
#   DB=build/ring/place.odb XS="735 740.7 745" openroad -no_init -exit scripts/probe/strip_crossings.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set u [$block getDbUnitsPerMicron]
foreach xc $::env(XS) {
set x [expr {int($xc*$u)}]
set n 0; set nclk 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set xs {}; set ys {}
  foreach it [$net getITerms] { set b [$it getBBox]; lappend xs [$b xMin]; lappend ys [$b yMin] }
  foreach bt [$net getBTerms] { set b [$bt getBBox]; lappend xs [$b xMin]; lappend ys [$b yMin] }
  if {[llength $xs] < 2} continue
  set xs [lsort -integer $xs]
  if {[lindex $xs 0] < $x && [lindex $xs end] > $x} {
    # y of pins: count only nets with all pins below 20 um (strip)
    set ymax [lindex [lsort -integer $ys] end]
    if {$ymax < 16*$u} { incr n }
  }
}
puts "x=$xc: $n strip nets cross"
}
