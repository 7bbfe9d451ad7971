# Clock trees for clk_core and clk_axi, SRAM clocks ahead of the registers

source flow/open.tcl
source flow/report.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Clock gates by side of the island
# The island lets wires cross north-south only through the gap between its
# columns, which the tree builder does not know. A gate with registers both
# north and south of the island's middle gets a copy for those on its far
# side, so that no subtree below a gate spans the island. Registers east and
# west of the island count too, since an H-tree over both sides puts its
# branch points over the island. The copy takes the gate's clock, enable and
# scan enable, and sits among its registers.
set island_yl 1e12
set island_yh -1e12
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_1P_256x48* [[$inst getMaster] getName]]} continue
  set island_yl [expr {min($island_yl, [[$inst getBBox] yMin])}]
  set island_yh [expr {max($island_yh, [[$inst getBBox] yMax])}]
}
set island_y [expr {($island_yl + $island_yh) / 2}]
set gate_copies 0
foreach gate [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$gate getMaster] getName]]} continue
  set sides {north {} south {}}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend sides [expr {$y > $island_y ? "north" : "south"}] $iterm
  }
  if {[llength [dict get $sides north]] < $::env(CTS_CLUSTER_SIZE) || [llength [dict get $sides south]] < $::env(CTS_CLUSTER_SIZE)} continue
  set gate_y [[$gate getBBox] yMin]
  set far [expr {$gate_y > $island_y ? "south" : "north"}]
  set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$far"]
  foreach pin {CLK GATE SCE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set gated [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_$far"]
  [$copy findITerm GCLK] connect $gated
  set sum_x 0
  set sum_y 0
  foreach iterm [dict get $sides $far] {
    $iterm disconnect
    $iterm connect $gated
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength [dict get $sides $far]]
  $copy setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $copy setPlacementStatus PLACED
  incr gate_copies
  utl::info FLW 44 "[$gate getName]: $count registers $far of the island move to [$copy getName]"
}
if {$gate_copies} {
  detailed_placement
  estimate_parasitics -placement
}

# SRAM clock pins
# The tree builder would balance the SRAMs with the registers. We take their
# clock pins off clk_core while the trees are built and hang them on an
# earlier tree node below.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm A_CLK]
  lappend sram_clock_pins $iterm
  $iterm disconnect
}

# Register trees
# The kit's cells allow a fanout of 8, clock nets too, so leaf clusters hold
# at most 8 sinks. The clock gates are sinks of the upper tree, and each
# gated net gets its own tree below its gate. Dummy loads are left out, so
# every cell of the tree drives a clock pin. Left to infer the cluster
# buffer, the tree builder sizes it for a wire across the whole core and
# falls back to the largest cell of the list, so we name it, and the
# branches take the root buffer.
set leaf_cell [lindex $::env(CTS_BUFFERS) end]
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) -tree_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -sink_clustering_buffer $leaf_cell -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -dont_use_dummy_load -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Buffer sizes by stage
# The tree builder also puts its root buffer at every leaf branch point, so
# a gated tree too small for sink clusters drives its registers from it,
# six or so to a buffer. A tree buffer that drives only register clock pins
# takes the cluster buffer's size where the slew at its loads stays within
# 0.2 ns at the slow corner, about 0.13 ns at the typical one, so that every
# register hangs on the same cell. The cluster buffers of the gate tree
# drive wires of up to 1.5 mm between gates and take the root buffer's size.
proc load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}
set downsized 0
set upsized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_* $name]} continue
  set net [[$inst findITerm X] getNet]
  set registers_only 1
  foreach iterm [load_pins $net] {
    if {![is_register [$iterm getInst]]} {
      set registers_only 0
    }
  }
  set cell [[$inst getMaster] getName]
  if {!$registers_only} {
    if {$cell ne $::env(CTS_ROOT_BUFFER)} {
      replace_cell $name $::env(CTS_ROOT_BUFFER)
      incr upsized
    }
    continue
  }
  if {$cell eq $leaf_cell} continue
  replace_cell $name $leaf_cell
  set slew 0.0
  foreach iterm [load_pins $net] {
    set slew [expr {max($slew, [get_property [sta::find_pin [$iterm getName]] slew_max])}]
  }
  if {$slew <= 0.2} {
    incr downsized
  } else {
    replace_cell $name $cell
  }
}
utl::info FLW 48 "$downsized register drivers take $leaf_cell, $upsized gate tree buffers take $::env(CTS_ROOT_BUFFER)"

