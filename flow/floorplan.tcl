# Floorplan with macros and pins placed by rule

source flow/open.tcl
source flow/report.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Outline from the synthesized cell and macro area
# Each tie cell is counted once for every TIE_FANOUT pins it drives, since
# after placement one tie cell serves that many nearby pins. The ID straps
# stay as they are, the idle cell of each pair too, and count once each.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set copies 1
  if {[string match sg13g2_tie* [$master getName]] && ![string match $::env(ID_STRAPS) [$inst getName]]} {
    set copies 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        set copies [expr {($loads + $::env(TIE_FANOUT) - 1) / $::env(TIE_FANOUT)}]
      }
    }
  }
  set cell_area [expr {$cell_area + $copies * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {$cell_area * 100.0 / $::env(CORE_UTILIZATION)}]
set core_width [expr {sqrt($core_area * $::env(CORE_ASPECT))}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$margin_x + $core_width}]
set core_uy [expr {$margin_y + $core_height}]
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 [expr {$core_ux + $margin_x}] [expr {$core_uy + $margin_y}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
utl::info FLW 1 [format "cell area %.0f um2, core %.2f x %.2f um" $cell_area $core_width $core_height]

# Tracks
# The technology's own pitches miss the cells' pin grid of 0.48 um across and
# 0.42 um up, so every signal layer gets that grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $::env(TRACK_PITCH_X) -y_offset 0 -y_pitch $::env(TRACK_PITCH_Y)
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Macros by master
set delay_buffers {}
set combiners {}
set history_banks {}
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    RM_IHPSG13_1P_1024x64_* { lappend delay_buffers $inst }
    RM_IHPSG13_1P_512x64_* { lappend combiners $inst }
    RM_IHPSG13_1P_256x48_* { lappend history_banks $inst }
  }
}
set by_name {apply {{a b} { string compare [$a getName] [$b getName] }}}
set delay_buffers [lsort -command $by_name $delay_buffers]
set combiners [lsort -command $by_name $combiners]
set history_banks [lsort -command $by_name $history_banks]
if {[llength $delay_buffers] != 2 || [llength $combiners] != 2 || [llength $history_banks] ni {3 4}} {
  utl::error FLW 2 "expected 2 delay-buffer, 2 combiner and 3 or 4 history macros, found [llength $delay_buffers], [llength $combiners], [llength $history_banks]"
}

# The kit's SRAMs have every signal pin on the south edge in R0. MX turns
# that edge north, so a macro on the south side gets MX and one on the north
# side R0, and each faces the logic between them.
proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Delay buffers in the west corners, combiners in the east corners, flush with the core
lassign [macro_size [lindex $delay_buffers 0]] width height
place_macro -macro_name [[lindex $delay_buffers 0] getName] -location [list $core_lx $core_ly] -orientation MX -exact
place_macro -macro_name [[lindex $delay_buffers 1] getName] -location [list $core_lx [expr {$core_uy - $height}]] -orientation R0 -exact
lassign [macro_size [lindex $combiners 0]] width height
set east_x [expr {$core_ux - $width}]
place_macro -macro_name [[lindex $combiners 0] getName] -location [list $east_x $core_ly] -orientation MX -exact
place_macro -macro_name [[lindex $combiners 1] getName] -location [list $east_x [expr {$core_uy - $height}]] -orientation R0 -exact

# History island in the middle, back to back
# The upper row faces north and the lower row south. The gap between the
# two columns is the only way through the island for north-south wiring on
# Metal2 and Metal4, since the SRAMs block Metal1 to Metal4 and Metal5 runs
# east-west. With three banks the third sits below the eastern bank, nearer
# the tap adder, so that the gap stays open all the way through and the
# space below the western bank carries wiring too. Centered below the pair,
# it would close the gap, and the accumulator's and the tap adder's wires
# between the two rows would detour around the ends of the island.
lassign [macro_size [lindex $history_banks 0]] width height
set middle_x [expr {($core_lx + $core_ux) / 2.0}]
set middle_y [expr {$core_ly + [snap [expr {$core_height / 2.0}] $row_height]}]
set left_x [snap [expr {$middle_x - $width - $::env(ISLAND_GAP) / 2.0}] $site_width]
set right_x [snap [expr {$middle_x + $::env(ISLAND_GAP) / 2.0}] $site_width]
place_macro -macro_name [[lindex $history_banks 0] getName] -location [list $left_x $middle_y] -orientation MX -exact
place_macro -macro_name [[lindex $history_banks 1] getName] -location [list $right_x $middle_y] -orientation MX -exact
if {[llength $history_banks] == 4} {
  place_macro -macro_name [[lindex $history_banks 2] getName] -location [list $left_x [expr {$middle_y - $height}]] -orientation R0 -exact
  place_macro -macro_name [[lindex $history_banks 3] getName] -location [list $right_x [expr {$middle_y - $height}]] -orientation R0 -exact
} else {
  place_macro -macro_name [[lindex $history_banks 2] getName] -location [list $right_x [expr {$middle_y - $height}]] -orientation R0 -exact
}
foreach inst [concat $delay_buffers $combiners $history_banks] {
  $inst setPlacementStatus FIRM
}

