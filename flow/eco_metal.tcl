# Metal-only ECO on the final database, by new connections on spare and tie cells

set ::clock_tree_built 1
source flow/open.tcl
source flow/report.tcl
source flow/extract.tcl
source flow/eco_change.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc timing_summary {} {
  set summary {}
  foreach corner {slow fast} {
    dict set summary $corner [list [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
  return $summary
}

proc path_slack {name delay} {
  set paths [find_timing_paths -through [sta::find_net $name] -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {from to} {
  lassign [center $from] x1 y1
  lassign [center $to] x2 y2
  return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / $::dbu}]
}

proc antenna_nets {file} {
  check_antennas -report_file $file
  set handle [open $file]
  set nets [regexp -all -inline -line {^Net: (\S+)} [read $handle]]
  close $handle
  return [lmap {line name} $nets {set name}]
}

# Base timing on the base's own parasitics
read_spef -corner slow $::env(ECO_BASE_SPEF)_slow.spef
read_spef -corner fast $::env(ECO_BASE_SPEF)_fast.spef
set timing_before [timing_summary]

# Cells and wires as they stand
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  return [list [$wire length] [$wire count]]
}
set wires_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set wires_before [$net getName] [wire_signature $net]
  }
}

# Antenna violations that the base has already are the base's own
set antennas_before [antenna_nets $::env(REPORT_DIR)/eco_metal_antennas_base.txt]

# Change description
read_change $::env(ECO_CHANGE)
utl::info FLW 71 "[dict size $::change(spares)] spares and [llength $::change(edits)] edits in $::env(ECO_CHANGE)"

# Free spares
# A spare is free while every input that a change may use hangs on a tie
# cell: the D pin of a flip-flop, whose clock, reset and scan pins are wired
# already, or every input of a gate.
proc spare_inputs {inst} {
  if {[[$inst getMaster] isSequential]} {
    return [list [$inst findITerm D]]
  }
  return [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}
proc spare_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}
proc is_tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [net_driver $net]
  return [expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}
set free {}
foreach inst [$block getInsts] {
  if {![string match $::env(SPARE_PATTERN) [$inst getName]]} continue
  set inputs [spare_inputs $inst]
  set tied [llength $inputs]
  foreach iterm $inputs {
    set tied [expr {$tied && [is_tied $iterm]}]
  }
  if {$tied} {
    lappend free $inst
  }
}
utl::info FLW 72 "[llength $free] free spares match $::env(SPARE_PATTERN)"

# What each spare joins: a net that it reads, the cells that read its
# output, and other spares
set joins {}
foreach edit $::change(edits) {
  lassign $edit kind pin net
  if {$kind ne "connect"} continue
  if {[lindex $pin 0] eq "spare"} {
    if {[lindex $net 0] eq "output"} {
      dict lappend joins [lindex $pin 1] [list spare [lindex $net 1]]
    } else {
      dict lappend joins [lindex $pin 1] [list net $net]
    }
  }
  if {[lindex $net 0] eq "output"} {
    if {[lindex $pin 0] eq "spare"} {
      dict lappend joins [lindex $net 1] [list spare [lindex $pin 1]]
    } else {
      dict lappend joins [lindex $net 1] [list cell [$pin getInst]]
    }
  }
}

# Wire that a spare at a place would add: to the nearest pin of each net
# that it reads, and to each cell and chosen spare that it joins
proc net_reach {inst net} {
  return [tcl::mathfunc::min {*}[lmap iterm [$net getITerms] {distance $inst [$iterm getInst]}]]
}
proc wire_length {inst label} {
  set length 0.0
  foreach end [dict get $::joins $label] {
    lassign $end kind object
    switch $kind {
      cell {
        set length [expr {$length + [distance $inst $object]}]
      }
      spare {
        if {[dict exists $::chosen $object]} {
          set length [expr {$length + [distance $inst [dict get $::chosen $object]]}]
        }
      }
      net {
        set length [expr {$length + [net_reach $inst $object]}]
      }
    }
  }
  return $length
}
proc placed_ends {label} {
  set count 0
  foreach end [dict get $::joins $label] {
    if {[lindex $end 0] ne "spare" || [dict exists $::chosen [lindex $end 1]]} {
      incr count
    }
  }
  return $count
}
proc nearest_spare {label type} {
  set best ""
  foreach inst $::free {
    if {![string match sg13g2_${type}_* [[$inst getMaster] getName]]} continue
    set length [wire_length $inst $label]
    if {$best eq "" || $length < $best_length} {
      set best $inst
      set best_length $length
    }
  }
  if {$best eq ""} {
    utl::error FLW 74 "no free spare of type $type for $label"
  }
  return $best
}