# Fanout of the tree
# At the end of the tree stage of trial r13a, two branch buffers below the
# estimate builder's south gate drove 16 registers each, over the kit's
# fanout limit of 8. A tree net over the limit has its loads split by place,
# along the longer axis of their spread, among leaf buffers of up to 8 loads
# each, and the trim below removes no balancing buffer whose driver would
# then exceed it.
# insert_buffer needs parasitics of the present netlist, which the resizing
# above has changed; with none to split, release 1.4 never came here.
estimate_parasitics -placement
set split_buffers 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  set loads [load_pins $net]
  if {[llength $loads] <= $::env(CTS_CLUSTER_SIZE)} continue
  set points {}
  foreach iterm $loads {
    set box [$iterm getBBox]
    lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set count [expr {int(ceil(double([llength $points]) / $::env(CTS_CLUSTER_SIZE)))}]
  set size [expr {int(ceil(double([llength $points]) / $count))}]
  for {set first 0} {$first < [llength $points]} {incr first $size} {
    set group [lrange $points $first [expr {$first + $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach point $group {
      incr sum_x [lindex $point 1]
      incr sum_y [lindex $point 2]
    }
    incr split_buffers
    insert_buffer -load_pins [lmap point $group {[lindex $point 0] getName}] -buffer_cell $leaf_cell \
      -location [list [expr {$sum_x / [llength $group] / double($dbu)}] [expr {$sum_y / [llength $group] / double($dbu)}]] \
      -buffer_name clock_split_buffer$split_buffers -net_name clock_split$split_buffers
  }
}
utl::info FLW 49 "$split_buffers leaf buffers split tree nets over $::env(CTS_CLUSTER_SIZE) loads"

# Legal places for the tree
# The trim below balances the arrivals of this placement, so the tree
# builder's buffers are legalized first. Legalized only at the end, they
# moved the earliest registers by up to 60 ps after the trim.
detailed_placement
estimate_parasitics -placement

# Far sinks
# A gate with few registers gets a small tree whose leaf clusters may join
# registers far apart. In run r09 one leaf buffer below the register file's
# active-settings gate drove four registers beside it and two clones of one
# of them that the clone stage had put 450 to 700 um away, by their loads;
# the clones' clock pins saw up to 383 ps of slew at the typical corner,
# against 150. A register or gate clock pin farther than CLOCK_LEAF_REACH
# from the cell that drives its clock gets a leaf buffer beside it, shared
# with the other far sinks of that net within a cluster's diameter.
# That buffer adds a stage to a branch that its long wire already makes
# late: in trial r10b the active-settings gate's registers, all of them
# over 250 um from their branch buffers, reached their clock 0.27 to
# 0.65 ns after the register mean at the slow corner. The leaf buffer
# therefore takes its clock from the node of its branch, up to the gate,
# whose arrival comes nearest the register mean less CLOCK_LEAF_STAGE, on a
# node with room for one more load; the trim below balances the rest.
proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set reach [expr {$::env(CLOCK_LEAF_REACH) * $dbu}]
set diameter [expr {$::env(CTS_CLUSTER_DIAMETER) * $dbu}]
set far_sinks {}
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    set iterm [$inst findITerm CLK]
  } elseif {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm CLK]
  } else {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set driver NULL
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver eq "NULL"} continue
  lassign [pin_point $driver] driver_x driver_y
  lassign [pin_point $iterm] x y
  if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
    dict lappend far_sinks [$net getName] [list $iterm $x $y]
  }
}
set leaf_buffers 0
set leaf_sinks 0
set leaf_raised 0
set register_sum 0.0
set register_count 0
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  set pin [sta::find_pin [$inst getName]/CLK]
  if {"clk_core" in [get_name [get_property $pin clocks]]} {
    set register_sum [expr {$register_sum + [get_property $pin arrival_max_rise]}]
    incr register_count
  }
}
set leaf_target [expr {$register_sum / $register_count - $::env(CLOCK_LEAF_STAGE)}]
# Nodes of a branch from a net upwards, each as its net and the arrival at
# its driver, ending at a gate's output or below the root
proc branch_nodes {net} {
  set nodes {}
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    lappend nodes [list $net [get_property [sta::find_pin [$driver getName]] arrival_max_rise]]
    if {![string match sg13g2_buf_* $cell]} break
    set net [[$inst findITerm A] getNet]
  }
  return $nodes
}
dict for {net_name sinks} $far_sinks {
  while {[llength $sinks]} {
    lassign [lindex $sinks 0] seed seed_x seed_y
    set group {}
    set rest {}
    foreach sink $sinks {
      lassign $sink iterm x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $diameter && [llength $group] < $::env(CTS_CLUSTER_SIZE)} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set sinks $rest
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    incr leaf_buffers
    incr leaf_sinks [llength $group]
    insert_buffer -load_pins [lmap sink $group {[lindex $sink 0] getName}] -buffer_cell $::env(CLOCK_LEAF_BUFFER) \
      -location [list [expr {$sum_x / [llength $group] / double($dbu)}] [expr {$sum_y / [llength $group] / double($dbu)}]] \
      -buffer_name clock_leaf_buffer$leaf_buffers -net_name clock_leaf$leaf_buffers
    set input [[[lindex $group 0 0] getNet] getITerms]
    foreach other $input {
      if {[$other isOutputSignal]} {
        set buffer [$other getInst]
      }
    }
    set best {}
    set best_error 1e9
    foreach node [branch_nodes [$block findNet $net_name]] {
      lassign $node net arrival
      set loads [llength [lsearch -all -not -inline [lmap other [$net getITerms] {$other isInputSignal}] 0]]
      if {$net ne [$block findNet $net_name] && $loads >= $::env(CTS_CLUSTER_SIZE)} continue
      if {abs($arrival - $leaf_target) < $best_error} {
        set best_error [expr {abs($arrival - $leaf_target)}]
        set best $net
      }
    }
    if {$best ne "" && $best ne [$block findNet $net_name]} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $best
      incr leaf_raised
    }
  }
}
utl::info FLW 47 "$leaf_sinks clock sinks farther than $::env(CLOCK_LEAF_REACH) um from their drivers get $leaf_buffers leaf buffers, $leaf_raised of them on a higher node"
if {$leaf_buffers} {
  estimate_parasitics -placement
}

