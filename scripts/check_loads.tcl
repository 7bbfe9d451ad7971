# Loads of every datapath register, the register classes against the
# specification's table, and the clone report against each clone's source

source scripts/check_results.tcl

# Limit of the specification
set max_loads 24

if {![file exists $::env(CHECK_DB)]} {
  result database 0 "$::env(CHECK_DB) is missing"
  finish
}
read_db $::env(CHECK_DB)
note database $::env(CHECK_DB)
set block [ord::get_db_block]

# Register classes and units of the plan
set groups_file [expr {[info exists ::env(CHECK_GROUPS)] ? $::env(CHECK_GROUPS) : "flow/register_groups.tcl"}]
source $groups_file
note units "[dict size $unit_of_net] top-level nets driven by unit outputs"

# The table of flow/register_groups.tcl against the specification's
# register-class table (section Register classes of the design plan). Each
# row of that list-table is a unit and its datapath, select and control
# registers, every name in double back quotes, or "none".
set plan_file [expr {[info exists ::env(CHECK_PLAN)] ? $::env(CHECK_PLAN) : "doc/plan.rst"}]
proc plan_classes {path} {
  if {![file exists $path]} {
    return -code error "$path is missing"
  }
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set start [lsearch -exact $lines "Register classes"]
  if {$start < 0} {
    return -code error "$path has no section Register classes"
  }
  set table [lsearch -start $start -exact $lines ".. list-table::"]
  if {$table < 0} {
    return -code error "section Register classes of $path has no list-table"
  }
  set rows {}
  set row {}
  foreach line [lrange $lines [expr {$table + 1}] end] {
    if {$line ne "" && ![string match " *" $line]} break
    if {$line eq "" || [regexp {^\s+:[\w-]+:} $line]} continue
    if {[regexp {^   \* - (.*)$} $line -> cell]} {
      if {[llength $row]} {
        lappend rows $row
      }
      set row [list $cell]
    } elseif {[regexp {^     - (.*)$} $line -> cell] && [llength $row]} {
      lappend row $cell
    } else {
      return -code error "unread line '$line' in the register-class table"
    }
  }
  if {[llength $row]} {
    lappend rows $row
  }
  set classes {}
  foreach row [lrange $rows 1 end] {
    if {[llength $row] != 4 || ![regexp {^``(\w+)``$} [lindex $row 0] -> unit]} {
      return -code error "row '[join $row { | }]' is not a unit and three classes"
    }
    foreach class {datapath select control} cell [lrange $row 1 end] {
      set names [lmap {match name} [regexp -all -inline {``(\w+)``} $cell] { set name }]
      if {![llength $names] && $cell ne "none"} {
        return -code error "unit $unit: $class cell '$cell' names no register"
      }
      dict set classes $unit $class $names
    }
  }
  return $classes
}
if {[catch {plan_classes $plan_file} plan]} {
  result plan_table 0 $plan
} else {
  set differences {}
  foreach unit [lsort -unique [concat [dict keys $plan] [dict keys $register_classes]]] {
    if {![dict exists $plan $unit] || ![dict exists $register_classes $unit]} {
      lappend differences "$unit is in only one table"
      continue
    }
    foreach class {datapath select control} {
      set ours [lsort [dict get $register_classes $unit $class]]
      set theirs [lsort [dict get $plan $unit $class]]
      if {$ours ne $theirs} {
        set only_flow [lmap name $ours { if {$name ni $theirs} { set name } else continue }]
        set only_plan [lmap name $theirs { if {$name ni $ours} { set name } else continue }]
        lappend differences "$unit $class: flow only {$only_flow}, plan only {$only_plan}"
      }
    }
  }
  result plan_table [expr {![llength $differences]}] \
    "[dict size $plan] units in $plan_file[expr {[llength $differences] ? ", differing: [join $differences {; }]" : ", equal to $groups_file"}]"
}

# Real sinks of a net, through buffers and inverters
# Antenna diodes that routing adds are not counted as loads.
proc is_repeater {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate\w*)_\d+$} [$master getName]]
}
proc is_diode {master} {
  return [string match sg13g2_antenna* [$master getName]]
}
proc sink_count {net} {
  set count 0
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    incr count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater [$inst getMaster]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      } elseif {![is_diode [$inst getMaster]]} {
        incr count
      }
    }
  }
  return $count
}
proc register_loads {inst} {
  set count 0
  foreach pin {Q Q_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      incr count [sink_count [$iterm getNet]]
    }
  }
  return $count
}

