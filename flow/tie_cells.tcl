# Shared tie cells
# The floorplan gives every tied pin a tie cell of its own, which the placer
# puts next to its load. Once placed, we gather the loads of each kind into
# square tiles of TIE_TILE um and give each run of at most TIE_FANOUT loads in
# a tile one tie cell at their centre. The rest are removed. Most loads are an
# SRAM's unused BIST pins, a few microns apart on its pin edge. A net must
# not share its tie cell's name, or the netlist and the SPEF name both alike.
# Tie cells that are dont_touch, the ID straps and the spare cells' own,
# stay as they are.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tile [expr {round($::env(TIE_TILE) * $dbu)}]

foreach {master_name port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set master [[ord::get_db] findMaster $master_name]
  set old {}
  set tiles [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master || [$inst isDoNotTouch]} continue
    lappend old $inst
    set net [[$inst findITerm $port] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lassign [[$iterm getInst] getLocation] x y
        if {[[[$iterm getInst] getMaster] isBlock]} {
          lassign [$iterm getAvgXY] found x y
        }
        dict lappend tiles [list [expr {$x / $tile}] [expr {$y / $tile}]] [list $x $y $iterm]
      }
      foreach bterm [$net getBTerms] {
        utl::error FLW 40 "tie net [$net getName] drives port [$bterm getName]"
      }
    }
  }

  # Old tie cells and their nets
  foreach inst $old {
    set net [[$inst findITerm $port] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $net
    }
  }

  # One tie cell for each run of loads in a tile
  set after 0
  set longest 0.0
  foreach key [lsort -dictionary [dict keys $tiles]] {
    set loads [lsort -integer -index 0 [lsort -integer -index 1 [dict get $tiles $key]]]
    for {set first 0} {$first < [llength $loads]} {incr first $::env(TIE_FANOUT)} {
      set run [lrange $loads $first [expr {$first + $::env(TIE_FANOUT) - 1}]]
      set sum_x 0
      set sum_y 0
      foreach load $run {
        incr sum_x [lindex $load 0]
        incr sum_y [lindex $load 1]
      }
      set x [expr {$sum_x / [llength $run]}]
      set y [expr {$sum_y / [llength $run]}]
      set name "tie_${port}_$after"
      set inst [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "${name}_net"]
      [$inst findITerm $port] connect $net
      foreach load $run {
        [lindex $load 2] connect $net
        set longest [expr {max($longest, (abs([lindex $load 0] - $x) + abs([lindex $load 1] - $y)) / double($dbu))}]
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr after
    }
  }
  utl::info FLW 41 [format "%s: %d tie cells before, %d after, farthest load %.1f um" \
    $master_name [llength $old] $after $longest]
}