# Keep-outs
# Rows stop at every macro's halo. The island gets a wider ring, and its
# middle gap stays free of cells as a north-south routing channel.
cut_rows -halo_width_x $::env(CORNER_MACRO_HALO) -halo_width_y $::env(CORNER_MACRO_HALO)
set island_lx 1e9
set island_ly 1e9
set island_ux -1e9
set island_uy -1e9
foreach inst $history_banks {
  set box [$inst getBBox]
  set island_lx [expr {min($island_lx, [$box xMin])}]
  set island_ly [expr {min($island_ly, [$box yMin])}]
  set island_ux [expr {max($island_ux, [$box xMax])}]
  set island_uy [expr {max($island_uy, [$box yMax])}]
}
set halo [expr {round($::env(ISLAND_HALO) * $dbu)}]
set blockage [odb::dbBlockage_create $block [expr {$island_lx - $halo}] [expr {$island_ly - $halo}] \
  [expr {$island_ux + $halo}] [expr {$island_uy + $halo}]]
utl::info FLW 3 [format "island %.1f %.1f %.1f %.1f um" [expr {double($island_lx) / $dbu}] [expr {double($island_ly) / $dbu}] \
  [expr {double($island_ux) / $dbu}] [expr {double($island_uy) / $dbu}]]

# Pins
# Stream in on the west between the delay buffers, stream out on the east
# between the combiners, and the rest on the north between the north macros.
set west_lo [expr {[[[lindex $delay_buffers 0] getBBox] yMax] / double($dbu) + $::env(CORNER_MACRO_HALO)}]
set west_hi [expr {[[[lindex $delay_buffers 1] getBBox] yMin] / double($dbu) - $::env(CORNER_MACRO_HALO)}]
set east_lo [expr {[[[lindex $combiners 0] getBBox] yMax] / double($dbu) + $::env(CORNER_MACRO_HALO)}]
set east_hi [expr {[[[lindex $combiners 1] getBBox] yMin] / double($dbu) - $::env(CORNER_MACRO_HALO)}]
set north_lo [expr {[[[lindex $delay_buffers 1] getBBox] xMax] / double($dbu) + $::env(CORNER_MACRO_HALO)}]
set north_hi [expr {[[[lindex $combiners 1] getBBox] xMin] / double($dbu) - $::env(CORNER_MACRO_HALO)}]
set west_pins {}
set east_pins {}
set north_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[string match in_* $name]} {
    lappend west_pins $name
  } elseif {[string match out_* $name]} {
    lappend east_pins $name
  } else {
    lappend north_pins $name
  }
}
set_io_pin_constraint -pin_names [lsort -dictionary $west_pins] -region left:$west_lo-$west_hi -group -order
set_io_pin_constraint -pin_names [lsort -dictionary $east_pins] -region right:$east_lo-$east_hi -group -order

# North pins from west to east: the AXI write and read channels with irq,
# which the register file's registers face, then the clocks, whose trees
# start at their pins, then the resets and the test pins. The pin placer
# puts the ordered group where its nets pull it within the span between the
# north macros: in run r09 from x = 993 to 1315 um, with the clocks at
# 1265 um, 200 um east of the die's middle.
set north_order {
  s_axi_awvalid s_axi_awready s_axi_awaddr* s_axi_awprot*
  s_axi_wvalid s_axi_wready s_axi_wdata* s_axi_wstrb*
  s_axi_bvalid s_axi_bready s_axi_bresp*
  s_axi_arvalid s_axi_arready s_axi_araddr* s_axi_arprot*
  s_axi_rvalid s_axi_rready s_axi_rdata* s_axi_rresp* irq
  clk_axi clk_core rst_axi_n rst_core_n test_mode scan_en scan_in* scan_out*
}
set north_sorted {}
foreach pattern $north_order {
  set matched [lsort -dictionary [lsearch -all -inline -glob $north_pins $pattern]]
  if {$matched eq {}} {
    utl::error FLW 4 "no north pin matches $pattern"
  }
  lappend north_sorted {*}$matched
}
if {[llength $north_sorted] != [llength $north_pins]} {
  utl::error FLW 5 "north pin order names [llength $north_sorted] of [llength $north_pins] pins"
}
set_io_pin_constraint -pin_names $north_sorted -region top:$north_lo-$north_hi -group -order
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) -min_distance 2

# Tie cells
# Synthesis leaves one tie cell of each kind. Every load gets its own here,
# which the placer puts beside it, and global placement then shares them.
# The ID straps are dont_touch meanwhile, so that the repair leaves every
# bit on its own pair and keeps the idle cells. The flag goes again after
# it, since global_connect skips dont_touch cells and the grid stage would
# leave them without supply.
set straps {}
foreach inst [$block getInsts] {
  if {[string match $::env(ID_STRAPS) [$inst getName]]} {
    lappend straps $inst
  }
}
if {[llength $straps] != 32} {
  utl::error FLW 6 "expected 32 ID strap cells matching $::env(ID_STRAPS), found [llength $straps]"
}
foreach inst $straps {
  $inst setDoNotTouch 1
}
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
foreach inst $straps {
  $inst setDoNotTouch 0
}

# Reports
set report [open $::env(REPORT_DIR)/2_floorplan_macros.txt w]
puts $report [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height \
  [expr {$core_ux + $margin_x}] [expr {$core_uy + $margin_y}]]
foreach inst [concat $delay_buffers $combiners $history_banks] {
  set box [$inst getBBox]
  puts $report [format "%-40s %-4s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $report
stage_report 2_floorplan 0

# The floorplan's cell and macro area stays on the block, so that the spare
# cells can be reported against it after placement
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
odb::dbDoubleProperty_create $block floorplan_area $placed_area

write_db $::env(STAGE_OUTPUT)
