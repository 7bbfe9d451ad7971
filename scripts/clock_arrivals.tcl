# Register clock arrivals on one database, grouped by gate, side, distance and depth

# Inputs
# ARRIVAL_DB is read at the slow corner alone. ARRIVAL_SPEF is read when
# given, and a database without one gets the flow's placement estimates.
# The report goes to ARRIVAL_REPORT, or else to the log.
set database $::env(ARRIVAL_DB)
set spef [expr {[info exists ::env(ARRIVAL_SPEF)] ? $::env(ARRIVAL_SPEF) : ""}]
set sdc [expr {[info exists ::env(ARRIVAL_SDC)] ? $::env(ARRIVAL_SDC) : "constraints/ceq_func.sdc"}]
set bin [expr {[info exists ::env(ARRIVAL_BIN)] ? $::env(ARRIVAL_BIN) : 0.025}]
set band [expr {[info exists ::env(ARRIVAL_BAND)] ? $::env(ARRIVAL_BAND) : 250.0}]
set threads [expr {[info exists ::env(ARRIVAL_THREADS)] ? $::env(ARRIVAL_THREADS) : 4}]
set out [expr {[info exists ::env(ARRIVAL_REPORT)] ? [open $::env(ARRIVAL_REPORT) w] : "stdout"}]
foreach file [concat [list $database $sdc $::env(SLOW_STDCELL_LIB)] $::env(SLOW_SRAM_LIBS) $spef] {
  if {![file exists $file]} {
    utl::error FLW 76 "$file is missing"
  }
}

# Session
set_thread_count $threads
read_liberty $::env(SLOW_STDCELL_LIB)
foreach lib $::env(SLOW_SRAM_LIBS) {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
if {$spef ne ""} {
  read_spef $spef
}
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# The SDC asks for arrivals while it is read, after which a net keeps the
# model it had then, so the SPEF is read once more as sign-off does.
if {$spef ne ""} {
  read_spef $spef
  set parasitics "read from $spef"
} else {
  foreach {layer resistance capacitance} $::env(LAYER_RC) {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  set_wire_rc -signal -layers {Metal2 Metal3}
  set_wire_rc -clock -layers {Metal4 Metal5}
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
source flow/report.tcl
sta::worst_slack_cmd max

# Rising arrival at a pin, midway between early and late
proc arrival {iterm clock} {
  set times [clock_arrivals $iterm]
  if {![dict exists $times $clock]} {
    return ""
  }
  return [lindex [dict values [dict get $times $clock]] 0]
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Clock path of a pin up to its port: gate, buffers above and below it,
# and of those the balancing buffers, the tree builder's and the trim's
proc clock_path {iterm} {
  set path [dict create gate none above 0 below 0 balance 0]
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} break
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $cell]} {
      dict set path gate [$inst getName]
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    dict incr path [expr {[dict get $path gate] eq "none" ? "below" : "above"}]
    if {[string match delaybuf_* [$inst getName]] || [string match clock_trim_buffer* [$inst getName]]} {
      dict incr path balance
    }
    set net [[$inst findITerm A] getNet]
  }
  # Buffers met before any gate sit above the pin's own gate, if it has none
  if {[dict get $path gate] eq "none"} {
    dict set path above [dict get $path below]
    dict set path below 0
  }
  return $path
}

# History island
set island_xl 1e12
set island_yl 1e12
set island_xh -1e12
set island_yh -1e12
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_1P_256x48* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set island_xl [expr {min($island_xl, [$box xMin])}]
  set island_yl [expr {min($island_yl, [$box yMin])}]
  set island_xh [expr {max($island_xh, [$box xMax])}]
  set island_yh [expr {max($island_yh, [$box yMax])}]
}
proc island_side {x y} {
  global island_xl island_yl island_xh island_yh
  if {$y > $island_yh} {
    return north
  } elseif {$y < $island_yl} {
    return south
  } elseif {$x < $island_xl} {
    return west
  } elseif {$x > $island_xh} {
    return east
  }
  return between
}

# Clock port
set port [$block findBTerm clk_core]
lassign [center [$port getBBox]] port_x port_y

# Register clock pins
set rows {}
set axi_times {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  set iterm [$inst findITerm CLK]
  set time [arrival $iterm clk_core]
  if {$time eq ""} {
    set time [arrival $iterm clk_axi]
    if {$time ne ""} {
      lappend axi_times $time
    }
    continue
  }
  lassign [center [$inst getBBox]] x y
  set distance [expr {(abs($x - $port_x) + abs($y - $port_y)) / $dbu}]
  set path [clock_path $iterm]
  lappend rows [dict create name [$inst getName] time $time side [island_side $x $y] distance $distance \
    gate [dict get $path gate] above [dict get $path above] below [dict get $path below] \
    depth [expr {[dict get $path above] + [dict get $path below]}] balance [dict get $path balance] \
    x [expr {$x / $dbu}] y [expr {$y / $dbu}]]
}
if {![llength $rows]} {
  utl::error FLW 77 "no register clock pin on clk_core has an arrival"
}

proc summary {times} {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}
set times [lmap row $rows {dict get $row time}]
lassign [summary $times] count low mean high

