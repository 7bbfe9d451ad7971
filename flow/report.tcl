# Stage summary of cells, utilization and timing

proc stage_report {stage {placed 1}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set counts [dict create cells 0 macros 0 flops 0 ties 0 buffers 0 gates 0 spares 0]
  set cell_area 0.0
  set macro_area 0.0
  set spare_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict incr counts macros
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} continue
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
      if {![string match sg13g2_tie* $name]} {
        dict incr counts spares
      }
    }
    switch -glob $name {
      sg13g2_*dfrbp* { dict incr counts flops }
      sg13g2_tie* { dict incr counts ties }
      sg13g2_buf_* - sg13g2_dlygate* { dict incr counts buffers }
      sg13g2_slgcp* { dict incr counts gates }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set report [open $::env(REPORT_DIR)/$stage.txt w]
  puts $report [format "cells %d (flops %d, tie cells %d, buffers %d, clock gates %d, spare cells %d), macros %d" \
    [dict get $counts cells] [dict get $counts flops] [dict get $counts ties] [dict get $counts buffers] \
    [dict get $counts gates] [dict get $counts spares] [dict get $counts macros]]
  puts $report [format "cell area %.0f um2, macro area %.0f um2, spare cells and their tie cells %.0f um2" $cell_area $macro_area $spare_area]
  puts $report [format "utilization %.2f%% with macros, %.2f%% without the spare cells" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * ($cell_area + $macro_area - $spare_area) / $core_area}]]

  # Unplaced cells have no wires, and their high-fanout nets are not yet buffered
  if {!$placed} {
    puts $report "timing is reported from global placement on"
    close $report
    return
  }
  foreach corner {slow fast} {
    puts $report [format "%s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min]]
  }
  close $report
  report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $::env(REPORT_DIR)/$stage.paths.txt
  report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3 >> $::env(REPORT_DIR)/$stage.paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT_DIR)/$stage.paths.txt
}

# Loads of a register
# A register's loads are the pins that its output reaches through buffers and
# inverters. Each entry is {pin parity}, where the pin is a dbITerm or a
# dbBTerm and parity 1 means an odd number of inverters on the way. Antenna
# diodes are no loads.
proc is_repeater {cell} {
  return [expr {[string match sg13g2_buf_* $cell] || [string match sg13g2_inv_* $cell] \
    || [string match sg13g2_dlygate* $cell]}]
}
proc register_sinks {net {parity 0}} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    lappend sinks [list $bterm $parity]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
    if {![is_repeater $cell]} {
      lappend sinks [list $iterm $parity]
      continue
    }
    set next [expr {[string match sg13g2_inv_* $cell] ? !$parity : $parity}]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend sinks {*}[register_sinks [$output getNet] $next]
      }
    }
  }
  return $sinks
}
proc is_register {inst} {
  return [string match sg13g2_*dfrbp* [[$inst getMaster] getName]]
}
proc register_loads {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  return [llength [register_sinks $net]]
}

# Registers ranked by load count, as {name loads}
proc ranked_register_loads {block} {
  set counts {}
  foreach inst [$block getInsts] {
    if {[is_register $inst]} {
      lappend counts [list [$inst getName] [register_loads $inst]]
    }
  }
  return [lsort -integer -decreasing -index 1 $counts]
}

# Clock arrival at a pin as {clock {corner ns}}, midway between early and
# late, as the port budgets count it. The timer must be up to date.
proc clock_arrivals {iterm} {
  return [pin_clock_arrivals [sta::find_pin [$iterm getName]]]
}
proc pin_clock_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
    dict for {corner time} $corners {
      dict set times $clock $corner [sta::time_sta_ui $time]
    }
  }
  return $times
}

# Clock pins of the registers on one clock that exchange paths with the other
proc crossing_clock_pins {clock other} {
  set pins {}
  foreach {from to side} [list $clock $other startpoint $other $clock endpoint] {
    set path_ends [find_timing_paths -from [all_registers -clock $from] -to [all_registers -clock $to] \
      -group_path_count 100000 -endpoint_path_count 1 -path_delay max]
    foreach path_end $path_ends {
      set clock_pin [[[get_property $path_end $side] instance] find_pin CLK]
      if {$clock_pin ne "NULL" && $clock_pin ne ""} {
        dict set pins [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return [dict values $pins]
}

# The clock gate or port that a clock pin hangs from
proc clock_group {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return "none"
}

# Insertion delay, skew, gated groups and SRAM clock lead
proc clock_report {stage} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set arrivals {}
  set groups {}
  set sram_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend sram_pins [$inst findITerm A_CLK]
      continue
    }
    if {![is_register $inst]} continue
    set iterm [$inst findITerm CLK]
    dict for {clock corners} [clock_arrivals $iterm] {
      dict for {corner time} $corners {
        dict lappend arrivals [list $clock $corner] $time
      }
      dict lappend groups [clock_group $iterm] [dict get $corners slow]
    }
  }
  set report [open $::env(REPORT_DIR)/$stage.clock.txt w]
  puts $report [format "%-9s %-5s %9s %8s %8s %8s %8s" clock corner registers min mean max skew]
  set means {}
  foreach clock {clk_core clk_axi} {
    foreach corner {slow fast} {
      set times [dict get $arrivals [list $clock $corner]]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      dict set means $clock $corner $mean
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts $report [format "%-9s %-5s %9d %8.3f %8.3f %8.3f %8.3f" $clock $corner [llength $times] $low $mean $high [expr {$high - $low}]]
    }
  }
  puts $report ""
  foreach corner {slow fast} {
    puts $report [format "clk_axi mean less clk_core mean, %s: %+.3f ns" $corner \
      [expr {[dict get $means clk_axi $corner] - [dict get $means clk_core $corner]}]]
  }

  # Registers on either side of the crossing between the two clocks
  set crossing_times {}
  foreach {clock other} {clk_core clk_axi clk_axi clk_core} {
    foreach pin [crossing_clock_pins $clock $other] {
      dict for {corner time} [dict get [pin_clock_arrivals $pin] $clock] {
        dict lappend crossing_times [list $clock $corner] $time
      }
    }
  }
  foreach corner {slow fast} {
    set core_times [dict get $crossing_times [list clk_core $corner]]
    set axi_times [dict get $crossing_times [list clk_axi $corner]]
    set core_mean [expr {[tcl::mathop::+ {*}$core_times] / [llength $core_times]}]
    set axi_mean [expr {[tcl::mathop::+ {*}$axi_times] / [llength $axi_times]}]
    puts $report [format "crossing registers, %s: %d on clk_core at %.3f ns, %d on clk_axi at %.3f ns, %+.3f ns apart" \
      $corner [llength $core_times] $core_mean [llength $axi_times] $axi_mean [expr {$axi_mean - $core_mean}]]
  }
  puts $report ""
  puts $report [format "%-50s %8s %8s" "SRAM clock pin, lead on the clk_core mean" slow fast]
  foreach iterm $sram_pins {
    set times [dict get [clock_arrivals $iterm] clk_core]
    puts $report [format "%-50s %8.3f %8.3f" [$iterm getName] \
      [expr {[dict get $means clk_core slow] - [dict get $times slow]}] \
      [expr {[dict get $means clk_core fast] - [dict get $times fast]}]]
  }
  puts $report ""
  puts $report [format "%-50s %9s %8s %8s %8s" "register group at the slow corner" registers min mean max]
  foreach group [lsort [dict keys $groups]] {
    set times [dict get $groups $group]
    puts $report [format "%-50s %9d %8.3f %8.3f %8.3f" $group [llength $times] [tcl::mathfunc::min {*}$times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
  }
  close $report
}
