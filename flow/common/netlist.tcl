# Small netlist edits by odb

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Put a buffer between an input port and all its loads, next to the pin when
# the design is placed. insert_buffer crashes on this flat database
# (makeNewName), so the buffer is built by hand.
proc buffer_input {port master_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set name [string map {[ _ ] _} $port]
  set buffered [odb::dbNet_create $block ${name}_buffered]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$inst findITerm $pin] connect $buffered
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] input_$name]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffered
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] ne "NONE"} {
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
  }
  global_connect
  return $buffer
}
