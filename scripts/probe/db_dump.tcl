# Probe: every instance (name, master, location in DBU) and every net (name, signal type, whether it has a wire,
# the instances on it) of a database, one line each, for scripts/probe/eco_markers.py
#   DB=build/ring/route.odb OUT=route.dump openroad -exit -no_init -threads 1 scripts/probe/db_dump.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set f [open $::env(OUT) w]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $f "I [$inst getName] [[$inst getMaster] getName] $x $y"
}
foreach net [$block getNets] {
  set insts {}
  foreach it [$net getITerms] { lappend insts [[$it getInst] getName] }
  puts $f "N [$net getName] [$net getSigType] [expr {[$net getWire] ne "NULL"}] $insts"
}
close $f