# Spares are chosen in the order declared, each as soon as something that
# it joins is placed, and each the free one of its type that adds the least
# wire. Each is then chosen again in turn against all the others, since an
# early choice sees only part of what it joins, until no choice changes.
set chosen {}
dict for {label type} $::change(spares) {
  if {![dict exists $joins $label]} {
    utl::error FLW 73 "spare $label joins nothing"
  }
}
while {[dict size $chosen] < [dict size $::change(spares)]} {
  set progress 0
  dict for {label type} $::change(spares) {
    if {[dict exists $chosen $label] || ![placed_ends $label]} continue
    set inst [nearest_spare $label $type]
    dict set chosen $label $inst
    set free [lsearch -all -inline -not -exact $free $inst]
    set progress 1
  }
  if {!$progress} {
    utl::error FLW 73 "spares [lmap label [dict keys $::change(spares)] {expr {[dict exists $chosen $label] ? [continue] : $label}}] join only each other"
  }
}
for {set round 0} {$round < 20} {incr round} {
  set changed 0
  dict for {label type} $::change(spares) {
    set current [dict get $chosen $label]
    lappend free $current
    set inst [nearest_spare $label $type]
    if {$inst ne $current && [wire_length $inst $label] < [wire_length $current $label]} {
      dict set chosen $label $inst
      set changed 1
    } else {
      set inst $current
    }
    set free [lsearch -all -inline -not -exact $free $inst]
  }
  if {!$changed} break
}

# Distances for the report, taken before the change connects anything
set spare_ends {}
dict for {label inst} $chosen {
  set ends {}
  foreach end [dict get $joins $label] {
    lassign $end kind object
    switch $kind {
      cell {
        lappend ends [format "%.1f %s" [distance $inst $object] [$object getName]]
      }
      spare {
        lappend ends [format "%.1f %s" [distance $inst [dict get $chosen $object]] $object]
      }
      net {
        lappend ends [format "%.1f %s" [net_reach $inst $object] [$object getName]]
      }
    }
  }
  dict set spare_ends $label $ends
}

# Registers and ports whose next state or value each rewired input of a
# base cell reaches, for the report
proc reached_endpoints {iterm} {
  set reached {}
  set seen {}
  set cells [list [$iterm getInst]]
  for {set depth 0} {$depth < 32 && [llength $cells]} {incr depth} {
    set next {}
    foreach inst $cells {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach bterm [[$output getNet] getBTerms] {
          dict set reached [$bterm getName] 1
        }
        foreach load [[$output getNet] getITerms] {
          if {![$load isInputSignal]} continue
          set cell [$load getInst]
          if {[dict exists $seen [$cell getName]]} continue
          dict set seen [$cell getName] 1
          if {[is_sequential $cell]} {
            dict set reached [$cell getName] 1
          } else {
            lappend next $cell
          }
        }
      }
    }
    set cells $next
  }
  return [lsort [dict keys $reached]]
}
set rewired {}
foreach edit $::change(edits) {
  lassign $edit kind pin
  if {$kind eq "connect" && [lindex $pin 0] ne "spare" && [$pin isInputSignal]} {
    dict set rewired [$pin getName] [reached_endpoints $pin]
  }
}

# Base timing through the nets that the change reaches
set slack_before {}
foreach edit $::change(edits) {
  foreach item [lrange $edit 1 end] {
    if {[lindex $item 0] in {spare output}} continue
    set net [expr {[string match *dbITerm* $item] ? [$item getNet] : $item}]
    if {$net ne "NULL" && ![dict exists $slack_before [$net getName]]} {
      dict set slack_before [$net getName] [list [path_slack [$net getName] max] [path_slack [$net getName] min]]
    }
  }
}

