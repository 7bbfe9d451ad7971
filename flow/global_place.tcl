# Global placement and scan stitching

source flow/open.tcl
source flow/report.tcl

# Placement
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

# Read paths and the memory test's flops moved beside what they serve, the
# rest placed again round them
source flow/read_paths.tcl
source flow/test_places.tcl
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

# ID straps and spare cells, fixed on free sites while the read paths are
# still locked
source flow/spare_cells.tcl
foreach name [concat $read_path_cells $test_place_cells] {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# Scan chains, now that the flops have places
source flow/scan_stitch.tcl

# Tie cells shared by nearby pins
source flow/tie_cells.tcl

# New cells join the supply nets
global_connect

estimate_parasitics -placement
stage_report 4_gpl

write_db $::env(STAGE_OUTPUT)