# Report
puts $out "database $database"
puts $out "constraints $sdc, slow corner, parasitics $parasitics"
puts $out ""
puts $out [format "%-9s %9s %8s %8s %8s %8s" clock registers min mean max skew]
puts $out [format "%-9s %9d %8.3f %8.3f %8.3f %8.3f" clk_core $count $low $mean $high [expr {$high - $low}]]
if {[llength $axi_times]} {
  lassign [summary $axi_times] axi_count axi_low axi_mean axi_high
  puts $out [format "%-9s %9d %8.3f %8.3f %8.3f %8.3f" clk_axi $axi_count $axi_low $axi_mean $axi_high [expr {$axi_high - $axi_low}]]
}

# SRAM clock pins stay out of the register figures above
puts $out ""
puts $out [format "%-50s %8s %8s" "SRAM clock pin" arrival lead]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set time [arrival [$inst findITerm A_CLK] clk_core]
  if {$time eq ""} continue
  puts $out [format "%-50s %8.3f %8.3f" [$inst getName]/A_CLK $time [expr {$mean - $time}]]
}

# Histogram
puts $out ""
puts $out "clk_core register arrivals, bins of $bin ns"
set first [expr {floor($low / $bin) * $bin}]
set bins [expr {int(floor(($high - $first) / $bin)) + 1}]
set counts [lrepeat $bins 0]
foreach time $times {
  set index [expr {min($bins - 1, int(floor(($time - $first) / $bin)))}]
  lset counts $index [expr {[lindex $counts $index] + 1}]
}
set largest [tcl::mathfunc::max {*}$counts]
for {set index 0} {$index < $bins} {incr index} {
  set count [lindex $counts $index]
  set bar [string repeat # [expr {int(ceil(60.0 * $count / $largest))}]]
  puts $out [format "%6.3f to %6.3f %5d %s" [expr {$first + $index * $bin}] [expr {$first + ($index + 1) * $bin}] $count $bar]
}

# Group tables
proc group_table {title rows key {order dictionary}} {
  global out
  set groups {}
  foreach row $rows {
    dict lappend groups [dict get $row $key] [dict get $row time]
  }
  puts $out ""
  puts $out [format "%-44s %9s %8s %8s %8s %8s" $title registers min mean max spread]
  foreach group [lsort -$order [dict keys $groups]] {
    lassign [summary [dict get $groups $group]] count low mean high
    puts $out [format "%-44s %9d %8.3f %8.3f %8.3f %8.3f" $group $count $low $mean $high [expr {$high - $low}]]
  }
}
group_table "side of the history island" $rows side
set banded [lmap row $rows {dict set row band [format "%4.0f to %4.0f um" \
  [expr {floor([dict get $row distance] / $band) * $band}] [expr {(floor([dict get $row distance] / $band) + 1) * $band}]]}]
group_table "distance from the clk_core pin" $banded band
group_table "buffers from the clk_core pin" $rows depth integer
group_table "of which balancing buffers" $rows balance integer

# Gates, each with its own arrival and delay
set gated {}
foreach row $rows {
  dict lappend gated [dict get $row gate] $row
}
puts $out ""
puts $out [format "%-44s %6s %6s %6s %5s %5s %9s %8s %8s %8s" gate CLK GCLK delay above below registers min mean max]
foreach gate [lsort -dictionary [dict keys $gated]] {
  set members [dict get $gated $gate]
  lassign [summary [lmap row $members {dict get $row time}]] count low mean high
  set above [lsort -unique -integer [lmap row $members {dict get $row above}]]
  set below [lsort -unique -integer [lmap row $members {dict get $row below}]]
  set above [expr {[llength $above] > 1 ? "[lindex $above 0]-[lindex $above end]" : $above}]
  set below [expr {[llength $below] > 1 ? "[lindex $below 0]-[lindex $below end]" : $below}]
  if {$gate eq "none"} {
    puts $out [format "%-44s %6s %6s %6s %5s %5s %9d %8.3f %8.3f %8.3f" "ungated" - - - $above $below $count $low $mean $high]
    continue
  }
  set inst [$block findInst $gate]
  set clock_in [arrival [$inst findITerm CLK] clk_core]
  set clock_out [arrival [$inst findITerm GCLK] clk_core]
  puts $out [format "%-44s %6.3f %6.3f %6.3f %5s %5s %9d %8.3f %8.3f %8.3f" $gate $clock_in $clock_out \
    [expr {$clock_out - $clock_in}] $above $below $count $low $mean $high]
}

# Extremes
set sorted [lsort -real -index 3 [lmap row $rows {list [dict get $row name] [dict get $row gate] [dict get $row side] \
  [dict get $row time] [dict get $row distance] [dict get $row depth] [dict get $row x] [dict get $row y]}]]
foreach {title part} {"earliest registers" {0 14} "latest registers" {end-14 end}} {
  puts $out ""
  puts $out [format "%-52s %-40s %-7s %7s %6s %6s %11s" $title gate side arrival um depth "x, y um"]
  foreach entry [lrange $sorted {*}$part] {
    lassign $entry name gate side time distance depth x y
    puts $out [format "%-52s %-40s %-7s %7.3f %6.0f %6d %5.0f,%5.0f" $name $gate $side $time $distance $depth $x $y]
  }
}
if {$out ne "stdout"} {
  close $out
}