# Edits
# Spares and their tie cells are dont_touch, which odb enforces on every
# connection, so the flag is lifted for the edit and set again after it.
set held {}
proc lift {object} {
  if {$object ne "NULL" && [$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::held $object
  }
}
proc spare_pin {reference} {
  lassign $reference kind label pin
  return [find_iterm [dict get $::chosen $label] $pin]
}
set touched {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}
dict for {label inst} $chosen {
  if {[$block findNet $label] ne "NULL"} {
    utl::error FLW 75 "net $label exists already"
  }
  lift $inst
  set output [spare_output $inst]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $label]
    $output connect $net
  } else {
    if {[llength [$net getBTerms]]} {
      utl::error FLW 75 "[$inst getName] drives a port"
    }
    lift $net
    $net rename $label
  }
  touch $net
}
foreach edit $::change(edits) {
  lassign $edit kind pin target
  if {[lindex $pin 0] eq "spare"} {
    set pin [spare_pin $pin]
  }
  if {$kind eq "connect"} {
    if {[lindex $target 0] eq "output"} {
      set target [[spare_output [dict get $chosen [lindex $target 1]]] getNet]
    }
    lift [$pin getInst]
    lift [$pin getNet]
    lift $target
    touch [$pin getNet]
    $pin disconnect
    $pin connect $target
    touch $target
  } else {
    set to $target
    if {[lindex $to 0] eq "spare"} {
      set to [spare_pin $to]
    }
    if {![$pin isOutputSignal] || ![$to isOutputSignal]} {
      utl::error FLW 76 "move takes output pins: [$pin getName], [$to getName]"
    }
    set net [$pin getNet]
    set old [$to getNet]
    if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] > 1} {
      utl::error FLW 76 "[$to getName] drives [$old getName], which has loads"
    }
    foreach object [list [$pin getInst] [$to getInst] $net $old] {
      lift $object
    }
    $pin disconnect
    $to disconnect
    $to connect $net
    touch $net

    # FROM keeps the idle net of TO, so that it stays in the netlist as the
    # idle cell of a strap pair does, and the two nets trade names, since a
    # new synthesis would name each after its driver.
    if {$old ne "NULL"} {
      $pin connect $old
      set name [$net getName]
      set idle_name [$old getName]
      dict unset touched $name
      dict unset touched $idle_name
      $net rename "$name.eco_swap"
      $old rename $name
      $net rename $idle_name
      touch $net
      touch $old
    }
  }
}

# Every changed net must still have exactly one driver, or none and no
# loads. An input port drives its net and an output port is a load.
set emptied {}
dict for {name net} $touched {
  set drivers 0
  set loads 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers == 0 && $loads == 0} {
    lappend emptied $name
  } elseif {$drivers != 1} {
    utl::error FLW 77 "net $name has $drivers drivers after the change"
  }
}

# Nets that changed lose their wires and are routed again
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach name $emptied {
  set net [dict get $touched $name]
  set held [lsearch -all -inline -not -exact $held $net]
  odb::dbNet_destroy $net
  dict unset touched $name
}

