# Constraint reading shared by both levels

# Read SDC files with every object query required to match. OpenSTA only warns
# when get_ports or get_pins finds nothing, and such a constraint then silently
# constrains nothing.
proc read_sdc_strict {files} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::loose_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  try {
    foreach file $files {
      read_sdc $file
    }
  } finally {
    foreach query $queries {
      rename ::$query {}
      rename ::loose_$query ::$query
    }
  }
}
