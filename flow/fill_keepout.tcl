# Wires that the fill keeps clear of: the clock trees, the critical paths
# and the read paths
#
# Clock trees: every net of signal type CLOCK, from the clock ports through
# the tree's buffers and gates to the register and SRAM clock pins.
# Critical paths: every net whose driver's setup slack at the slow corner,
# with the final database's own extraction, lies within FILL_SLACK_WINDOW of
# the worst slack of its mode. The fill can cost a path as much as a tenth
# of a nanosecond and more (run r16's bound), so these nets get the clock
# trees' halos.
# Read paths: every net that lies both downstream of a delay-buffer SRAM's
# read data and upstream of an out_data port, traced through logic and
# through registers by their D pins only (so neither the scan chains nor
# the reset tree widen the cone), and stopping at macros.
#
# Two steps, each a session:
#   FILL_STEP=critical FILL_MODE=func|shift: the critical nets of a mode,
#     one name a line, to STAGE_OUTPUT (the mode's SDC, the slow corner,
#     STAGE_SPEF)
#   FILL_STEP=wires FILL_CRITICAL="files": one line per wire segment,
#     "CLASS LAYER XL YL XH YH" in DBU, to STAGE_OUTPUT, and a summary to
#     the log. Vias are left out: their pads lie inside the wires' halos.

if {$::env(FILL_STEP) eq "critical"} {
  foreach lib [concat [list $::env(SLOW_STDCELL_LIB)] $::env(SLOW_SRAM_LIBS)] {
    read_liberty $lib
  }
  read_db $::env(STAGE_INPUT)
  set ::clock_tree_built 1
  read_sdc constraints/ceq_$::env(FILL_MODE).sdc
  set_propagated_clock [all_clocks]
  if {![file exists $::env(STAGE_SPEF)]} {
    puts "ERROR: $::env(STAGE_SPEF) is missing"
    exit 1
  }
  read_spef $::env(STAGE_SPEF)
  set worst [worst_slack -max]
  set limit [expr {$worst + $::env(FILL_SLACK_WINDOW)}]
  set out [open $::env(STAGE_OUTPUT) w]
  set count 0
  foreach net [get_nets *] {
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set slack [get_property $driver slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack < $limit} {
        # The database's name, which escapes what the timer's does not
        puts $out [[sta::sta_to_db_net $net] getName]
        incr count
        break
      }
    }
  }
  close $out
  puts [format "FILL_KEEPOUT critical nets of mode %s: %d, worst setup slack %.3f ns, window %.2f ns" \
    $::env(FILL_MODE) $count $worst $::env(FILL_SLACK_WINDOW)]
  exit 0
}

# The database alone: no timing is needed
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

proc is_register {master} {
  return [string match sg13g2_*dfrbp* [$master getName]]
}
proc is_macro {master} {
  return [$master isBlock]
}

# Forward from the delay buffer's read data. The history banks' read data
# reaches most of the datapath (19,819 nets in run r15, against 7,158 from
# the delay buffer), and the latency limit binds only the delay buffer's.
set read_sources {RM_IHPSG13_1P_1024x64_*}
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set wanted 0
  foreach pattern $read_sources {
    if {[string match $pattern [$master getName]]} { set wanted 1 }
  }
  if {!$wanted} continue
  foreach iterm [$inst getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
}
set macro_nets [llength $queue]
set downstream [dict create]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $downstream [$net getName]]} continue
  dict set downstream [$net getName] $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_macro $master]} continue
    if {[is_register $master] && [[$iterm getMTerm] getName] ne "D"} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}

# Back from the out_data ports
set queue {}
foreach bterm [$block getBTerms] {
  if {[string match out_data* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend queue [$bterm getNet]
  }
}
set port_nets [llength $queue]
set upstream [dict create]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $upstream [$net getName]]} continue
  dict set upstream [$net getName] $net
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_macro $master]} continue
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      if {[is_register $master] && [[$input getMTerm] getName] ne "D"} continue
      lappend queue [$input getNet]
    }
  }
}

set classes [dict create]
dict for {name net} $downstream {
  if {[dict exists $upstream $name] && [$net getSigType] eq "SIGNAL"} {
    dict set classes $name [list read $net]
  }
}
set read_nets [dict size $classes]

# Critical nets: the clock trees' halos, whether or not on a read path
set critical_nets 0
foreach file $::env(FILL_CRITICAL) {
  set input [open $file]
  while {[gets $input name] >= 0} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts "ERROR: critical net $name of $file is not in the database"
      exit 1
    }
    if {[$net getSigType] ne "SIGNAL"} continue
    if {![dict exists $classes $name] || [lindex [dict get $classes $name] 0] ne "critical"} {
      if {[dict exists $classes $name]} {
        incr read_nets -1
      }
      dict set classes $name [list critical $net]
      incr critical_nets
    }
  }
  close $input
}

set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set classes [$net getName] [list clock $net]
    incr clock_nets
  }
}

# Wire segments
set out [open $::env(STAGE_OUTPUT) w]
puts $out "# keep-out wires of the fill: class layer xl yl xh yh (DBU)"
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set segments [dict create clock 0 critical 0 read 0]
set length [dict create clock 0 critical 0 read 0]
dict for {name entry} $classes {
  lassign $entry kind net
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      set xl [$shape xMin]
      set yl [$shape yMin]
      set xh [$shape xMax]
      set yh [$shape yMax]
      puts $out "$kind [[$shape getTechLayer] getName] $xl $yl $xh $yh"
      dict incr segments $kind
      dict set length $kind [expr {[dict get $length $kind] + max($xh - $xl, $yh - $yl)}]
    }
  }
}
close $out

puts "FILL_KEEPOUT read data nets of the SRAMs: $macro_nets, out_data nets: $port_nets"
puts "FILL_KEEPOUT downstream nets: [dict size $downstream], upstream nets: [dict size $upstream]"
foreach kind {clock critical read} {
  set count [dict get [dict create clock $clock_nets critical $critical_nets read $read_nets] $kind]
  puts [format "FILL_KEEPOUT %-5s nets %6d  segments %7d  length %9.1f um" $kind $count \
    [dict get $segments $kind] [expr {[dict get $length $kind] / double($dbu)}]]
}
if {$clock_nets == 0 || $read_nets == 0 || $critical_nets == 0} {
  puts "ERROR: no clock, critical or read-path nets found"
  exit 1
}