# Changed nets routed around every other net
# Read back from the final database, the clock nets' wires break their
# non-default rules' wider spacing beside Metal1 pins and rails in a few
# hundred places, though the kit's deck passes them, and a detailed route
# of the whole database rewrites those nets and their neighbours far from
# the change. The change's nets are therefore routed in a session of their
# own, read from a DEF in which every other net is special wiring, which the
# router leaves as it is, and their wires are copied back. Special wiring
# has no rule, so clock wires are drawn wider by their rule's extra spacing.
# A held net that the router cannot pass at a changed net's pin is freed and
# routed with the changed nets in the next round, and a clock net there is
# drawn without the extra width on that layer instead, as the frozen layout
# has it beside its own pins.
proc violations {file} {
  if {![file exists $file]} {
    utl::error FLW 83 "the change's router wrote no report $file"
  }
  set handle [open $file]
  set found {}
  foreach {match sources layer} [regexp -all -inline {srcs: ([^\n]*)\n[^\n]*on Layer (\S+)} [read $handle]] {
    foreach {net_match name} [regexp -all -inline {net:(\S+)} $sources] {
      lappend found [list $name $layer]
    }
  }
  close $handle
  return $found
}
set freed {}
set plain {}
set free_nets $::env(BUILD_DIR)/eco_free_nets.txt
set plain_nets $::env(BUILD_DIR)/eco_plain_nets.txt
set route_log [file join [file dirname [file normalize $::env(REPORT_DIR)]] logs metal_route]
for {set round 1} {1} {incr round} {
  set handle [open $free_nets w]
  puts $handle [join [lsort [concat [dict keys $touched] [dict keys $freed]]] \n]
  close $handle
  set handle [open $plain_nets w]
  dict for {name layers} $plain {
    foreach layer $layers {
      puts $handle "$name $layer"
    }
  }
  close $handle
  write_def $::env(BUILD_DIR)/eco_patched.def
  exec python3 flow/eco_hold_nets.py --def $::env(BUILD_DIR)/eco_patched.def --tech-lef $::env(TECH_LEF) \
    --free $free_nets --plain $plain_nets --output $::env(BUILD_DIR)/eco_held.def >@ stdout 2>@ stderr
  exec env ECO_HELD_DEF=$::env(BUILD_DIR)/eco_held.def ECO_FREE_NETS=$free_nets \
    ECO_ROUTED_DEF=$::env(BUILD_DIR)/eco_routed.def ECO_ROUTE_DRC=$::env(REPORT_DIR)/eco_metal_drc.rpt \
    openroad -no_splash -exit flow/eco_route.tcl > ${route_log}_$round.log 2>@ stderr
  set blocking {}
  foreach item [violations $::env(REPORT_DIR)/eco_metal_drc.rpt] {
    lassign $item name layer
    if {![dict exists $touched $name] && ![dict exists $freed $name] && $item ni $blocking} {
      lappend blocking $item
    }
  }
  utl::info FLW 84 "round $round of the change's routing: held nets in violations [join [lsort -unique [lmap item $blocking {lindex $item 0}]] {, }]"
  if {![llength $blocking] || $round == $::env(ECO_ROUTE_ROUNDS)} break
  foreach item $blocking {
    lassign $item name layer
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK"} {
      if {[dict exists $plain $name] && $layer in [dict get $plain $name]} {
        utl::error FLW 83 "clock net $name blocks the change's routing on $layer"
      }
      dict lappend plain $name $layer
      continue
    }
    if {[dict exists $freed $name]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set freed $name $net
  }
}

# Wires of the changed nets from the routed DEF
proc routed_statements {file names} {
  set wanted {}
  foreach name $names {
    dict set wanted $name 1
  }
  set statements {}
  set handle [open $file]
  set in_nets 0
  set current ""
  while {[gets $handle line] >= 0} {
    if {!$in_nets} {
      set in_nets [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} break
    set text [string trim $line]
    if {[string match "- *" $text]} {
      set current [lindex [split $text] 1]
      if {![dict exists $wanted $current]} {
        set current ""
      }
    }
    if {$current eq ""} continue
    foreach {match kind body} [regexp -all -inline {(\+ ROUTED|NEW) ([^+;]*)} $text] {
      dict lappend statements $current [string trim $body]
    }
    if {[string match "*;" $text]} {
      set current ""
    }
  }
  close $handle
  return $statements
}
proc encode_wire {net statements} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach statement $statements {
    set tokens [regexp -all -inline {\([^)]*\)|\S+} $statement]
    set layer [$tech findLayer [lindex $tokens 0]]
    if {$layer eq "NULL"} {
      utl::error FLW 82 "[$net getName]: unknown layer in $statement"
    }
    $encoder newPath $layer ROUTED
    set x ""
    set y ""
    for {set index 1} {$index < [llength $tokens]} {incr index} {
      set token [lindex $tokens $index]
      if {$token eq "TAPER"} continue
      if {[string index $token 0] eq "("} {
        set values [string trim $token "() "]
        lassign $values point_x point_y ext
        if {$point_x ne "*"} {
          set x $point_x
        }
        if {$point_y ne "*"} {
          set y $point_y
        }
        if {$ext eq ""} {
          $encoder addPoint $x $y
        } else {
          $encoder addPoint $x $y $ext 0
        }
      } elseif {$token eq "RECT"} {
        incr index
        $encoder addRect {*}[string trim [lindex $tokens $index] "() "]
      } elseif {[set via [$tech findVia $token]] ne "NULL"} {
        $encoder addTechVia $via
      } elseif {[set via [$block findVia $token]] ne "NULL"} {
        $encoder addVia $via
      } else {
        utl::error FLW 82 "[$net getName]: unknown token $token in $statement"
      }
    }
  }
  $encoder end
}
set statements [routed_statements $::env(BUILD_DIR)/eco_routed.def [concat [dict keys $touched] [dict keys $freed]]]
dict for {name net} [dict merge $touched $freed] {
  if {[dict exists $statements $name]} {
    encode_wire $net [dict get $statements $name]
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    utl::error FLW 82 "changed net $name has no wires after routing"
  }
}
foreach object $held {
  $object setDoNotTouch 1
}

