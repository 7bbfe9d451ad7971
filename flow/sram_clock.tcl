# SRAM clock chains

# Lead of an SRAM clock pin on a clk_core register mean, at the slow corner
proc sram_clock_lead {iterm mean} {
  sta::worst_slack_cmd max
  return [expr {$mean - [dict get [clock_arrivals $iterm] clk_core slow]}]
}

# One chain stage less. The buffer by the pin stays, since it keeps the
# pin's own wire short, and the stage before it is removed. A chain of one
# buffer loses that buffer. Returns the net that the removal rejoined, or
# NULL when the pin hangs straight on the tree.
proc driver_inst {net} {
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}
proc shorten_sram_chain {iterm} {
  set last [driver_inst [$iterm getNet]]
  if {$last eq "NULL" || ![string match sram_clock*buffer* [$last getName]]} {
    return NULL
  }
  set before [driver_inst [[$last findITerm A] getNet]]
  if {$before ne "NULL" && [string match sram_clock*buffer* [$before getName]]} {
    remove_buffers [list [$before getName]]
    return [[$last findITerm A] getNet]
  }
  remove_buffers [list [$last getName]]
  return [$iterm getNet]
}

# Chain buffers from the tree node to the pin
proc sram_chain {iterm} {
  set chain {}
  set inst [driver_inst [$iterm getNet]]
  while {$inst ne "NULL" && [string match sram_clock*buffer* [$inst getName]]} {
    set chain [linsert $chain 0 $inst]
    set inst [driver_inst [[$inst findITerm A] getNet]]
  }
  return $chain
}
proc late_arrival {name} {
  return [get_property [sta::find_pin $name] arrival_max_rise]
}

# Worst slow-corner slew at the pins that a buffer drives
proc load_slew {inst} {
  set slew 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [expr {max($slew, [get_property [sta::find_pin [$iterm getName]] slew_max])}]
    }
  }
  return $slew
}

# One chain stage more, beside the buffer or tree node that drives the pin
proc lengthen_sram_chain {iterm buffer_cell name} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set box [[$other getInst] getBBox]
    }
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -load_pins [list [$iterm getName]] -buffer_cell $buffer_cell -location [list $x $y] \
    -buffer_name $name -net_name $name
  [$iterm getNet] setSigType CLOCK
}
