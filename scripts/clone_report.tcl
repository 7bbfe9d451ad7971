# Register clones of the final database against their sources

set db_file $::env(HANDOFF_DB)
set output $::env(CLONE_REPORT)
if {![file exists $db_file]} {
  utl::error FLW 101 "$db_file is missing"
}
read_db $db_file
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Loads as check_loads counts them
# A load is a sink pin or port reached through buffers, inverters and delay
# cells. Antenna diodes are left out.
proc is_repeater {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate\w*)_\d+$} [$master getName]]
}
proc register_sinks {inst} {
  set sinks {}
  set queue {}
  foreach pin {Q Q_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      lappend sinks [list port [$bterm getName] ""]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_repeater [$load getMaster]]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {![string match sg13g2_antenna* [[$load getMaster] getName]]} {
        lappend sinks [list pin [$load getName] [[$iterm getMTerm] getName]]
      }
    }
  }
  return $sinks
}

# Families
# The clone stage names each copy after its source with a suffix _cloneN.
set families {}
set strays {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(.*)_clone(\d+)$} $name -> source number]} continue
  if {![string match sg13g2_*dfrbp* [[$inst getMaster] getName]]} {
    lappend strays $name
    continue
  }
  if {[$block findInst $source] eq "NULL"} {
    utl::error FLW 102 "$name has no source $source in the database"
  }
  dict lappend families $source [list $number $name]
}
if {![dict size $families]} {
  utl::error FLW 103 "$db_file holds no register clone"
}

# Rows
# Each copy passes the scan chain on to the next, so a family drives one
# scan input of its own per clone. Those links came with the clones and are
# taken out of the loads before cloning.
set rows {}
set clone_count 0
set worst_before {0 ""}
set worst_now {0 ""}
foreach source [lsort -dictionary [dict keys $families]] {
  set clones [lmap entry [lsort -integer -index 0 [dict get $families $source]] { lindex $entry 1 }]
  set members [concat [list $source] $clones]
  set loads {}
  set links 0
  foreach member $members {
    set sinks [register_sinks [$block findInst $member]]
    dict set loads $member [llength $sinks]
    foreach sink $sinks {
      lassign $sink kind name pin
      if {$kind eq "pin" && $pin eq "SCD" && $name in $members} {
        incr links
      }
    }
  }
  set before [expr {[tcl::mathop::+ {*}[dict values $loads]] - $links}]
  if {$before > [lindex $worst_before 0]} {
    set worst_before [list $before $source]
  }
  dict for {member count} $loads {
    if {$count > [lindex $worst_now 0]} {
      set worst_now [list $count $member]
    }
  }
  foreach clone $clones {
    lassign [[$block findInst $clone] getLocation] x y
    lappend rows [format "%-60s %-56s %6d %6d %6d %9.2f %9.2f" $clone $source $before \
      [dict get $loads $source] [dict get $loads $clone] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr clone_count
  }
}

# Report
file mkdir [file dirname $output]
set file [open $output w]
set run [expr {[info exists ::env(RUN_NAME)] ? $::env(RUN_NAME) : "unrecorded"}]
puts $file "# Written by scripts/clone_report.tcl from $db_file of run $run"
puts $file [format "%-60s %-56s %6s %6s %6s %9s %9s" clone source before after loads "x um" "y um"]
foreach row $rows {
  puts $file $row
}
puts $file ""
puts $file "before: loads of the source before cloning, which are the loads of the source and all its clones less the scan links between them"
puts $file "after: loads of the source in the final database"
puts $file "loads: loads of the clone in the final database"
puts $file "x, y: lower left corner of the placed clone"
puts $file "Loads are counted through buffers, inverters and delay cells, as check_loads counts them."
puts $file [format "clones %d of %d sources, most loads before cloning %d (%s), most loads now %d (%s)" \
  $clone_count [dict size $families] {*}$worst_before {*}$worst_now]
if {[llength $strays]} {
  puts $file "cells named as clones that are not registers, left out: [join $strays {, }]"
}
close $file
utl::info FLW 104 "$clone_count clones of [dict size $families] sources written to $output"
