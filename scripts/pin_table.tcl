# Stream pin order on the west and east edges of the final database

set db_file $::env(HANDOFF_DB)
set output $::env(PIN_TABLE)
if {![file exists $db_file]} {
  utl::error FLW 105 "$db_file is missing"
}
read_db $db_file
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

# Pins of one edge, south to north
proc edge_pins {pattern side} {
  global block dbu die
  set pins {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} continue
    set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
    if {![llength $boxes]} {
      utl::error FLW 106 "$name has no pin shape"
    }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set touches [expr {$side eq "west" ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
    if {!$touches} {
      utl::error FLW 107 "$name is not on the $side edge"
    }
    if {![regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      set base $name
      set bit ""
    }
    lappend pins [list $base $bit [[$box getTechLayer] getName] [expr {$x / $dbu}] [expr {$y / $dbu}] [$bterm getIoType]]
  }
  return [lsort -real -index 4 $pins]
}

# Simple table of reStructuredText, each column as wide as its widest entry
proc simple_table {file rows} {
  set widths {}
  foreach row $rows {
    set column 0
    foreach cell $row {
      set width [string length $cell]
      if {$column >= [llength $widths]} {
        lappend widths $width
      } elseif {$width > [lindex $widths $column]} {
        lset widths $column $width
      }
      incr column
    }
  }
  set rule "   [join [lmap width $widths { string repeat = $width }] {  }]"
  puts $file $rule
  set index 0
  foreach row $rows {
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    puts $file [string trimright "   [join $cells {  }]"]
    if {$index == 0} {
      puts $file $rule
    }
    incr index
  }
  puts $file $rule
}

file mkdir [file dirname $output]
set file [open $output w]
set run [expr {[info exists ::env(RUN_NAME)] ? $::env(RUN_NAME) : "unrecorded"}]
puts $file ".. Written by scripts/pin_table.tcl from $db_file of run $run"
foreach {side pattern title} {
  west in_* "West edge, stream input"
  east out_* "East edge, stream output"
} {
  set pins [edge_pins $pattern $side]
  set rows [list {Order Port Bit Direction Layer "x (um)" "y (um)"}]
  set order 0
  foreach pin $pins {
    lassign $pin base bit layer x y direction
    incr order
    lappend rows [list $order $base $bit [string tolower $direction] $layer [format %.3f $x] [format %.3f $y]]
  }
  puts $file ""
  puts $file ".. table:: $title, [llength $pins] pins from south to north"
  puts $file ""
  simple_table $file $rows
}
close $file
utl::info FLW 108 "pin table written to $output"
