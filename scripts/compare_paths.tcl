# Worst setup paths in the flow's timing view against sign-off's, side by side

# Views
# The flow's view is that of the final stage: both corners, the flow's SDC
# and the flow's own SPEF of each corner. Sign-off's view is one corner,
# the mode's SDC and sign-off's SPEF, with clocks propagated and on-chip
# variation as its timing session sets them. Each view needs a session of
# its own, so run without COMPARE_VIEW the script starts one session for
# each and then writes the comparison.
set work $::env(COMPARE_WORK)
set threads [expr {[info exists ::env(COMPARE_THREADS)] ? $::env(COMPARE_THREADS) : 4}]
set signoff_libs [expr {[info exists ::env(COMPARE_SIGNOFF_LIBS)] ? $::env(COMPARE_SIGNOFF_LIBS) \
  : [concat $::env(SLOW_STDCELL_LIB) $::env(SLOW_SRAM_LIBS)]}]
set report_fields {-format full_clock_expanded -fields {slew cap fanout input_pin} -digits 4}

# Session of one view
proc open_view {view} {
  global threads signoff_libs
  set database $::env(COMPARE_DB)
  if {$view eq "flow"} {
    set ::env(STAGE_INPUT) $database
    set ::clock_tree_built 1
    source flow/open.tcl
    set_thread_count $threads
    read_spef -corner slow $::env(COMPARE_FLOW_SPEF)_slow.spef
    read_spef -corner fast $::env(COMPARE_FLOW_SPEF)_fast.spef
    return [list "libraries [concat $::env(SLOW_STDCELL_LIB) $::env(SLOW_SRAM_LIBS)] and the fast corner's" \
      "constraints $::env(FLOW_SDC)" "parasitics $::env(COMPARE_FLOW_SPEF)_slow.spef and _fast.spef"]
  }

  # Sign-off reads the SPEF before the SDC and again after it, since the
  # SDC asks for clock arrivals and a net then keeps the model it had.
  set spef $::env(COMPARE_SIGNOFF_SPEF)
  set_thread_count $threads
  foreach lib $signoff_libs {
    read_liberty $lib
  }
  read_db $database
  read_spef $spef
  set ::clock_tree_built 1
  source constraints/ceq_$view.sdc
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_spef $spef
  return [list "libraries $signoff_libs" "constraints constraints/ceq_$view.sdc" "parasitics $spef"]
}

# Pins of a path: the launch pin for -from, the data pins for -through and
# the endpoint for -to
proc path_pins {path_end} {
  set start [get_property $path_end startpoint]
  set pins [lreverse [[$path_end path] pins]]
  set index [lsearch -exact $pins $start]
  set from [expr {[$start is_top_level_port] || $index == 0 ? $start : [lindex $pins $index-1]}]
  set names [lmap pin [lrange $pins $index end] {get_full_name $pin}]
  return [dict create from [get_full_name $from] start [get_full_name $start] \
    through [lrange $names 0 end-1] to [lindex $names end]]
}

# One path to a file, with its pins beside it
proc path_arguments {pins scene} {
  set arguments [list -path_delay max -from [pin_or_port [dict get $pins from]]]
  foreach name [dict get $pins through] {
    lappend arguments -through [pin_or_port $name]
  }
  lappend arguments -to [pin_or_port [dict get $pins to]]
  if {$scene ne ""} {
    lappend arguments -scenes $scene
  }
  return $arguments
}
proc pin_or_port {name} {
  set found [get_pins -quiet $name]
  if {![llength $found]} {
    set found [get_ports $name]
  }
  return $found
}
proc write_path {pins scene file} {
  global report_fields
  set channel [open $file.pins w]
  puts $channel $pins
  close $channel
  report_checks {*}[path_arguments $pins $scene] {*}$report_fields > $file
}

# A path that this view does not time, with the first of its pins that
# the constraints hold at a constant
proc write_missing {pins file} {
  set held ""
  foreach name [concat [list [dict get $pins from] [dict get $pins start]] [dict get $pins through]] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      set pin [sta::find_port $name]
    }
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} {
      set held "$name is held at $value by the constraints"
      break
    }
  }
  set channel [open $file w]
  puts $channel "No path: this view does not time it. [expr {$held eq "" ? "No pin on it is held constant." : $held}]"
  close $channel
}

