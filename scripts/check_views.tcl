# Hand-off views timed alone, in a fresh session for each mode and corner

source scripts/check_results.tcl

set views $::env(VIEW_DIR)
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "ceq"}]
set threads [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]

# One mode and corner
# A session with VIEW_MODE and VIEW_CORNER set reads the kit's Liberty of
# that corner, the LEF needed to link, and the netlist, SPEF and SDC of the
# views folder, and nothing else.
if {[info exists ::env(VIEW_MODE)] && [info exists ::env(VIEW_CORNER)]} {
  set mode $::env(VIEW_MODE)
  set corner $::env(VIEW_CORNER)
  set_thread_count $threads
  if {$corner eq "slow"} {
    set libs [concat [list $::env(SLOW_STDCELL_LIB)] $::env(SLOW_SRAM_LIBS)]
  } else {
    set libs [concat [list $::env(FAST_STDCELL_LIB)] $::env(FAST_SRAM_LIBS)]
  }
  set netlist $views/$top.v
  set spef $views/${top}_$corner.spef
  set sdc $views/${top}_$mode.sdc
  foreach file [concat $libs [list $::env(TECH_LEF) $::env(STDCELL_LEF)] $::env(SRAM_LEFS) [list $netlist $spef $sdc]] {
    if {![file exists $file]} {
      result inputs 0 "$file is missing"
      finish
    }
  }

  # Words of the SDC that reach outside it
  # The written SDC must stand alone. A command that reads or runs another
  # file, a path, an environment variable, and a query with -quiet (which
  # matches nothing without a warning) are refused before the file is read.
  set file [open $sdc]
  set text [read $file]
  close $file
  set outside {}
  set command ""
  set line_number 0
  foreach line [split $text "\n"] {
    incr line_number
    append command $line "\n"
    if {![info complete $command]} continue
    set words [regexp -all -inline {[^\s\{\}\[\]\";\\]+} [regsub -all {#[^\n]*} [string trimleft $command] ""]]
    set command ""
    if {![llength $words]} continue
    set first [lindex $words 0]
    if {$first in {source open exec file glob load package cd include} || [string match read_* $first]} {
      lappend outside "line $line_number runs $first"
    }
    foreach word $words {
      if {[regexp {(^|[$:])env\(|^::env} $word]} {
        lappend outside "line $line_number reads the environment ($word)"
      } elseif {[regexp {^(/|~|\./|\.\./)} $word] || [regexp -nocase {\.(sdc|tcl|lib|v|sv|spef|lef|def|odb|db|json|gz)$} $word]} {
        lappend outside "line $line_number names the path $word"
      } elseif {$word eq "-quiet"} {
        lappend outside "line $line_number has a query with -quiet"
      } elseif {[string match */* $word] && [file exists $word]} {
        lappend outside "line $line_number names the existing file $word"
      }
    }
  }
  result sdc_alone [expr {![llength $outside]}] \
    "$sdc [expr {[llength $outside] ? [join [lrange $outside 0 4] {; }] : "reads no other file and no variable"}]"

  # Design
  foreach lib $libs {
    read_liberty $lib
  }
  read_lef $::env(TECH_LEF)
  read_lef $::env(STDCELL_LEF)
  foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
  }
  read_verilog $netlist
  link_design $top
  read_spef $spef

  # Constraints
  # Every warning printed while the SDC is read counts, since OpenSTA only
  # warns where a query matches nothing and then drops the constraint. Any
  # file sourced and any environment variable read on the way are recorded.
  set sourced {}
  rename ::source ::view_check_source
  proc ::source {args} {
    lappend ::sourced [lindex $args end]
    uplevel 1 [list ::view_check_source {*}$args]
  }
  set environment {}
  proc environment_read {name element operation} {
    lappend ::environment $element
  }
  trace add variable ::env read environment_read
  utl::teeStringBegin
  set read_ok [expr {![catch {read_sdc $sdc} message]}]
  set printed [utl::teeStringEnd]
  trace remove variable ::env read environment_read
  rename ::source ""
  rename ::view_check_source ::source
  set warnings [lsearch -all -inline -regexp [split $printed "\n"] {^\[(WARNING|ERROR)}]
  result sdc_read [expr {$read_ok && ![llength $warnings]}] \
    "$sdc [expr {$read_ok ? "read" : "stopped: $message"}], [llength $warnings] warnings[expr {[llength $warnings] ? ": [join [lrange $warnings 0 4] {; }]" : ""}]"
  result sdc_sources [expr {![llength $sourced] && ![llength $environment]}] \
    "files sourced: [expr {[llength $sourced] ? [lsort -unique $sourced] : "none"}], environment variables read: [expr {[llength $environment] ? [lsort -unique $environment] : "none"}]"
  if {!$read_ok} {
    finish
  }

  # Unconstrained endpoints, unclocked registers, loops
  set problems [sta::check_timing_cmd 1 1 1 1 1 1 1]
  set lines {}
  foreach problem $problems {
    lappend lines "[lindex $problem 0] [lrange $problem 1 5]"
  }
  result constrained [expr {![llength $problems]}] \
    "check_setup [expr {[llength $lines] ? [join $lines {; }] : "is clean"}]"

  # Slack
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set ends {}
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -sort_by_slack]
    lappend ends [expr {[llength $paths] ? [get_full_name [get_property [lindex $paths 0] endpoint]] : "none"}]
  }
  lassign $ends setup_end hold_end
  puts [format "ROW %-6s %-5s %9.3f %9.3f  %s  %s" $mode $corner $setup $hold $setup_end $hold_end]
  finish
}

# LEF abstract
# Every signal pin must carry its antenna figures, since a chip router that
# finds none sees no gate behind an input and no diffusion behind an output.
# The ports clocked in the written SDCs must be clock pins, and every layer
# that the block owns must be blocked over the whole die.
set lef_file $views/$top.lef
set block_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set lines {}
if {[file exists $lef_file]} {
  read_lef $::env(TECH_LEF)
  utl::teeStringBegin
  set read_ok [expr {![catch {read_lef $lef_file} message]}]
  set printed [utl::teeStringEnd]
  set warnings [lsearch -all -inline -regexp [split $printed "\n"] {^\[(WARNING|ERROR)}]
  result lef_read [expr {$read_ok && ![llength $warnings]}] \
    "$lef_file [expr {$read_ok ? "read" : "stopped: $message"}] with the kit's technology LEF, [llength $warnings] warnings[expr {[llength $warnings] ? ": [join [lrange $warnings 0 4] {; }]" : ""}]"
  set file [open $lef_file]
  set lines [split [read $file] "\n"]
  close $file
} else {
  result lef_read 0 "$lef_file is missing"
}

# Pins and obstructions as written
set pins {}
set obstructions {}
set size {}
set pin ""
set section ""
foreach line $lines {
  if {[regexp {^  SIZE (\S+) BY (\S+) ;} $line -> width height]} {
    set size [list 0 0 $width $height]
  } elseif {[regexp {^  PIN (\S+)$} $line -> pin]} {
    dict set pins $pin {}
  } elseif {$pin ne "" && $line eq "  END $pin"} {
    set pin ""
  } elseif {$pin ne ""} {
    dict append pins $pin "$line\n"
  } elseif {$line eq "  OBS"} {
    set section obstructions
  } elseif {$section eq "obstructions" && $line eq "  END"} {
    set section ""
  } elseif {$section eq "obstructions" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    dict set obstructions $layer {}
  } elseif {$section eq "obstructions" && [regexp {^\s+RECT\s+(.*\S)\s+;} $line -> rect]} {
    dict lappend obstructions $layer $rect
  }
}

# Antenna figures
set number {[0-9]+(?:\.[0-9]+)?}
set missing {}
set inputs 0
set unloaded 0
set outputs 0
set signal_pins 0
dict for {pin text} $pins {
  if {[regexp {USE (POWER|GROUND) ;} $text]} continue
  incr signal_pins
  set direction ""
  regexp {DIRECTION (\S+) ;} $text -> direction
  set gate [regexp "\n\\s+ANTENNAMODEL OXIDE1 ;\n\\s+ANTENNAGATEAREA ($number) ;" $text -> gate_area]
  set diffusion [expr {[regexp "ANTENNADIFFAREA ($number) ;" $text -> diffusion_area] && $diffusion_area > 0}]
  set lacks {}
  if {![regexp {ANTENNAMODEL OXIDE1 ;} $text]} {
    lappend lacks "antenna model"
  }
  if {$direction in {INPUT INOUT}} {
    if {!$gate} {
      lappend lacks "gate area"
    } else {
      incr inputs
      if {$gate_area == 0} {
        incr unloaded
      }
    }
  }
  if {$direction in {OUTPUT INOUT}} {
    if {!$diffusion} {
      lappend lacks "diffusion area"
    } else {
      incr outputs
    }
  }
  if {[llength $lacks]} {
    lappend missing "$pin has no [join $lacks { and no }]"
  }
}
if {!$inputs && !$outputs} {
  lappend missing "no signal pin found"
}
result lef_antenna [expr {![llength $missing]}] \
  [expr {[llength $missing] ? "missing figures: [join [lrange $missing 0 4] {; }] ([llength $missing] of $signal_pins signal pins)" : "$inputs inputs with their gate area ($unloaded of them reach no gate and give 0), $outputs outputs with their diffusion area"}]

# Clock pins
set clock_ports {}
set sdc_files [lsort [glob -nocomplain $views/${top}_*.sdc]]
foreach sdc $sdc_files {
  set file [open $sdc]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^create_clock .*\[get_ports \{?([^\]\}]+)\}?\]} $line -> ports]} {
      lappend clock_ports {*}$ports
    }
  }
  close $file
}
set clock_ports [lsort -unique $clock_ports]
set clock_pins {}
dict for {pin text} $pins {
  if {[regexp {USE CLOCK ;} $text]} {
    lappend clock_pins $pin
  }
}
set clock_pins [lsort $clock_pins]
result lef_clock [expr {[llength $clock_ports] && $clock_ports eq $clock_pins}] \
  "clock ports in [llength $sdc_files] written SDCs: [expr {[llength $clock_ports] ? $clock_ports : "none"}], pins with USE CLOCK: [expr {[llength $clock_pins] ? $clock_pins : "none"}]"

# Obstructions
set open_layers {}
foreach layer $block_layers {
  set rects [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  set covered 0
  foreach rect $rects {
    set covered [expr {$covered || ([llength $size] == 4 && [lmap a $rect b $size {expr {abs($a - $b) < 0.001}}] eq {1 1 1 1})}]
  }
  if {!$covered} {
    lappend open_layers "$layer ([expr {[llength $rects] ? [join $rects {, }] : "no obstruction"}])"
  }
}
foreach layer [dict keys $obstructions] {
  if {$layer ni $block_layers} {
    lappend open_layers "$layer is the chip's and must stay free"
  }
}
result lef_obstruction [expr {![llength $open_layers]}] \
  [expr {[llength $open_layers] ? "not blocked over the die $size: [join $open_layers {; }]" : "[join $block_layers {, }] blocked over the die $size"}]

# Every mode and corner
set modes [expr {[info exists ::env(CHECK_MODES)] ? $::env(CHECK_MODES) : "func shift"}]
set corners [expr {[info exists ::env(CHECK_CORNERS)] ? $::env(CHECK_CORNERS) : "slow fast"}]
set work $::env(CHECK_WORK)
file mkdir $work
set rows {}
foreach mode $modes {
  foreach corner $corners {
    set log $work/${mode}_$corner.log
    set status [catch {
      exec env VIEW_MODE=$mode VIEW_CORNER=$corner openroad -no_splash -exit [info script] > $log 2>@1
    }]
    set file [open $log]
    set lines [split [read $file] "\n"]
    close $file
    set row ""
    set closing ""
    foreach line $lines {
      if {[regexp {^(PASS|FAIL) (\S+): (.*)$} $line -> verdict item detail]} {
        result $mode/$corner/$item [expr {$verdict eq "PASS"}] $detail
      }
      regexp {^ROW (.*)$} $line -> row
      regexp {^\d+ passed, \d+ failed$} $line closing
    }
    if {$closing eq ""} {
      result $mode/$corner/session 0 "the session ended without its result, see $log"
    } elseif {$status && [string match "* 0 failed" $closing]} {
      result $mode/$corner/session 0 "the session failed after '$closing', see $log"
    }
    if {$row eq ""} {
      set row [format "%-6s %-5s %9s %9s  %s" $mode $corner - - "no timing, see $log"]
    }
    lappend rows $row
  }
}

# Table
set table_file [expr {[info exists ::env(VIEW_TABLE)] ? $::env(VIEW_TABLE) : "$::env(REPORT_DIR)/view_timing.txt"}]
file mkdir [file dirname $table_file]
set table [open $table_file w]
set run [expr {[info exists ::env(RUN_NAME)] ? $::env(RUN_NAME) : "unrecorded"}]
puts $table "# Written by scripts/check_views.tcl from $views of run $run, each mode and corner in its own session"
puts $table [format "%-6s %-5s %9s %9s  %s  %s" mode corner "setup ns" "hold ns" "worst setup endpoint" "worst hold endpoint"]
foreach row $rows {
  puts $table $row
}
close $table
note table $table_file
finish
