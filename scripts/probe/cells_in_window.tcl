# Probe: the cells whose lower left corner lies at x = X0 to X1 um and y below 15 um, counted by name prefix and
# master (tap and filler cells left out).
#   DB=build/ring/place.odb X0=740.5 X1=745 openroad -no_init -exit scripts/probe/cells_in_window.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set u [$block getDbUnitsPerMicron]
array set c {}
foreach inst [$block getInsts] {
  set b [$inst getBBox]
  if {[$b xMin] < int($::env(X0)*$u) || [$b xMin] > int($::env(X1)*$u) || [$b yMin] > int(15*$u)} continue
  set m [[$inst getMaster] getName]
  if {[string match *TAP* $m] || [string match *FILL* $m]} continue
  set name [$inst getName]
  regsub {[0-9]+.*$} $name {} prefix
  set k "$prefix $m"
  if {![info exists c($k)]} {set c($k) 0}
  incr c($k)
}
foreach k [lsort [array names c]] { puts "$c($k) $k" }