if {[info exists ::env(COMPARE_VIEW)]} {
  set view $::env(COMPARE_VIEW)
  set inputs [open_view $view]
  set scene [expr {$view eq "flow" ? "slow" : ""}]
  set channel [open $work/$view.inputs w]
  puts $channel [join $inputs \n]

  # Derates and held inputs as the timer holds them
  write_sdc -no_timestamp -digits 4 $work/$view.sdc
  set sdc [open $work/$view.sdc]
  foreach line [split [read $sdc] \n] {
    if {[regexp {^(set_timing_derate|set_case_analysis)} $line]} {
      puts $channel $line
    }
  }
  close $sdc
  close $channel

  # Worst setup path of the view, and of each path group
  if {![info exists ::env(COMPARE_OWN)] || $::env(COMPARE_OWN)} {
    set arguments [list -path_delay max -group_path_count 1 -sort_by_slack]
    if {$scene ne ""} {
      lappend arguments -scenes $scene
    }
    set path_ends [find_timing_paths {*}$arguments]
    if {![llength $path_ends]} {
      utl::error FLW 70 "$view: no setup path found"
    }
    # A report searches again and frees the path ends, so their pins are
    # taken first.
    set found {}
    foreach path_end $path_ends {
      set pins [path_pins $path_end]
      lappend found [list $pins [list [dict get $pins start] [dict get $pins to] [$path_end check_role] \
        [format %.4f [sta::time_sta_ui [$path_end slack]]]]]
    }
    set channel [open $work/$view.groups w]
    set index 0
    foreach entry $found {
      set name [expr {$index ? "group$index" : "worst"}]
      puts $channel [list $name {*}[lindex $entry 1]]
      write_path [lindex $entry 0] $scene $work/$view.$name
      incr index
    }
    close $channel
  }

  # Paths found in the other views
  foreach file [expr {[info exists ::env(COMPARE_SAME)] ? $::env(COMPARE_SAME) : ""}] {
    set channel [open $file]
    set pins [read $channel]
    close $channel
    set target $work/$view.same_[file rootname [file tail $file]]
    if {[llength [find_timing_paths {*}[path_arguments $pins $scene]]]} {
      write_path $pins $scene $target
    } else {
      write_missing $pins $target
    }
  }
  exit 0
}

# Sessions
# The flow's worst path goes to sign-off's view, and sign-off's worst path
# back to the flow's view, each traced by the same pins.
set script [info script]
file mkdir $work
proc run_view {view name settings} {
  global script work
  if {[catch {exec env COMPARE_VIEW=$view {*}$settings openroad -no_splash -exit $script > $work/$name.log 2>@1} message]} {
    utl::error FLW 71 "session $name failed, see $work/$name.log: [lindex [split $message \n] 0]"
  }
}
foreach required {COMPARE_DB COMPARE_FLOW_SPEF COMPARE_SIGNOFF_SPEF COMPARE_REPORT} {
  if {![info exists ::env($required)]} {
    utl::error FLW 72 "$required is not set"
  }
}
foreach file [concat [list $::env(COMPARE_DB) $::env(COMPARE_SIGNOFF_SPEF) $::env(COMPARE_FLOW_SPEF)_slow.spef \
  $::env(COMPARE_FLOW_SPEF)_fast.spef] $signoff_libs] {
  if {![file exists $file]} {
    utl::error FLW 73 "$file is missing"
  }
}
run_view flow flow {}
run_view func func [list COMPARE_SAME=$work/flow.worst.pins]
run_view flow flow_again [list COMPARE_OWN=0 COMPARE_SAME=$work/func.worst.pins]
run_view shift shift {}

# Report rows
# Each row is {section key numbers}. A pin row's key is its edge and pin,
# with the cell after it. Driver pins carry fanout, cap, slew, delay and
# time, input pins slew, delay and time, labels delay and time or time.
proc read_path {file start} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set path [dict create header {} rows {} missing ""]
  if {[regexp {^No path[^\n]*} $text missing]} {
    dict set path missing $missing
    return $path
  }
  set section launch
  foreach line [split $text \n] {
    if {[regexp {^(Startpoint|Endpoint|Path Group|Path Type|Corner): (.*)$} $line -> key value]} {
      dict set path header $key $value
      continue
    }
    if {![regexp {^\s*((?:-?[0-9]+(?:\.[0-9]+)?\s+)+)(\S.*?)\s*$} $line -> numbers description]} continue
    set numbers [regexp -all -inline {\S+} $numbers]
    if {$section eq "launch" && [regexp {^[v^] (\S+) \(} $description -> pin] && $pin eq $start} {
      set section data
    }
    dict lappend path rows [list $section $description $numbers]
    if {$description eq "data arrival time" && $section eq "data"} {
      set section capture
    } elseif {$description eq "data required time" && $section eq "capture"} {
      set section summary
    }
  }
  if {![llength [dict get $path rows]]} {
    utl::error FLW 74 "$file holds no path rows"
  }
  return $path
}

