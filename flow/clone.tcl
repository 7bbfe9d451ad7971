# Register cloning from placed timing

source flow/open.tcl
source flow/report.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
estimate_parasitics -placement

# Load limit, and the clk_core period that turns slack into weight
set limit $::env(MAX_REGISTER_LOADS)
set period 10.0
set loads_before [ranked_register_loads $block]

# Center of a pin's cell, or of a port
proc center {object} {
  if {[string match "*dbBTerm*" $object]} {
    set box [$object getBBox]
  } else {
    set box [[$object getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Split of the loads
# Loads are grouped by place into groups of equal size, one group for each
# copy. Each point begins {index x y weight}. The groups start as slices
# along the longer axis and then move to their nearest center, filled by
# distance, for a few rounds.
proc balanced_groups {points count} {
  set capacity [expr {int(ceil(double([llength $points]) / $count))}]
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set groups {}
  for {set group 0} {$group < $count} {incr group} {
    lappend groups [lrange $sorted [expr {$group * $capacity}] [expr {($group + 1) * $capacity - 1}]]
  }
  for {set round 0} {$round < 10} {incr round} {
    set centers [lmap members $groups { weighted_center $members }]
    set pairs {}
    foreach point $points {
      lassign $point index x y
      set group 0
      foreach middle $centers {
        lassign $middle cx cy
        lappend pairs [list [expr {hypot($x - $cx, $y - $cy)}] $index $group $point]
        incr group
      }
    }
    set taken {}
    set groups [lrepeat $count {}]
    foreach pair [lsort -real -index 0 $pairs] {
      lassign $pair distance index group point
      if {[dict exists $taken $index] || [llength [lindex $groups $group]] >= $capacity} continue
      dict set taken $index 1
      lset groups $group [concat [lindex $groups $group] [list $point]]
    }
  }
  return [lmap members $groups { if {[llength $members]} { set members } else continue }]
}
proc weighted_center {members} {
  set sum_x 0.0
  set sum_y 0.0
  set sum_w 0.0
  foreach point $members {
    lassign $point index x y weight
    set sum_x [expr {$sum_x + $weight * $x}]
    set sum_y [expr {$sum_y + $weight * $y}]
    set sum_w [expr {$sum_w + $weight}]
  }
  return [list [expr {$sum_x / $sum_w}] [expr {$sum_y / $sum_w}]]
}

# One register
# Its buffer and inverter tree is taken apart, the loads are grouped, the
# group nearest the register stays with it and every other group gets a copy
# at the group's center, weighted toward loads with little slack. A group
# with inverted loads gets its own inverter. The copies join the scan chain
# right after the register, so the chain stays whole.
proc clone_register {inst} {
  global block db dbu limit period report sink_slack
  set name [$inst getName]
  set master [$inst getMaster]
  set q_net [[$inst findITerm Q] getNet]
  set sinks [register_sinks $q_net]

  # Loads with their slack and place
  set functional {}
  set scan_next {}
  set index 0
  foreach entry $sinks {
    lassign $entry object parity
    set is_port [string match "*dbBTerm*" $object]
    if {($is_port && [string match scan_out* [$object getName]]) \
      || (!$is_port && [[$object getMTerm] getName] eq "SCD")} {
      lappend scan_next $object
      continue
    }
    set slack $period
    if {!$is_port && [dict exists $sink_slack [$object getName]]} {
      set slack [dict get $sink_slack [$object getName]]
    }
    set weight [expr {1.0 + 4.0 * max(0.0, 1.0 - $slack / $period)}]
    lassign [center $object] x y
    lappend functional [list $index $x $y $weight $object $parity $slack]
    incr index
  }
  if {[llength $scan_next] > 1} {
    utl::error FLW 30 "$name feeds [llength $scan_next] scan inputs"
  }

  # Tree of repeaters between the register and its loads
  set tree {}
  set queue [list $q_net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set driven [$iterm getInst]
      if {![is_repeater [[$driven getMaster] getName]]} continue
      lappend tree $driven
      foreach output [$driven getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }

  # Groups, the largest at most the limit less the scan link
  set count [expr {int(ceil(double([llength $functional]) / ($limit - 1)))}]
  set groups [balanced_groups $functional $count]
  lassign [center [$inst findITerm Q]] home_x home_y
  set home 0
  set nearest 1e30
  set group 0
  foreach members $groups {
    lassign [weighted_center $members] x y
    set distance [expr {hypot($x - $home_x, $y - $home_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set home $group
    }
    incr group
  }

  # Loads move off the tree
  foreach object [concat [lmap point $functional { lindex $point 4 }] $scan_next] {
    $object disconnect
  }
  set dead_nets {}
  foreach driven $tree {
    foreach output [$driven getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend dead_nets [$output getNet]
      }
    }
    odb::dbInst_destroy $driven
  }
  foreach net $dead_nets {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }

  # Copies, placed at their group's center
  set copies {}
  set copy_index 0
  set group 0
  foreach members $groups {
    if {$group == $home} {
      set copy $inst
      set net $q_net
    } else {
      incr copy_index
      set copy [odb::dbInst_create $block $master "${name}_clone$copy_index"]
      set net [odb::dbNet_create $block "${name}_clone${copy_index}_q"]
      [$copy findITerm Q] connect $net
      lassign [weighted_center $members] x y
      $copy setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
      $copy setPlacementStatus PLACED
    }
    set inverted {}
    foreach point $members {
      lassign $point index x y weight object parity
      if {$parity} {
        lappend inverted $point
      } else {
        $object connect $net
      }
    }
    if {[llength $inverted]} {
      set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_2] "[$copy getName]_inverter"]
      set inverted_net [odb::dbNet_create $block "[$copy getName]_qn"]
      [$inverter findITerm A] connect $net
      [$inverter findITerm Y] connect $inverted_net
      lassign [weighted_center $inverted] x y
      $inverter setLocation [expr {round($x)}] [expr {round($y)}]
      $inverter setPlacementStatus PLACED
      foreach point $inverted {
        [lindex $point 4] connect $inverted_net
      }
    }
    if {$copy ne $inst} {
      lappend copies [list $copy $net [llength $members]]
    }
    incr group
  }

  # Inputs of the copies, and the scan chain through them
  set previous $q_net
  foreach entry $copies {
    lassign $entry copy net loads
    foreach pin {D CLK RESET_B SCE} {
      set source_net [[$inst findITerm $pin] getNet]
      if {$source_net ne "NULL" && [$copy findITerm $pin] ne "NULL"} {
        [$copy findITerm $pin] connect $source_net
      }
    }
    if {[$copy findITerm SCD] ne "NULL"} {
      [$copy findITerm SCD] connect $previous
    }
    set previous $net
  }
  foreach object $scan_next {
    $object connect $previous
  }

  # Report line for each copy
  set home_loads [llength [lindex $groups $home]]
  puts $report [format "%-60s %-60s %6d" $name $name $home_loads]
  foreach entry $copies {
    lassign $entry copy net loads
    lassign [$copy getLocation] x y
    puts $report [format "%-60s %-60s %6d   at %.1f %.1f um" [$copy getName] $name $loads \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  return [llength $copies]
}

# Slack of the loads
# The timer fails on its own levels once the netlist is edited, so the slack
# of every load of a register over the limit is read before the first edit.
# Loads that appear later, such as the D inputs of new copies, count as
# uncritical.
set sink_slack {}
foreach entry $loads_before {
  lassign $entry name loads
  if {$loads <= $limit} break
  foreach sink [register_sinks [[[$block findInst $name] findITerm Q] getNet]] {
    set object [lindex $sink 0]
    if {![string match "*dbBTerm*" $object]} {
      dict set sink_slack [$object getName] [get_property [sta::find_pin [$object getName]] slack_max]
    }
  }
}

# Registers that the layout copies
# The load limit binds the datapath registers, and the plan has the layout
# copy them and the select registers (flow/register_groups.tcl). In run r11
# the clone stage copied every register over the limit, control flags among
# them, and the RTL comparison of sign-off then failed for all copies. With
# the one copy of group_close, a stream-input flag that enables about twenty
# pass-control registers, folded back into its source, it passed, on r11's
# netlist and on one whose copies of group_close took only loads off loops
# through it; with the copies of u_estimate_builder's mode and busy folded
# back instead it failed. Control registers over the limit are therefore
# left to the buffer trees of the repair stage, as the plan allows.
source flow/register_groups.tcl
proc is_cloned_group {name} {
  return [expr {[is_datapath $name] || [is_select $name]}]
}

# Clone every datapath and select register over the limit. A copy adds a
# load to whatever drives its D input, so we check again until none is over.
set report [open $::env(REPORT_DIR)/clones.txt w]
puts $report [format "%-60s %-60s %6s" register source loads]
set clones 0
for {set round 1} {$round <= 3} {incr round} {
  set over {}
  foreach entry [ranked_register_loads $block] {
    lassign $entry name loads
    if {$loads > $limit && [is_cloned_group $name]} {
      lappend over $name
    }
  }
  if {![llength $over]} break
  utl::info FLW 31 "round $round: [llength $over] datapath and select registers over $limit loads"
  foreach name $over {
    incr clones [clone_register [$block findInst $name]]
  }
}

# Summary
set loads_after [ranked_register_loads $block]
set over_after 0
set control_over {}
foreach entry $loads_after {
  lassign $entry name loads
  if {$loads <= $limit} continue
  if {[is_cloned_group $name]} {
    incr over_after
  } else {
    lappend control_over $entry
  }
}
puts $report ""
puts $report [format "clones %d, datapath and select registers over %d loads: %d before, %d after" $clones $limit \
  [llength [lmap entry $loads_before { if {[lindex $entry 1] > $limit && [is_cloned_group [lindex $entry 0]]} { set entry } else continue }]] $over_after]
puts $report [format "worst register load before: %d (%s)" {*}[lreverse [lindex $loads_before 0]]]
puts $report [format "worst register load after: %d (%s)" {*}[lreverse [lindex $loads_after 0]]]
puts $report [format "control registers over %d loads, not copied: %d" $limit [llength $control_over]]
foreach entry $control_over {
  puts $report [format "  %-58s %6d" {*}$entry]
}
close $report
if {$over_after} {
  utl::error FLW 32 "$over_after datapath and select registers still drive over $limit loads"
}

# New cells join the supply nets
global_connect

estimate_parasitics -placement
stage_report 4_clone

write_db $::env(STAGE_OUTPUT)
