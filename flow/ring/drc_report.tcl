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
      foreach source $sources {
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
