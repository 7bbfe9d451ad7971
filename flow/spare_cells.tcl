# ID straps and spare cells, placed and fixed after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Free sites
# Each row holds a list of free spans {low high}, its whole length less the
# island's keep-out and the cells that are already fixed, such as the
# macros and the read paths. Rows are cut at the macro halos, so a row
# stands for free sites only. Placed cells shrink the spans in turn.
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_origin [lindex [[lindex $rows 0] getOrigin] 0]
set free {}
set row_orient {}
foreach row $rows {
  set box [$row getBBox]
  dict lappend free [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orient [$box yMin] [$row getOrient]
}
set row_ys [lsort -integer [dict keys $free]]

proc take_sites {xl yl xh yh} {
  global free row_height
  dict for {y spans} $free {
    if {$y >= $yh || $y + $row_height <= $yl} continue
    set left {}
    foreach span $spans {
      lassign $span low high
      if {$high <= $xl || $low >= $xh} {
        lappend left $span
        continue
      }
      if {$low < $xl} {
        lappend left [list $low $xl]
      }
      if {$high > $xh} {
        lappend left [list $xh $high]
      }
    }
    dict set free $y $left
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  take_sites [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  take_sites [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Nearest free block of sites to a point, for lines of cells stacked in
# consecutive rows, as {x y} of its lower left corner. The cost is the
# Manhattan distance between the block's center and the point.
proc find_sites {target_x target_y widths} {
  global free row_ys row_height site_width site_origin
  set width [tcl::mathfunc::max {*}$widths]
  set lines [llength $widths]
  set best {}
  set best_cost 1e18
  for {set index 0} {$index + $lines <= [llength $row_ys]} {incr index} {
    set y [lindex $row_ys $index]
    set dy [expr {abs($y + $lines * $row_height / 2.0 - $target_y)}]
    if {$dy >= $best_cost} continue
    if {[lindex $row_ys [expr {$index + $lines - 1}]] != $y + ($lines - 1) * $row_height} continue
    set spans [dict get $free $y]
    for {set line 1} {$line < $lines} {incr line} {
      set next {}
      foreach span $spans {
        lassign $span low high
        foreach other [dict get $free [lindex $row_ys [expr {$index + $line}]]] {
          lassign $other other_low other_high
          if {max($low, $other_low) < min($high, $other_high)} {
            lappend next [list [expr {max($low, $other_low)}] [expr {min($high, $other_high)}]]
          }
        }
      }
      set spans $next
    }
    foreach span $spans {
      lassign $span low high
      set x [expr {min(max($target_x - $width / 2.0, $low), $high - $width)}]
      set x [expr {$site_origin + int(ceil(($x - $site_origin) / double($site_width))) * $site_width}]
      if {$x + $width > $high} {
        set x [expr {$x - $site_width}]
      }
      if {$x < $low} continue
      set cost [expr {abs($x + $width / 2.0 - $target_x) + $dy}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $x $y]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 80 "no free sites for [llength $widths] lines of [expr {$width / double($::dbu)}] um"
  }
  return $best
}

# Cells side by side from the left end of a row, in the row's orientation,
# fixed there
proc place_line {insts x y} {
  global row_orient row_height
  foreach inst $insts {
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
  }
  take_sites [lindex [[lindex $insts 0] getLocation] 0] $y $x [expr {$y + $row_height}]
}

proc cell_width {inst} {
  return [[$inst getMaster] getWidth]
}
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# ID straps
# Each pair goes beside the pin that its bit drives, tie-high on the west,
# so that a metal change moves that pin's wire from one output to the
# other a few microns away.
set pairs {}
set untouched {}
foreach inst [$block getInsts] {
  if {![string match $::env(ID_STRAPS) [$inst getName]]} continue
  lappend untouched $inst
  regsub {\.u_(high|low)$} [$inst getName] {} bit
  dict set pairs $bit [expr {[string match *tiehi [[$inst getMaster] getName]] ? "high" : "low"}] $inst
}
set strap_report {}
foreach bit [lsort -dictionary [dict keys $pairs]] {
  set high [dict get $pairs $bit high]
  set low [dict get $pairs $bit low]
  set load ""
  foreach {inst port} [list $high L_HI $low L_LO] {
    foreach iterm [[[$inst findITerm $port] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set load $iterm
      }
    }
  }
  if {$load eq ""} {
    utl::error FLW 81 "ID strap $bit drives nothing"
  }
  lassign [center [$load getInst]] x y
  lassign [find_sites $x $y [list [expr {[cell_width $high] + [cell_width $low]}]]] site_x site_y
  place_line [list $high $low] $site_x $site_y
  lappend strap_report [format "%-44s %9.2f %9.2f  load %s %.1f um away" [string map {\\ {}} $bit] \
    [expr {$site_x / double($dbu)}] [expr {$site_y / double($dbu)}] [[$load getInst] getName] \
    [expr {(abs($site_x - $x) + abs($site_y - $y)) / double($dbu)}]]
}

# Spare clusters
# One cluster goes beside each unit of the data flow, at the center of its
# registers (the only cells that keep their unit's name after synthesis):
# the stream input and output, pass control, the estimate builder, each
# history bank's read path and the equalizer, which spans 1 mm east-west
# and so gets one cluster for each half. The register file's cluster sits
# at its interrupt registers, where most control changes would land.
set units {
  regfile {^irq_(status|enable)[[]}
  stream_in {^u_stream_in[.] ^(ref|store)_ ^in_ready}
  stream_out {^u_stream_out[.] ^out_}
  pass_control {^u_pass_control[.] ^issue_ ^group_(bank|buffer)[[$] ^bank_weight[[]}
  estimate_builder {^u_estimate_builder[.]}
  equalizer {^u_equalizer[.] ^numerator_ ^denominator[[]}
}
set members {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![is_register $inst]} continue
  set name [plain_name $inst]
  set bank [read_path_bank $name]
  if {$bank >= 0} {
    dict lappend members bank$bank $inst
    continue
  }
  dict for {unit patterns} $units {
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        dict lappend members $unit $inst
        break
      }
    }
  }
}
set halves [lsort -real -index 1 [lmap inst [dict get $members equalizer] {list $inst {*}[center $inst]}]]
set middle [expr {[llength $halves] / 2}]
dict set members equalizer_west [lmap entry [lrange $halves 0 [expr {$middle - 1}]] {lindex $entry 0}]
dict set members equalizer_east [lmap entry [lrange $halves $middle end] {lindex $entry 0}]
dict unset members equalizer
set clusters {regfile stream_in stream_out pass_control estimate_builder bank0 bank1 bank2 bank3 equalizer_west equalizer_east}
foreach cluster $clusters {
  if {![dict exists $members $cluster]} {
    utl::error FLW 82 "no registers found for spare cluster $cluster"
  }
}

set clock_net [[$block findBTerm clk_core] getNet]
set tie_master [$db findMaster sg13g2_tielo]

# The reset and scan enable nets of the member register nearest the
# cluster: a spare flop put to use then resets with its neighbours, and
# both nets are leaves of the trees that placement has buffered. Registers
# without a reset have their pin tied high, and don't count.
proc neighbour_net {registers x y pin} {
  set best NULL
  set nearest 1e18
  foreach inst $registers {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[[$iterm getInst] getMaster] getName]
      }
    }
    if {[string match sg13g2_tie* $driver]} continue
    lassign [center $inst] register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best $net
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 84 "no $pin net among the registers at [expr {$x / $::dbu}] [expr {$y / $::dbu}] um"
  }
  return $best
}

# Inputs of a cell that a tie cell holds: every signal input of a gate, and
# the data input of a flop, whose other inputs join the clock, reset and
# scan nets
proc tied_pins {inst} {
  if {[is_register $inst]} {
    return [list [$inst findITerm D]]
  }
  return [lsearch -all -inline -not [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
}

set spare_report {}
set spare_count 0
set spare_ties 0
set spare_area 0.0
foreach cluster $clusters {
  set registers [dict get $members $cluster]
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $registers {
    lassign [center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set target_x [expr {$sum_x / [llength $registers]}]
  set target_y [expr {$sum_y / [llength $registers]}]

  # Cells of the cluster, flops first
  set mix [expr {$cluster eq "regfile" ? $::env(SPARE_REGFILE_CELLS) : $::env(SPARE_CELLS)}]
  set flops {}
  set gates {}
  foreach {master_name count} $mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 83 "no cell $master_name for the spares"
    }
    regsub {^sg13g2_(.*)_\d+$} $master_name {\1} type
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master "spare_${cluster}_${type}_$index"]
      if {[is_register $inst]} {
        lappend flops $inst
      } else {
        lappend gates $inst
      }
    }
  }

  # Runs of cells with at most TIE_FANOUT tied pins, each with a tie cell
  # of its own in its middle
  set runs {}
  set run {}
  set pins 0
  foreach inst [concat $flops $gates] {
    set count [llength [tied_pins $inst]]
    if {[llength $run] && $pins + $count > $::env(TIE_FANOUT)} {
      lappend runs $run
      set run {}
      set pins 0
    }
    lappend run $inst
    incr pins $count
  }
  lappend runs $run
  set sequence {}
  set ties {}
  foreach run $runs {
    set index [llength $ties]
    set tie [odb::dbInst_create $block $tie_master "spare_${cluster}_tie_$index"]
    set net [odb::dbNet_create $block "spare_${cluster}_tie_${index}_net"]
    [$tie findITerm L_LO] connect $net
    lappend ties $tie
    foreach inst $run {
      foreach iterm [tied_pins $inst] {
        $iterm connect $net
      }
    }
    set half [expr {[llength $run] / 2}]
    lappend sequence {*}[lrange $run 0 [expr {$half - 1}]] $tie {*}[lrange $run $half end]
  }

  # Clock, reset and scan enable of the flops. The clock is the root net,
  # so that the tree builder balances them with every ungated register. The
  # scan stitching after this puts them in the chains.
  set reset [neighbour_net $registers $target_x $target_y RESET_B]
  set scan_enable [neighbour_net $registers $target_x $target_y SCE]
  foreach inst $flops {
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm RESET_B] connect $reset
    [$inst findITerm SCE] connect $scan_enable
  }

  # Lines of at most SPARE_LINE_WIDTH, placed at the nearest free sites
  set limit [expr {round($::env(SPARE_LINE_WIDTH) * $dbu)}]
  set lines {}
  set line {}
  set used 0
  foreach inst $sequence {
    if {[llength $line] && $used + [cell_width $inst] > $limit} {
      lappend lines $line
      set line {}
      set used 0
    }
    lappend line $inst
    incr used [cell_width $inst]
  }
  lappend lines $line
  set widths [lmap line $lines {tcl::mathop::+ {*}[lmap inst $line {cell_width $inst}]}]
  lassign [find_sites $target_x $target_y $widths] site_x site_y
  set base_y $site_y
  set offset [expr {abs($site_x + [tcl::mathfunc::max {*}$widths] / 2.0 - $target_x) \
    + abs($site_y + [llength $lines] * $row_height / 2.0 - $target_y)}]
  foreach line $lines {
    place_line $line $site_x $site_y
    incr site_y $row_height
  }

  set area 0.0
  foreach inst [concat $flops $gates $ties] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  lappend untouched {*}$gates {*}$ties
  incr spare_count [llength [concat $flops $gates]]
  incr spare_ties [llength $ties]
  set spare_area [expr {$spare_area + $area}]
  lappend spare_report [format "%-17s %2d gates %d flops %d tie cells %6.1f um2  at %7.1f %7.1f um, %5.1f um from the center of its %d registers  reset %s" \
    $cluster [llength $gates] [llength $flops] [llength $ties] $area [expr {$site_x / double($dbu)}] \
    [expr {$base_y / double($dbu)}] [expr {$offset / $dbu}] [llength $registers] [$reset getName]]
}

# Straps, spare gates and tie cells are dont_touch from here on, so that
# no repair resizes, buffers or removes them. The flops stay free for the
# clock tree builder, which cannot connect a dont_touch flop (ODB-0370).
# The supply pins are connected first, since global_connect skips dont_touch
# cells.
global_connect
foreach inst $untouched {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

# Report
# The spares' area is reported against the standard cells of the placed
# block and against the floorplan, whose area the floorplan stage left on
# the block.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set floorplan_area [[odb::dbDoubleProperty_find $block floorplan_area] getValue]
set report [open $::env(REPORT_DIR)/4_spares.txt w]
puts $report [format "spare cells %d with %d tie cells, %.0f um2, %.2f%% of the %.0f um2 of standard cells" \
  $spare_count $spare_ties $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
puts $report [format "utilization at the floorplan %.2f%% with macros, %.2f%% with the spare cells too" \
  [expr {100.0 * $floorplan_area / $core_area}] [expr {100.0 * ($floorplan_area + $spare_area) / $core_area}]]
puts $report ""
puts $report [join $spare_report "\n"]
puts $report ""
puts $report "ID strap pairs, tie-high west of tie-low, lower left corner in um"
puts $report [join $strap_report "\n"]
close $report
utl::info FLW 85 [format "%d spare cells and %d tie cells in %d clusters, %.0f um2; %d ID strap pairs fixed" \
  $spare_count $spare_ties [llength $clusters] $spare_area [dict size $pairs]]
