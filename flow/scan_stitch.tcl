# Scan stitching by location, sourced after global placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Clock domain of each scan flop
# We walk back from the clock pin through clock gates and buffers to the port.
# An inverted clock would need a lockup latch, which the chains don't have.
set domain_of {}
set scan_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set port ""
  for {set depth 0} {$depth < 32 && $port eq ""} {incr depth} {
    if {$net eq "NULL"} break
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} break
    set cell [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv* $cell]} {
      utl::error FLW 20 "[$inst getName] has an inverted clock"
    }
    set input [expr {[string match sg13g2_slgcp* $cell] ? "CLK" : "A"}]
    set net [[[$driver getInst] findITerm $input] getNet]
  }
  if {$port ni {clk_core clk_axi}} {
    utl::error FLW 21 "[$inst getName] is clocked from '$port', not from clk_core or clk_axi"
  }
  dict set domain_of [$inst getName] $port
  lappend scan_flops $inst
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order within a strip
# The chain runs south down the west half of its strip and back north up the
# east half, in bands that alternate direction, so it starts and ends near the
# scan pins on the north edge.
proc strip_order {flops band} {
  set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[location $inst] }]]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach side [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {down up} {
    set banded {}
    foreach entry $side {
      lassign $entry inst x y
      set row [expr {$y / $band}]
      set key [expr {$direction eq "down" ? -$row : $row}]
      set sweep [expr {($row % 2) ? -$x : $x}]
      lappend banded [list $inst $key $sweep]
    }
    set banded [lsort -integer -index 1 [lsort -integer -index 2 $banded]]
    foreach entry $banded {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# Chains
# The clk_axi flops make one chain, and the clk_core flops are split into
# strips of equal count from west to east, one chain each.
set axi_flops {}
set core_flops {}
foreach inst $scan_flops {
  if {[dict get $domain_of [$inst getName]] eq "clk_axi"} {
    lappend axi_flops $inst
  } else {
    lappend core_flops $inst
  }
}
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set band [expr {round($::env(SCAN_BAND) * $dbu)}]
set core_by_x [lmap entry [lsort -integer -index 1 [lmap inst $core_flops { list $inst {*}[location $inst] }]] { lindex $entry 0 }]
set chains {}
set core_index 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  if {$chain == $::env(SCAN_AXI_CHAIN)} {
    dict set chains $chain [strip_order $axi_flops $band]
    continue
  }
  set first [expr {$core_index * [llength $core_by_x] / $core_chains}]
  set last [expr {($core_index + 1) * [llength $core_by_x] / $core_chains - 1}]
  dict set chains $chain [strip_order [lrange $core_by_x $first $last] $band]
  incr core_index
}

# Stitch
# Each flop's scan input takes the previous flop's Q. The chain's scan_out
# port leaves its tie-off for the last Q, and the idle tie cell is removed.
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}
proc output_net {block inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}
# The tie-off that synthesis left on a scan_out port, a tie cell and any
# buffers after it, drives nothing once the port moves to its chain. We remove
# it, since its net keeps the port's name and a netlist written later would
# show the port with two drivers.
proc remove_idle_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch]} break
    set input NULL
    if {[string match sg13g2_buf* $master]} {
      set input [[$inst findITerm A] getNet]
    } elseif {![string match sg13g2_tie* $master]} {
      break
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

set report [open $::env(REPORT_DIR)/4_scan_chains.txt w]
dict for {chain flops} $chains {
  set previous [port_net $block "scan_in\[$chain\]"]
  set length 0
  set last_location [location [lindex $flops 0]]
  foreach inst $flops {
    set iterm [$inst findITerm SCD]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $previous
    set previous [output_net $block $inst]
    lassign $last_location x0 y0
    lassign [location $inst] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    set last_location [list $x1 $y1]
  }
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_idle_driver $old
  }
  $bterm connect $previous
  set clock [dict get $domain_of [[lindex $flops 0] getName]]
  puts $report [format "chain %d %-9s %5d flops %8.0f um between flops" $chain $clock [llength $flops] [expr {double($length) / $dbu}]]
}
close $report
