# The router's violation report: {violations unowned nets}, where nets are the non-supply nets that the
# violations name and unowned counts the violations that name none. A line of any other form is an error.
proc router_violations {report} {
  if {![file exists $report]} {
    error "no router report $report"
  }
  set channel [open $report]
  set violations 0
  set unowned 0
  set nets {}
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr violations
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set owned 0
      # Split on blanks, not as a Tcl list: the report escapes a name's brackets (g_entry\[6\]) as the
      # database spells it, and list parsing would drop the backslashes
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
          set owned 1
          if {$name ni $nets} {
            lappend nets $name
          }
        }
      }
      if {!$owned} {
        incr unowned
      }
    } elseif {![regexp {^\s*(bbox = .*|)$} $line]} {
      close $channel
      error "unparsed line in $report: $line"
    }
  }
  close $channel
  return [list $violations $unowned $nets]
}
