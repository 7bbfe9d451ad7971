# Supply feed points for the sign-off configuration from the block's TopMetal1 straps
#
# The chip's TopMetal2 stripes run east-west, SOURCE_PITCH um apart for each
# net, VDD from SOURCE_FIRST um and VSS half a pitch higher. A feed point
# stands wherever a stripe crosses a TopMetal1 strap of its own net. The
# [power] table between the marker lines of the configuration is written
# again from the straps of the database.

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pitch $::env(SOURCE_PITCH)
set first $::env(SOURCE_FIRST)

set table {}
foreach {name offset} [list VDD 0.0 VSS [expr {$pitch / 2.0}]] {
  set points {}
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      if {[$box getDX] > [$box getDY]} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set low [expr {double([$box yMin]) / $dbu}]
      set high [expr {double([$box yMax]) / $dbu}]
      for {set y [expr {$first + $offset}]} {$y <= $high} {set y [expr {$y + $pitch}]} {
        if {$y >= $low} {
          lappend points [list $y $x]
        }
      }
    }
  }
  if {$points eq {}} {
    utl::error FLW 60 "no TopMetal1 strap of $name crosses a TopMetal2 stripe"
  }
  set entries {}
  foreach point [lsort -real -index 0 [lsort -real -index 1 [lsort -unique $points]]] {
    lassign $point y x
    lappend entries [format {["TopMetal1", %.2f, %.1f]} $x $y]
  }
  set rows {}
  for {set index 0} {$index < [llength $entries]} {incr index 5} {
    lappend rows "  [join [lrange $entries $index [expr {$index + 4}]] {, }]"
  }
  append table "sources.$name = \[\n[join $rows ",\n"]\n\]\n"
  utl::info FLW 61 "$name: [llength $entries] feed points"
}

# Configuration between its markers
set begin "# Feed points: written by scripts/power_sources.tcl (make power-sources)"
set end "# End of feed points"
set file [open $::env(SIGNOFF_CONFIG)]
set text [read $file]
close $file
set first_index [string first $begin $text]
set last_index [string first $end $text]
if {$first_index < 0 || $last_index < $first_index} {
  utl::error FLW 62 "no feed-point markers in $::env(SIGNOFF_CONFIG)"
}
set text "[string range $text 0 [expr {$first_index - 1}]]$begin\n\[power\]\n$table[string range $text $last_index end]"
set file [open $::env(SIGNOFF_CONFIG) w]
puts -nonewline $file $text
close $file
