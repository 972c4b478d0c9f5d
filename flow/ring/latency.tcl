# The stop's mean clock arrival at its registers behind its clk pin, at the slow corner (ps). The stop's flow
# writes it beside its Liberty views; without a view, RING_STOP_LATENCY gives the estimate from the stop's clock
# tree stage.
proc ring_stop_latency {} {
  if {[info exists ::env(RING_STOP_LIB)] && $::env(RING_STOP_LIB) ne ""} {
    # The view's own clock tree paths are no measure of it: their minimum is a register file's clock, about
    # 80 ps ahead of the registers, and their middle read 208.7 ps against a mean of 242.0 ps.
    set file [string map {_slow.lib _slow.latency} $::env(RING_STOP_LIB)]
    set stream [open $file]
    set text [read $stream]
    close $stream
    if {![regexp -line {^clk ([0-9.]+)$} $text -> latency]} {
      error "ring: $file gives no mean clock arrival for clk"
    }
    return $latency
  }
  return $::env(RING_STOP_LATENCY)
}

# Before the clock tree, the top's registers sit at the clock's edge while the stops' registers sit their
# insertion delay behind it, inside the Liberty view. The tree delays the top's registers to the stops' mean
# (flow/ring/cts.tcl), so placement times them there already: every ideal clk pin gets the stops' latency,
# and the stops' clk pins none.
proc ring_ideal_latency {} {
  set latency [ring_stop_latency]
  set_clock_latency $latency [get_clocks clk]
  set_clock_latency 0 [get_pins u_stop*/clk]
  puts [format "ring: ideal clk latency %.1f ps at the top's registers, 0 at the stops' clk pins" $latency]
}
