# Memory test cells beside what they serve
# Left alone, the placer pulled the collar flops of the corner macros up to
# 500 um toward the controller, away from the pins they drive, and the
# controller 500 um west of the register file. After the first placement each
# corner macro's collar flops are moved into a band along its pin edge, and
# the controller's flops into a block at the register file's centre. They
# stay locked while the second placement places the rest round them. The
# history banks' collar flops go with their read paths (flow/read_paths.tcl).

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set corner_halo [expr {round($::env(CORNER_MACRO_HALO) * $dbu)}]
set band_depth [expr {round($::env(TEST_BAND_DEPTH) * $dbu)}]
set test_place_cells {}

# Rows inside a box, in the order given by the sort option on their y
proc rows_in {xl yl xh yh order} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $yl || [$box yMax] > $yh || [$box xMin] > $xl || [$box xMax] < $xh} continue
    lappend rows [list [$box yMin] [$row getOrient] [$box xMin] [[$row getSite] getWidth]]
  }
  return [lsort $order -integer -index 0 $rows]
}

# Cells spread evenly over the rows, TEST_PLACE_FILL percent of each row,
# keeping their placed order: nearest the first row first, then west to east
proc pack {cells rows xl xh order label} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set items {}
  set total 0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    lappend items [list $inst $x $y $width]
    incr total $width
  }
  set items [lsort $order -integer -index 2 $items]
  set row_width [expr {$xh - $xl}]
  set fill [expr {$::env(TEST_PLACE_FILL) / 100.0 * $row_width}]
  if {![llength $rows] || $total > $fill * [llength $rows]} {
    utl::error FLW 141 [format "%s: %d cells need more than the %d rows of their place" $label [llength $cells] [llength $rows]]
  }
  set next 0
  foreach row $rows {
    lassign $row row_y row_orient row_x site
    set members {}
    set used 0
    while {$next < [llength $items] && ($used < $fill || $row eq [lindex $rows end])} {
      lappend members [lindex $items $next]
      incr used [lindex $items $next 3]
      incr next
    }
    if {![llength $members]} break
    set gap [expr {double($row_width - $used) / [llength $members]}]
    set cursor [expr {$xl + $gap / 2.0}]
    foreach member [lsort -integer -index 1 $members] {
      lassign $member inst x y width
      $inst setOrient $row_orient
      $inst setLocation [expr {$row_x + round(($cursor - $row_x) / $site) * $site}] $row_y
      $inst setPlacementStatus LOCKED
      lappend ::test_place_cells [$inst getName]
      set cursor [expr {$cursor + $width + $gap}]
    }
  }
}

# Collar flops of each corner macro, and the controller's and register file's flops
set collars [dict create]
set macros [dict create]
set controller {}
set regfile_x {}
set regfile_y {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] isBlock]} {
    if {[regexp {^(u_(delay_buffer|combiner)\.\w+\[\d+\])\.memory\.macro$} $name -> owner]} {
      dict set macros $owner $inst
    }
    continue
  }
  if {![[$inst getMaster] isSequential]} continue
  if {[regexp {^(u_(delay_buffer|combiner)\.\w+\[\d+\])\.memory\.(u_collar\.|test_)} $name -> owner]} {
    dict lappend collars $owner $inst
  } elseif {[regexp {^(u_mbist\.|test_bus\[|test_busy|test_done|test_macro_fail\[|test_failure_)} $name]} {
    lappend controller $inst
  } elseif {[string match u_regfile.* $name]} {
    lassign [$inst getLocation] x y
    lappend regfile_x $x
    lappend regfile_y $y
  }
}

# Collars in their macro's pin band, the pin edge facing the core's middle
dict for {owner macro} $macros {
  if {![dict exists $collars $owner]} {
    utl::error FLW 142 "no collar flops found for $owner"
  }
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MX"} {
    set yl [expr {[$box yMax] + $corner_halo}]
    set yh [expr {$yl + $band_depth}]
    set order -increasing
  } else {
    set yh [expr {[$box yMin] - $corner_halo}]
    set yl [expr {$yh - $band_depth}]
    set order -decreasing
  }
  set xl [expr {[$box xMin] + 5 * $dbu}]
  set xh [expr {[$box xMax] - 5 * $dbu}]
  pack [dict get $collars $owner] [rows_in $xl $yl $xh $yh $order] $xl $xh $order "collar of $owner"
  utl::info FLW 143 [format "collar of %s: %d flops moved into %.1f %.1f %.1f %.1f um" $owner \
    [llength [dict get $collars $owner]] [expr {$xl / double($dbu)}] [expr {$yl / double($dbu)}] \
    [expr {$xh / double($dbu)}] [expr {$yh / double($dbu)}]]
}

# Controller in a square block at the register file's centre
if {![llength $controller] || ![llength $regfile_x]} {
  utl::error FLW 144 "memory test controller or register file flops not found"
}
set centre_x [expr {[tcl::mathop::+ {*}$regfile_x] / [llength $regfile_x]}]
set centre_y [expr {[tcl::mathop::+ {*}$regfile_y] / [llength $regfile_y]}]
set side [expr {round($::env(TEST_CONTROLLER_SIDE) * $dbu)}]
set xl [expr {$centre_x - $side / 2}]
set xh [expr {$centre_x + $side / 2}]
set yl [expr {$centre_y - $side / 2}]
set yh [expr {$centre_y + $side / 2}]
pack $controller [rows_in $xl $yl $xh $yh -decreasing] $xl $xh -decreasing "memory test controller"
utl::info FLW 145 [format "memory test controller: %d flops moved into %.1f %.1f %.1f %.1f um" \
  [llength $controller] [expr {$xl / double($dbu)}] [expr {$yl / double($dbu)}] \
  [expr {$xh / double($dbu)}] [expr {$yh / double($dbu)}]]
