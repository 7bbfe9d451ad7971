# Read paths beside their banks
# Left alone, the placer put all four banks' capture registers and
# multipliers north of the island, so the read data of the two south-facing
# banks ran round the island. After global placement, each bank's capture,
# weight-copy and product registers are moved into the sub-band that its
# pins face, as wide as the bank and READ_PATH_DEPTH um deep beyond the
# island's keep-out, keeping their relative order. They stay locked while a
# second placement places the rest, which puts the multipliers between them.
# OpenROAD's placement regions would hold them there too, but the placer
# counts the island's keep-out as fixed area inside every region and
# diverges. The moved cells must not overlap, or the second placement
# cannot bring its overflow down.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo [expr {round($::env(ISLAND_HALO) * $dbu)}]
set depth [expr {round($::env(READ_PATH_DEPTH) * $dbu)}]

# Registers of one bank
# Synthesis names the capture registers after the top-level net that they
# drive, and may split a product register in two.
set capture_bits 32
set weight_bits 12
set product_bits 28
proc read_path_bank {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^(u_history\.)?bank_estimate\[(\d+)\]} $name -> scope bit]} {
    return [expr {$bit / $::capture_bits}]
  }
  if {[regexp {^u_time_interpolator\.bank_weight_copy[01]\[(\d+)\]} $name -> bit]} {
    return [expr {$bit / $::weight_bits}]
  }
  if {[regexp {^u_time_interpolator\.product_[iq]\[(\d+)\]} $name -> bit]} {
    return [expr {$bit / $::product_bits}]
  }
  if {[regexp {^u_history\.bank\[(\d+)\]\.memory\.(u_collar\.|test_)} $name -> bank]} {
    return $bank
  }
  return -1
}

set groups [dict create]
set banks [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    if {[regexp {u_history\.bank\\?\[(\d+)\\?\]\.memory} $name -> bank]} {
      dict set banks $bank $inst
    }
    continue
  }
  set bank [read_path_bank $name]
  if {$bank >= 0 && ([[$inst getMaster] isSequential] || ![string match *memory* $name])} {
    dict lappend groups $bank $inst
  }
}

set read_path_cells {}
foreach bank [lsort -integer [dict keys $banks]] {
  set macro [dict get $banks $bank]
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MX"} {
    set low [expr {[$box yMax] + $halo}]
    set high [expr {$low + $depth}]
  } else {
    set high [expr {[$box yMin] - $halo}]
    set low [expr {$high - $depth}]
  }
  if {![dict exists $groups $bank]} {
    utl::error FLW 50 "no read-path registers found for history bank $bank"
  }
  # Rows of the band, nearest the island first
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < $low || [$row_box yMax] > $high} continue
    if {[$row_box xMin] > [$box xMin] || [$row_box xMax] < [$box xMax]} continue
    lappend rows [list [$row_box yMin] [$row getOrient] [$row_box xMin] [[$row getSite] getWidth]]
  }
  set near_island [expr {[$macro getOrient] eq "MX" ? "-increasing" : "-decreasing"}]
  set rows [lsort $near_island -integer -index 0 $rows]

  # Cells in their placed order, READ_PATH_FILL percent of each row from the
  # island outwards: those placed nearest the island take the rows nearest
  # it, and each row keeps the cells' east-west order.
  set cells {}
  set total 0
  foreach inst [dict get $groups $bank] {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    lappend cells [list $inst $x $y $width]
    incr total $width
  }
  set cells [lsort $near_island -integer -index 2 $cells]
  set row_width [expr {[$box xMax] - [$box xMin] - 10 * $dbu}]
  set fill [expr {$::env(READ_PATH_FILL) / 100.0 * $row_width}]
  if {$total > $fill * [llength $rows]} {
    utl::error FLW 52 [format "history bank %d: read path needs %.0f%% of its band" $bank \
      [expr {100.0 * $total / $row_width / [llength $rows]}]]
  }
  set next 0
  foreach row $rows {
    lassign $row row_y row_orient row_x site
    set members {}
    set used 0
    while {$next < [llength $cells] && ($used < $fill || $row eq [lindex $rows end])} {
      lappend members [lindex $cells $next]
      incr used [lindex $cells $next 3]
      incr next
    }
    set gap [expr {double($row_width - $used) / max(1, [llength $members])}]
    set cursor [expr {[$box xMin] + $gap / 2.0}]
    foreach member [lsort -integer -index 1 $members] {
      lassign $member inst x y width
      set x [expr {$row_x + round(($cursor - $row_x) / $site) * $site}]
      $inst setOrient $row_orient
      $inst setLocation $x $row_y
      $inst setPlacementStatus LOCKED
      lappend read_path_cells [$inst getName]
      set cursor [expr {$cursor + $width + $gap}]
    }
  }
  utl::info FLW 51 [format "history bank %d: %d read-path registers moved into %.1f %.1f %.1f %.1f um" $bank \
    [llength [dict get $groups $bank]] [expr {[$box xMin] / double($dbu)}] [expr {$low / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {$high / double($dbu)}]]
}