# Every register
set registers {}
set loads {}
set datapath 0
set datapath_worst {0 ""}
set other_over {}
set unclassified {}
set named {}
set class_counts {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_*dfrbp* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  dict set registers $name $inst
  set count [register_loads $inst]
  dict set loads $name $count
  set class [register_class $name]
  if {$class eq ""} {
    lappend unclassified $name
  } else {
    dict incr class_counts $class
    dict set named {*}[register_origin $name] 1
  }
  if {[is_datapath $name]} {
    incr datapath
    if {$count > [lindex $datapath_worst 0]} {
      set datapath_worst [list $count $name]
    }
    if {$count > $max_loads} {
      result datapath_loads 0 "$name drives $count loads, more than $max_loads"
    }
  } elseif {$count > $max_loads} {
    lappend other_over [list $name $count]
  }
}
set stale {}
dict for {unit classes} $register_classes {
  dict for {class names} $classes {
    foreach base $names {
      if {![dict exists $named $unit $base]} {
        lappend stale "$unit.$base"
      }
    }
  }
}
result register_classes [expr {![llength $unclassified] && ![llength $stale]}] \
  "[join [lmap {class count} $class_counts { format "%s %d" $class $count }] ", "]; registers of no class: [llength $unclassified] [lrange $unclassified 0 4]; names of the table that match no register: [llength $stale] [lrange $stale 0 4]"
set units {}
dict for {name inst} $registers {
  if {[is_datapath $name]} {
    dict incr units [lindex [register_origin $name] 0]
  }
}
note datapath_units [join [lmap {unit count} $units { format "%s %d" $unit $count }] ", "]
result datapath_registers [expr {$datapath > 0}] \
  "$datapath datapath registers of [dict size $registers], the most loaded $datapath_worst"
foreach entry [lsort -integer -decreasing -index 1 $other_over] {
  lassign $entry name count
  note other_loads "$name ([lindex [register_origin $name] 0], [register_class $name]) drives $count loads"
}

# Clone report
# Each row names a register, its source and its loads. A clone must take the
# source's data, clock, reset and scan enable, so the two always hold the
# same value once both have been clocked.
proc root_net {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL" || ![is_repeater [[$driver getInst] getMaster]]} {
      return $net
    }
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return $net
}
set clone_file $::env(CHECK_CLONES)
if {![file exists $clone_file]} {
  result clone_report 0 "$clone_file is missing"
  finish
}
set file [open $clone_file]
set lines [split [read $file] "\n"]
close $file
set reported {}
set clones 0
set sources {}
set row_misses 0
set footer_clones ""
set in_table 1
foreach line [lrange $lines 1 end] {
  if {[string trim $line] eq ""} {
    set in_table 0
    continue
  }
  # The summary under the table gives the clone count
  if {!$in_table} {
    regexp {^clones (\d+)} $line -> footer_clones
    continue
  }
  if {![regexp {^(\S+)\s+(\S+)\s+(\d+)(\s+at\s+\S+\s+\S+\s+um)?\s*$} $line -> name source listed]} {
    result clone_report 0 "unread line '$line'"
    incr row_misses
    continue
  }
  dict set reported $name 1
  if {![dict exists $registers $name] || ![dict exists $registers $source]} {
    result clone_row 0 "$name or its source $source is not a register of the database"
    incr row_misses
    continue
  }
  set count [dict get $loads $name]
  if {$count > $max_loads} {
    result clone_row 0 "$name drives $count loads, more than $max_loads"
    incr row_misses
  }
  if {$name eq $source} continue
  incr clones
  dict set sources $source 1
  set inst [dict get $registers $name]
  set original [dict get $registers $source]
  foreach pin {D CLK RESET_B SCE} {
    set ours [root_net [$inst findITerm $pin]]
    set theirs [root_net [$original findITerm $pin]]
    if {$ours ne $theirs} {
      result clone_row 0 "$name takes $pin from [expr {$ours eq "NULL" ? "nothing" : [$ours getName]}], its source $source from [expr {$theirs eq "NULL" ? "nothing" : [$theirs getName]}]"
      incr row_misses
    }
  }
  if {[[$inst getMaster] getName] ne [[$original getMaster] getName]} {
    note clone_cell "$name is a [[$inst getMaster] getName], its source a [[$original getMaster] getName]"
  }
}
set unreported {}
dict for {name inst} $registers {
  if {[regexp {_clone\d+$} $name] && ![dict exists $reported $name]} {
    lappend unreported $name
  }
}
result clone_report [expr {$row_misses == 0 && ![llength $unreported] && $footer_clones eq $clones}] \
  "$clones clones of [dict size $sources] sources in $clone_file (its summary says '$footer_clones'), $row_misses rows amiss, clones missing from it: [llength $unreported] [lrange $unreported 0 4]"

finish
