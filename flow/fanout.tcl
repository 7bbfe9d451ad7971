# Fanout into macro pins

# repair_design leaves a net over the kit's fanout limit of 8 when its loads
# are SRAM pins, such as the write masks. Each such net gets buffers by its
# loads, at most 8 pins to a buffer, grouped along the macro's pin edge.
proc split_macro_fanout {limit buffer_cell} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set loads {}
    set macro_loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master getType] eq "CORE_ANTENNACELL"} continue
      lappend loads $iterm
      if {[$master isBlock]} {
        incr macro_loads
      }
    }
    if {[llength $loads] <= $limit || $macro_loads == 0} continue
    set placed {}
    foreach iterm $loads {
      set box [$iterm getBBox]
      lappend placed [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set placed [lsort -integer -index 2 [lsort -integer -index 1 $placed]]
    for {set first 0} {$first < [llength $placed]} {incr first $limit} {
      set group [lrange $placed $first [expr {$first + $limit - 1}]]
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        incr sum_x [lindex $entry 1]
        incr sum_y [lindex $entry 2]
      }
      set x [expr {double($sum_x) / [llength $group] / $dbu}]
      set y [expr {double($sum_y) / [llength $group] / $dbu}]
      insert_buffer -load_pins [lmap entry $group { [lindex $entry 0] getName }] -buffer_cell $buffer_cell \
        -location [list $x $y] -buffer_name macro_fanout_buffer -net_name macro_fanout
      incr split
    }
  }
  utl::info FLW 60 "$split buffers split fanout into macro pins"
}