# Register tree trim
# The tree builder balances each gate's subtree by an estimate and adds its
# balancing buffers whole, which on run r05 left the register file's gates
# up to 0.16 ns after the register mean and the shallow branches of the big
# gated subtrees up to 0.2 ns before it. We take the latest and the earliest
# register in turn, by their late arrival at the slow corner. Above the
# latest, the lowest balancing buffer goes whose removal keeps its subtree
# no earlier than the earliest register and its driver within 8 loads. Above the earliest, a buffer goes
# in front of the highest node whose subtree stays no later than the latest
# register, or else in front of the early registers on its own net. An
# insertion that makes the latest register later is taken back. The resizer
# keeps the wire estimates of the changed nets, so no round estimates anew.
proc tree_path {iterm} {
  set inputs {}
  set net [$iterm getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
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
      set input [$inst findITerm CLK]
    } elseif {[string match sg13g2_buf_* $cell]} {
      set input [$inst findITerm A]
    } else {
      break
    }
    lappend inputs $input
    set net [$input getNet]
  }
  return $inputs
}
proc late_arrival {name} {
  return [get_property [sta::find_pin $name] arrival_max_rise]
}
proc core_register_arrivals {pins} {
  set arrivals {}
  foreach iterm $pins {
    set pin [sta::find_pin [$iterm getName]]
    if {"clk_core" in [get_name [get_property $pin clocks]]} {
      dict set arrivals $iterm [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}
set register_pins {}
set balance_delays {}
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    lappend register_pins [$inst findITerm CLK]
  } elseif {[string match delaybuf_*_clk_core [$inst getName]]} {
    lappend balance_delays [expr {[late_arrival [$inst getName]/X] - [late_arrival [$inst getName]/A]}]
  }
}
set trim_cell [lindex $::env(CTS_BUFFERS) end]
set trim_buffers 0
set trim_removed 0
set tried {}
set step [expr {[llength $balance_delays] ? [tcl::mathop::+ {*}$balance_delays] / [llength $balance_delays] : 0.0}]
set arrivals [core_register_arrivals $register_pins]
set spread_before [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
for {set round 0} {$round < 120 && $step > 0} {incr round} {
  set cones {}
  set paths {}
  dict for {iterm time} $arrivals {
    set path [tree_path $iterm]
    dict set paths $iterm $path
    foreach input $path {
      if {[dict exists $cones $input]} {
        lassign [dict get $cones $input] low high
        dict set cones $input [list [expr {min($low, $time)}] [expr {max($high, $time)}]]
      } else {
        dict set cones $input [list $time $time]
      }
    }
  }
  set sorted [lsort -real -stride 2 -index 1 $arrivals]
  lassign [lrange $sorted 0 1] early low
  lassign [lrange $sorted end-1 end] late high

  set changed 0
  set added {}
  foreach input [dict get $paths $late] {
    set name [[$input getInst] getName]
    if {![string match delaybuf_*_clk_core $name]} continue
    set delay [expr {[late_arrival $name/X] - [late_arrival $name/A]}]
    set merged [expr {[llength [load_pins [$input getNet]]] - 1 + [llength [load_pins [[[$input getInst] findITerm X] getNet]]]}]
    if {$merged > $::env(CTS_CLUSTER_SIZE)} continue
    if {[lindex [dict get $cones $input] 0] - $delay >= $low} {
      remove_buffers [list $name]
      incr trim_removed
      set changed 1
      break
    }
  }

  if {!$changed} {
    set loads {}
    foreach input [dict get $paths $early] {
      if {[dict exists $tried [list [$input getName]]] || [lindex [dict get $cones $input] 1] + $step > $high} break
      set loads [list $input]
    }
    if {![llength $loads]} {
      foreach other [[$early getNet] getITerms] {
        if {[dict exists $arrivals $other] && [dict get $arrivals $other] + $step <= $high} {
          lappend loads $other
        }
      }
    }
    set names [lmap iterm $loads {$iterm getName}]
    if {[llength $names] && ![dict exists $tried $names]} {
      dict set tried $names 1
      set sum_x 0
      set sum_y 0
      foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      incr trim_buffers
      insert_buffer -load_pins $names -buffer_cell $trim_cell \
        -location [list [expr {$sum_x / [llength $loads] / double($dbu)}] [expr {$sum_y / [llength $loads] / double($dbu)}]] \
        -buffer_name clock_trim_buffer$trim_buffers -net_name clock_trim$trim_buffers
      set added [lindex $loads 0]
      set changed 1
    }
  }
  if {!$changed} break

  # insert_buffer adds a number to the name, so the new buffer is found as
  # the driver of its loads. remove_buffers with no valid name removes every
  # buffer in the design.
  set arrivals [core_register_arrivals $register_pins]
  if {$added ne "" && [tcl::mathfunc::max {*}[dict values $arrivals]] > $high} {
    set inserted ""
    foreach other [[$added getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set inserted [[$other getInst] getName]
      }
    }
    if {![string match clock_trim_buffer* $inserted]} {
      utl::error FLW 46 "no trim buffer drives [lindex $names 0]"
    }
    remove_buffers [list $inserted]
    set arrivals [core_register_arrivals $register_pins]
  }
}
estimate_parasitics -placement
set arrivals [core_register_arrivals $register_pins]
set trim_kept [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clock_trim_buffer*]]
utl::info FLW 45 [format "clk_core trim, %d rounds: %d balancing buffers removed, %d buffers added, late register arrivals %.3f ns apart against %.3f ns" \
  $round $trim_removed $trim_kept [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}] $spread_before]

