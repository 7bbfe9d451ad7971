# Register groups of the plan, by register name
# Sourced by the clone stage and by the load check, so that both count the
# same registers as datapath. The datapath registers are those of the pass
# pipeline (history capture, delay buffer, time interpolator, equalizer,
# combiner and stream output) and pass control's weight registers. The
# select registers are those that the plan also has the layout copy: pass
# control's bank selects and pass descriptor copies, the RS accumulator's
# fetch selects and the stream input's store fields, which take the core
# reset so that a copy starts from its source's state.
#
# Reads rtl/ceq.sv and the unit files, so it runs from the project's root.

set datapath_units {u_history u_delay_buffer u_time_interpolator u_equalizer u_combiner u_stream_out}
set weight_registers {u_pass_control {bank_weight row}}
set select_registers {
  u_pass_control {pass_bank pass_newer_copy0 pass_newer_copy1}
  u_rs_accumulator {fetch_select_copy0 fetch_select_copy1}
  u_stream_in {store_buffer store_address store_odd store_data ref_bank ref_position ref_first}
}

# Unit of each top-level net that a unit output drives
# Flattening names a register after the net it drives, so a unit's output
# register carries the top-level net's name rather than the unit's.
proc output_ports {module} {
  set ports {}
  set file [open rtl/$module.sv]
  foreach line [split [read $file] "\n"] {
    set line [regsub {//.*$} $line ""]
    if {[regexp {^\s*output\s} $line]} {
      lappend ports [lindex [regexp -all -inline {\w+} $line] end]
    }
  }
  close $file
  return $ports
}
set unit_of_net {}
set file [open rtl/ceq.sv]
set instance ""
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(ceq_\w+)\s+(?:#\(.*\)\s*)?(u_\w+)\s*\($} $line -> module instance]} {
    set outputs [output_ports $module]
  } elseif {$instance ne "" && [regexp {^\s*\);} $line]} {
    set instance ""
  } elseif {$instance ne "" && [regexp {^\s*\.(\w+)\s*\((.*)\)\s*,?\s*$} $line -> port expression]} {
    if {$port ni $outputs} continue
    foreach net [regexp -all -inline {[A-Za-z_]\w*} $expression] {
      dict set unit_of_net $net $instance
    }
  }
}
close $file

# Unit and base name of a register, with any clone suffix removed
proc register_origin {name} {
  set name [regsub {_clone\d+$} $name ""]
  set name [regsub {\$.*$} $name ""]
  set parts [split $name .]
  if {[llength $parts] > 1 && [string match u_* [lindex $parts 0]]} {
    set unit [lindex $parts 0]
    set base [lindex $parts end]
  } else {
    set base [lindex $parts 0]
    set unit [expr {[dict exists $::unit_of_net [regsub {\\?\[.*$} $base ""]] \
      ? [dict get $::unit_of_net [regsub {\\?\[.*$} $base ""]] : "top"}]
  }
  return [list $unit [regsub {\\?\[.*$} $base ""]]
}
proc is_datapath {name} {
  lassign [register_origin $name] unit base
  if {$unit in $::datapath_units} {
    return 1
  }
  return [expr {[dict exists $::weight_registers $unit] && $base in [dict get $::weight_registers $unit]}]
}
proc is_select {name} {
  lassign [register_origin $name] unit base
  return [expr {[dict exists $::select_registers $unit] && $base in [dict get $::select_registers $unit]}]
}
