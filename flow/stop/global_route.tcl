# Global route on M2 to M6, then repair with routed wire estimates at the
# slow and fast corners

set stop_corners {slow fast}
source flow/stop/corners.tcl
source flow/common/constraints.tcl

set build $::env(STOP_BUILD)
read_db $build/4_2_cts_repair.odb
set ::clock_tree_built 1
source flow/stop/timing.tcl

# Clock nets stay on M4 to M6, where the tree was estimated. M7 and above
# belong to the top.
set_routing_layers -signal M2-M6 -clock M4-M6

# The ring, the bank write data and the lookup all run east to west, and
# M4 is blocked over the macros, so the horizontal layers fill up while M5
# stays four-fifths free. At the platform's 25% on every layer, M2, M4 and
# M6 overflowed by 1,394 gcells in the middle of the logic band. M4 and M6
# keep 15%.
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15

# The tree builder gives double spacing to the root net of every gated
# subtree, 434 nets in all. With it, global routing kept a few overflows in
# the middle of the band and dropped the rule from one net every 50
# iterations. The rule stays on the trunk from the clock pin, and the short
# nets below the clock gates route at normal spacing.
set block [ord::get_db_block]
set trunk [list [[$block findBTerm clk] getNet]]
for {set index 0} {$index < [llength $trunk]} {incr index} {
  foreach iterm [[lindex $trunk $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL"} {
        lappend trunk $net
      }
    }
  }
}
set relaxed 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && $net ni $trunk} {
    $net setNonDefaultRule NULL
    incr relaxed
  }
}
puts "non-default rule taken off $relaxed nets, [llength $trunk] trunk nets keep it"

file mkdir $build/reports
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on routed estimates, then legalize and route the moved nets again.
# The detailed routes in the middle of the band came out longer than these
# estimates: setup went from -7.8 ps here to -59.5 ps routed, and slews from
# under the limit to 415 ps (runs/stop_route.rst). Repair here keeps that
# much in hand.
repair_design -slew_margin 25 -cap_margin 10
repair_timing -setup -repair_tns 100 -setup_margin 50
# Hold repair covers the MBIST mode too, where the bist port registers
# missed by up to 44 ps at the fast corner. bist_mode is let free for it,
# and paths from the pin itself are cut, since it is static in every mode.
# The margin allows for flat timing, where hold inside a block reads a few
# picoseconds worse than in the block alone.
unset_case_analysis [get_ports bist_mode]
set_false_path -from [get_ports bist_mode]
repair_timing -hold -hold_margin 8
unset_path_exceptions -from [get_ports bist_mode]
set_case_analysis 0 [get_ports bist_mode]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing

write_db $build/5_1_grt.odb

report_worst_slack -max
report_worst_slack -min
report_tns
set report $build/reports/5_1_grt_timing.rpt
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format end > $report.$corner
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format end >> $report.$corner
}
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 > $report
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1 >> $report

# Detailed routing is worth its time only when global routing leaves timing
# within 20 ps of closure
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup_slack < -20} {
  error [format "setup misses by %.0f ps after global route" [expr {-$setup_slack}]]
}
