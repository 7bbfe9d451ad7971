# Timing and power of the final layout with given parasitics, one corner
# and one mode a session
#
# Run twice on the same database, with the parasitics of flow/fill_parasitics.tcl
# without the fill and with the fill as grounded metal, it gives the fill's
# effect on each figure (make fill-bound writes the table).
#
# Environment: FILL_DB, FILL_SPEF, FILL_CORNER (slow, typ or fast),
# FILL_MODE (func or shift), FILL_ACTIVITY (set_power_activity commands for
# the power at the typical corner in func, or empty), FILL_OUT (figures are
# appended as "corner mode figure value"), CHECK_THREADS, and the flow's
# library settings.

set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]
set corner $::env(FILL_CORNER)
set mode $::env(FILL_MODE)
set out [open $::env(FILL_OUT) a]

proc figure {name value} {
  global out corner mode
  puts $out "$corner $mode $name $value"
  puts "FILL_BOUND $corner $mode $name $value"
}
proc fail {text} {
  puts "ERROR: $text"
  exit 1
}

switch $corner {
  slow { set libs [concat [list $::env(SLOW_STDCELL_LIB)] $::env(SLOW_SRAM_LIBS)] }
  fast { set libs [concat [list $::env(FAST_STDCELL_LIB)] $::env(FAST_SRAM_LIBS)] }
  typ {
    set libs [list [string map {slow_1p08V_125C typ_1p20V_25C} $::env(SLOW_STDCELL_LIB)]]
    foreach lib $::env(SLOW_SRAM_LIBS) {
      lappend libs [string map {slow_1p08V_125C typ_1p20V_25C} $lib]
    }
  }
  default { fail "unknown corner $corner" }
}
foreach lib $libs {
  if {![file exists $lib]} { fail "$lib is missing" }
  read_liberty $lib
}
if {![file exists $::env(FILL_DB)]} { fail "$::env(FILL_DB) is missing" }
read_db $::env(FILL_DB)
set ::clock_tree_built 1
read_sdc constraints/ceq_$mode.sdc
set_propagated_clock [all_clocks]
if {![file exists $::env(FILL_SPEF)]} { fail "$::env(FILL_SPEF) is missing" }
read_spef $::env(FILL_SPEF)

# Every net must have its parasitics
set annotation_file [file rootname $::env(FILL_OUT)]_annotation.rpt
report_parasitic_annotation > $annotation_file
set annotation [read [open $annotation_file]]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no annotation summary in report_parasitic_annotation"
}
figure unannotated_drivers $unannotated

if {$corner eq "slow"} {
  figure setup_ns [format %.3f [worst_slack -max]]
}
figure hold_ns [format %.3f [worst_slack -min]]

# The clock-pin slew, judged at the typical corner: every register and
# SRAM clock pin
if {$corner eq "typ" && $mode eq "func"} {
  set worst 0
  foreach pin [concat [all_registers -clock_pins] [get_pins -hierarchical */A_CLK]] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  figure clock_pin_slew_ps [format %.1f [expr {$worst * 1e3}]]
}

if {$corner eq "typ" && $mode eq "func" && $::env(FILL_ACTIVITY) ne ""} {
  if {![file exists $::env(FILL_ACTIVITY)]} { fail "$::env(FILL_ACTIVITY) is missing" }
  # The sign-off run's workload activity, in its own namespace
  namespace eval ::so {}
  source $::env(FILL_ACTIVITY)
  set total [lindex [sta::design_power [sta::cmd_scene]] 3]
  figure power_mw [format %.3f [expr {$total * 1e3}]]
}
close $out