# Source port of a clock net, through buffers only
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# clk_axi delay
# The clk_axi tree holds about 80 registers against 2,800 on clk_core, so
# it is much shorter. Buffers at its root bring its mean register arrival at
# the slow corner to that of the clk_core registers that it exchanges data
# with, since the crossing is timed as one domain.
proc mean_arrival {pins clock} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [dict get [pin_clock_arrivals $pin] $clock slow]}]
  }
  return [expr {$sum / [llength $pins]}]
}
set core_pins [crossing_clock_pins clk_core clk_axi]
set axi_pins [crossing_clock_pins clk_axi clk_core]
set core_mean [mean_arrival $core_pins clk_core]
set axi_port [$block findBTerm clk_axi]
set port_box [$axi_port getBBox]
set axi_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set axi_y [expr {[$port_box yMin] / double($dbu) - 10.0}]
set axi_delay_buffers 0
while {[mean_arrival $axi_pins clk_axi] < $core_mean - $::env(AXI_CLOCK_TOLERANCE) / 2.0} {
  incr axi_delay_buffers
  if {$axi_delay_buffers > 40} {
    utl::error FLW 40 "clk_axi still arrives early after 40 buffers"
  }
  insert_buffer -net [[$axi_port getNet] getName] -buffer_cell $::env(AXI_DELAY_BUFFER) \
    -location [list [expr {$axi_x + 4.0 * $axi_delay_buffers}] $axi_y] \
    -buffer_name clk_axi_delay$axi_delay_buffers -net_name clk_axi_delay$axi_delay_buffers
  estimate_parasitics -placement
}
utl::info FLW 41 [format "clk_axi: %d delay buffers, crossing registers at %.3f ns against %.3f ns on clk_core" \
  $axi_delay_buffers [mean_arrival $axi_pins clk_axi] $core_mean]