proc row_delay {row} {
  set numbers [lindex $row 2]
  if {[llength $numbers] < 2} {
    return ""
  }
  return [lindex $numbers end-1]
}
proc row_slew {row} {
  set numbers [lindex $row 2]
  if {[llength $numbers] < 3} {
    return ""
  }
  return [lindex $numbers end-2]
}
proc row_time {row} {
  return [lindex $row 2 end]
}
proc row_pin {row} {
  if {[regexp {^[v^] (\S+) \(} [lindex $row 1] -> pin]} {
    return $pin
  }
  return ""
}

# Figures of one path: clock latency at launch and capture, input delay,
# cell and net delay of the data path, and the items of the required time
set figure_order {"launch clock latency" "input external delay" "data path, cells" "data path, nets" "data arrival time"
  "capture clock latency" "clock uncertainty" "clock reconvergence pessimism" "library setup time"
  "library recovery time" "max_delay" "data required time" slack}
proc path_figures {path} {
  set rows [dict get $path rows]
  set figures [dict create]
  set launch [lsearch -all -inline -index 0 $rows launch]
  set data [lsearch -all -inline -index 0 $rows data]
  set capture [lsearch -all -inline -index 0 $rows capture]
  set edge 0.0
  if {[string match "clock * edge)" [lindex $launch 0 1]]} {
    set edge [row_time [lindex $launch 0]]
  }
  set before [lindex $launch end]
  if {[string match "*input external delay" [lindex $before 1]]} {
    dict set figures "input external delay" [row_delay $before]
    dict set figures "launch clock latency" [expr {[row_time $before] - [row_delay $before] - $edge}]
  } else {
    dict set figures "launch clock latency" [expr {[row_time $before] - $edge}]
  }
  set cells 0.0
  set nets 0.0
  foreach row [lrange $data 0 end-1] {
    if {[llength [lindex $row 2]] == 5} {
      set cells [expr {$cells + [row_delay $row]}]
    } elseif {[llength [lindex $row 2]] == 3} {
      set nets [expr {$nets + [row_delay $row]}]
    }
  }
  dict set figures "data path, cells" $cells
  dict set figures "data path, nets" $nets
  dict set figures "data arrival time" [row_time [lindex $data end]]
  set pins [lmap row $capture {row_pin $row}]
  set last [lindex [lsearch -all -regexp $pins {.}] end]
  if {$last ne ""} {
    dict set figures "capture clock latency" [expr {[row_time [lindex $capture $last]] - [row_time [lindex $capture 0]]}]
  }
  foreach row $capture {
    if {[row_pin $row] eq "" && [lindex $row 1] ni {"data required time" "clock source latency"} \
      && ![string match "clock * edge)" [lindex $row 1]]} {
      dict set figures [lindex $row 1] [row_delay $row]
    }
  }
  dict set figures "data required time" [row_time [lindex $capture end]]
  foreach row [lsearch -all -inline -index 0 $rows summary] {
    if {[string match "slack*" [lindex $row 1]]} {
      dict set figures slack [row_time $row]
    }
  }
  return $figures
}

proc figure {figures key} {
  if {![dict exists $figures $key]} {
    return ""
  }
  return [format %.4f [dict get $figures $key]]
}

# Comparison of one path in two views
proc compare {channel title first_name first_file second_name second_file} {
  global figure_order
  set file [open $first_file.pins]
  set pins [read $file]
  close $file
  set first [read_path $first_file [dict get $pins start]]
  set second [read_path $second_file [dict get $pins start]]
  puts $channel ""
  puts $channel $title
  puts $channel [string repeat = [string length $title]]
  foreach key {Startpoint Endpoint "Path Group"} {
    if {[dict exists $first header $key]} {
      puts $channel "$key: [dict get $first header $key]"
    }
  }
  if {[dict get $second missing] ne ""} {
    puts $channel "$second_name: [dict get $second missing]"
  }

  # Figures
  set first_figures [path_figures $first]
  set second_figures [expr {[dict get $second missing] eq "" ? [path_figures $second] : {}}]
  puts $channel ""
  puts $channel [format "%-32s %10s %10s %10s" "" $first_name $second_name difference]
  foreach key $figure_order {
    set a [figure $first_figures $key]
    set b [figure $second_figures $key]
    if {$a eq "" && $b eq ""} continue
    set difference ""
    if {$a ne "" && $b ne ""} {
      set difference [format %+.4f [expr {$b - $a}]]
    }
    puts $channel [format "%-32s %10s %10s %10s" $key $a $b $difference]
  }

  # Stage by stage, keyed by section and pin or label
  set second_rows {}
  foreach row [dict get $second rows] {
    dict set second_rows [lrange $row 0 1] $row
  }
  puts $channel ""
  puts $channel [format "%-8s %-72s | %8s %8s %9s | %8s %8s %9s | %8s" section "pin or item" \
    slew delay time slew delay time delay]
  puts $channel [format "%-8s %-72s | %-27s | %-27s | %8s" "" "" $first_name $second_name difference]
  set shown {}
  foreach row [dict get $first rows] {
    set key [lrange $row 0 1]
    if {[lindex $row 0] eq "summary"} continue
    set other [expr {[dict exists $second_rows $key] ? [dict get $second_rows $key] : ""}]
    dict set shown $key 1
    set difference ""
    if {$other ne "" && [row_delay $row] ne "" && [row_delay $other] ne ""} {
      set difference [format %+.4f [expr {[row_delay $other] - [row_delay $row]}]]
    }
    if {$other eq ""} {
      set other {{} {} {}}
    }
    puts $channel [format "%-8s %-72s | %8s %8s %9s | %8s %8s %9s | %8s" {*}$key \
      [row_slew $row] [row_delay $row] [row_time $row] [row_slew $other] [row_delay $other] [row_time $other] $difference]
  }
  foreach row [dict get $second rows] {
    set key [lrange $row 0 1]
    if {[lindex $row 0] eq "summary" || [dict exists $shown $key]} continue
    puts $channel [format "%-8s %-72s | %8s %8s %9s | %8s %8s %9s | %8s" {*}$key "" "" "" \
      [row_slew $row] [row_delay $row] [row_time $row] ""]
  }
}

# Report
set channel [open $::env(COMPARE_REPORT) w]
puts $channel "Setup paths of $::env(COMPARE_DB) at the slow corner"
foreach {view title} {flow "flow view" func "sign-off view, mode func" shift "sign-off view, mode shift"} {
  set file [open $work/$view.inputs]
  puts $channel ""
  puts $channel "$title:"
  foreach line [split [string trim [read $file]] \n] {
    puts $channel "  $line"
  }
  close $file
}
compare $channel "Worst setup path of the flow view" flow $work/flow.worst func $work/func.same_flow.worst
compare $channel "Worst setup path of the sign-off view in mode func" sign-off $work/func.worst flow $work/flow.same_func.worst

# Shift: figures of the worst path of each group, then the worst in full
puts $channel ""
puts $channel "Worst setup path of each group in mode shift"
puts $channel "============================================"
set groups [open $work/shift.groups]
set entries [split [string trim [read $groups]] \n]
close $groups
set columns {}
foreach entry $entries {
  lassign $entry name start end check slack
  puts $channel "$name: $start to $end, $check, slack $slack"
  lappend columns [path_figures [read_path $work/shift.$name $start]]
}
puts $channel ""
puts $channel [format "%-32s[string repeat " %10s" [llength $entries]]" "" {*}[lmap entry $entries {lindex $entry 0}]]
foreach key $figure_order {
  set values [lmap figures $columns {figure $figures $key}]
  if {[join $values ""] eq ""} continue
  puts $channel [format "%-32s[string repeat " %10s" [llength $entries]]" $key {*}$values]
}
set file [open $work/shift.worst]
puts $channel ""
puts $channel [string trim [read $file]]
close $file
close $channel
utl::info FLW 75 "comparison written to $::env(COMPARE_REPORT)"