# Base layers unchanged
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed_cells $name
  }
}
if {[llength $changed_cells] || [llength [$block getInsts]] != [dict size $cells_before]} {
  utl::error FLW 78 "cells changed: [lrange $changed_cells 0 9]"
}

# Nets whose wires differ from the base, the router's neighbours included
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne [wire_signature $net]} {
    lappend rerouted $name
  }
}

set antennas_after [antenna_nets $::env(REPORT_DIR)/eco_metal_antennas.txt]
set antennas_new [lmap name $antennas_after {expr {$name in $antennas_before ? [continue] : $name}}]
set route_violations 0
if {[file exists $::env(REPORT_DIR)/eco_metal_drc.rpt]} {
  set handle [open $::env(REPORT_DIR)/eco_metal_drc.rpt]
  set route_violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}

write_db $::env(STAGE_OUTPUT)
write_def $::env(BUILD_DIR)/6_final.def

# Reports with extracted parasitics
extract_corners $::env(BUILD_DIR)/6_final
set timing_after [timing_summary]
clock_report 6_final
stage_report 6_final

set report [open $::env(REPORT_DIR)/eco_metal.txt w]
puts $report "change $::env(ECO_CHANGE) on $::env(STAGE_INPUT)"
puts $report ""
puts $report [format "%-32s %-26s %-17s %8s %8s  %s" label spare cell x y "distance to what it joins (um)"]
dict for {label inst} $chosen {
  lassign [center $inst] x y
  set ends [dict get $spare_ends $label]
  puts $report [format "%-32s %-26s %-17s %8.2f %8.2f  %s" $label [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / $dbu}] [expr {$y / $dbu}] [join $ends ", "]]
}
puts $report ""
puts $report "inputs of base cells rewired, and the registers and ports that they reach"
dict for {name reached} $rewired {
  puts $report "  $name: [join $reached {, }]"
}
puts $report ""
puts $report "nets changed by the description: [dict size $touched], emptied and removed: [llength $emptied]"
foreach name [lsort [dict keys $touched]] {
  puts $report "  $name"
}
puts $report "nets not named by the description that blocked a changed net and were routed again: [dict size $freed]"
foreach name [lsort [dict keys $freed]] {
  puts $report "  $name"
}
puts $report "clock nets held without their rule's extra spacing at a changed net's pin: [dict size $plain]"
foreach name [lsort [dict keys $plain]] {
  puts $report "  $name on [join [lsort -unique [dict get $plain $name]] {, }]"
}
puts $report "nets whose wires changed: [llength $rerouted]"
foreach name [lsort $rerouted] {
  puts $report "  $name"
}
puts $report "cells changed: 0, routing violations: $route_violations"
puts $report "nets with antenna violations: [llength $antennas_before] before ([join $antennas_before {, }]),\
  [llength $antennas_after] after, [llength $antennas_new] new ([join $antennas_new {, }])"
puts $report ""
puts $report "worst slack, flow SDC        setup before  after   hold before  after"
foreach corner {slow fast} {
  lassign [dict get $timing_before $corner] setup_before hold_before
  lassign [dict get $timing_after $corner] setup_after hold_after
  puts $report [format "  %-26s %9.3f %9.3f %9.3f %9.3f" $corner $setup_before $setup_after $hold_before $hold_after]
}
puts $report ""
puts $report "worst paths through each changed net, flow SDC, ns"
puts $report [format "  %-40s %13s %13s %13s %13s" net "setup before" after "hold before" after]
foreach name [lsort [concat [dict keys $touched] $emptied]] {
  lassign {"" ""} setup_before hold_before
  if {[dict exists $slack_before $name]} {
    lassign [dict get $slack_before $name] setup_before hold_before
  }
  lassign {"" ""} setup_after hold_after
  if {[dict exists $touched $name]} {
    set setup_after [path_slack $name max]
    set hold_after [path_slack $name min]
  }
  puts $report [format "  %-40s %13s %13s %13s %13s" $name $setup_before $setup_after $hold_before $hold_after]
}
close $report

if {$route_violations} {
  utl::error FLW 79 "$route_violations routing violations after detailed routing"
}
if {[llength $antennas_new]} {
  utl::error FLW 79 "new antenna violations on [join $antennas_new {, }], which a metal-only change cannot mend with diodes"
}