# Clock arrival and place of a pin
proc clock_arrival {iterm corner} {
  sta::worst_slack_cmd max
  return [dict get [clock_arrivals $iterm] clk_core $corner]
}
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# SRAM clocks
# Each SRAM clock pin joins a node of the ungated clk_core tree through a
# chain of buffers, one for each stretch of wire, with the node chosen so
# that node arrival and chain come nearest the lead that we want. A node
# behind a clock gate would stop the SRAM with its gate. The chain's first
# buffer sits by the node and its last by the pin.
set core_mean [mean_clock_arrival clk_core slow]
set target [expr {$core_mean - $::env(SRAM_CLOCK_LEAD)}]
set step [expr {$::env(SRAM_CLOCK_STEP) * $dbu}]
set nodes {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [clock_source $net] ne "clk_core"} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || [llength [$net getITerms]] > $::env(CTS_CLUSTER_SIZE)} continue
  lappend nodes [list $net {*}[pin_center $driver] [clock_arrival $driver slow]]
}
# Only nodes on the side of the macro that its pins face count. A node
# beyond the macro would take the chain round it, which the estimates before
# routing do not see, and history bank 1's lead fell from 0.37 ns to 0.08 ns
# at global route when its chain crossed the island.
set chain_buffers 0
foreach iterm $sram_clock_pins {
  lassign [pin_center $iterm] x y
  set macro_box [[$iterm getInst] getBBox]
  set faces_north [expr {$y > ([$macro_box yMin] + [$macro_box yMax]) / 2}]
  set best {}
  set best_error 1e9
  foreach node $nodes {
    lassign $node net node_x node_y arrival
    if {$faces_north ? $node_y < [$macro_box yMax] : $node_y > [$macro_box yMin]} continue
    set distance [expr {abs($x - $node_x) + abs($y - $node_y)}]
    set stages [expr {int(ceil($distance / $step))}]
    set error [expr {abs($arrival + $stages * $::env(SRAM_CLOCK_STAGE_DELAY) - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best [list $net $node_x $node_y $stages]
    }
  }
  lassign $best net node_x node_y stages
  $iterm connect $net
  estimate_parasitics -placement
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set fraction [expr {($stage - 0.5) / $stages}]
    set buffer_x [expr {($node_x + $fraction * ($x - $node_x)) / $dbu}]
    set buffer_y [expr {($node_y + $fraction * ($y - $node_y)) / $dbu}]
    incr chain_buffers
    insert_buffer -load_pins [list [$iterm getName]] -buffer_cell $::env(SRAM_CLOCK_BUFFER) \
      -location [list $buffer_x $buffer_y] -buffer_name sram_clock_buffer$chain_buffers -net_name sram_clock$chain_buffers
  }
}
estimate_parasitics -placement

# Each pin is then brought within the tolerance of the lead, a chain stage
# at a time, since the stage delay varies with the wire that it drives.
source flow/sram_clock.tcl
foreach iterm $sram_clock_pins {
  for {set round 0} {$round < 8} {incr round} {
    set lead [sram_clock_lead $iterm $core_mean]
    if {$lead > $::env(SRAM_CLOCK_LEAD) + $::env(SRAM_CLOCK_TOLERANCE)} {
      incr chain_buffers
      lengthen_sram_chain $iterm $::env(SRAM_CLOCK_BUFFER) sram_clock_buffer$chain_buffers
    } elseif {$lead < $::env(SRAM_CLOCK_LEAD) - $::env(SRAM_CLOCK_TOLERANCE)} {
      if {[shorten_sram_chain $iterm] eq "NULL"} break
    } else {
      break
    }
    estimate_parasitics -placement
  }
  utl::info FLW 43 [format "%s leads the clk_core mean by %.3f ns" [$iterm getName] [sram_clock_lead $iterm $core_mean]]
}

# The leaf and trim buffers, delay and SRAM chains are clock nets, routed like the trees
foreach inst [$block getInsts] {
  if {![string match clock_trim_buffer* [$inst getName]] && ![string match clk_axi_delay* [$inst getName]] \
    && ![string match sram_clock_buffer* [$inst getName]] && ![string match clock_leaf_buffer* [$inst getName]] \
    && ![string match clock_split_buffer* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      $net setSigType CLOCK
    }
  }
}

# Clock nets on their non-default rule
source flow/clock_rule.tcl
apply_clock_rule

# Legal places for the new buffers
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
clock_report 5_cts
stage_report 5_cts

write_db $::env(STAGE_OUTPUT)
