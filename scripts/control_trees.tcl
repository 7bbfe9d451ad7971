# Buffer trees of the control registers over the load limit
# For every control or select register that still drives more than 24 loads
# in the final layout, the report gives its loads, the buffers and inverters
# of its tree and their depth, the worst setup and hold slack of the paths
# through its output, and the worst transition at its tree's inputs, at
# the slow corner in mode func with the sign-off
# parasitics. Sign-off's timing and electrical checks judge these paths at
# every corner; this report only names the figures for the plan and judges
# nothing.
# Run from the project's root: make control-trees.

source scripts/check_session.tcl
source flow/report.tcl
source flow/register_groups.tcl

set limit 24
set report [open $::env(CONTROL_TREES) w]
puts $report "# Control registers over $limit loads and their buffer trees"
puts $report "# Written by scripts/control_trees.tcl from $::env(CHECK_DB), slow corner, mode func, parasitics [expr {$spef ne "" ? $spef : "of the session"}]"
puts $report [format "%-42s %-8s %5s %9s %5s %9s %9s %9s" register class loads repeaters depth setup_ns hold_ns slew_ns]
set listed 0
foreach entry [ranked_register_loads $block] {
  lassign $entry name loads
  if {$loads <= $limit} break
  set class [register_class $name]
  if {$class eq "datapath"} {
    note datapath "$name is a datapath register with $loads loads, not listed here"
    continue
  }
  set inst [$block findInst $name]
  set q [$inst findITerm Q]
  # The tree: repeaters reached from Q, with their depth
  set repeaters 0
  set depth 0
  set worst_slew 0.0
  set queue [list [list [$q getNet] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net level
    set depth [expr {max($depth, $level)}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [sta::find_pin [$iterm getName]]
      set slew [get_property $pin slew_max]
      if {$slew > $worst_slew} {
        set worst_slew $slew
      }
      set driven [$iterm getInst]
      if {![is_repeater [[$driven getMaster] getName]]} continue
      incr repeaters
      foreach output [$driven getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$level + 1}]]
        }
      }
    }
  }
  set qpin [sta::find_pin [$q getName]]
  set setup [get_property $qpin slack_max]
  set hold [get_property $qpin slack_min]
  puts $report [format "%-42s %-8s %5d %9d %5d %9.3f %9.3f %9.3f" $name $class $loads $repeaters $depth \
    $setup $hold $worst_slew]
  incr listed
  note tree \
    "$name: $loads loads, $repeaters repeaters in $depth levels, setup slack $setup ns, hold slack $hold ns, worst slew $worst_slew ns"
}
puts $report "# $listed registers"
close $report
note report "$::env(CONTROL_TREES), $listed registers"
finish
