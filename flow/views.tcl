# Hand-off views: netlist, LEF abstract and SPEF for each corner

set_thread_count $::env(THREADS)
define_corners slow fast
foreach lib [concat $::env(SLOW_STDCELL_LIB) $::env(SLOW_SRAM_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_STDCELL_LIB) $::env(FAST_SRAM_LIBS)] {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE_INPUT)
set views $::env(VIEW_DIR)
file mkdir $views

# Netlist without the fill cells, which carry no logic
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fill_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $fill_masters $views/$::env(TOP).v

# Abstract with every used layer blocked over the block
# The header names the script and the run. It holds no date, so that the
# committed copy equals one rebuilt from the same database.
set lef $views/$::env(TOP).lef
write_abstract_lef -bloat_occupied_layers $lef
set file [open $lef]
set text [read $file]
close $file
set file [open $lef w]
puts $file "# Written by flow/views.tcl from the final database of run $::env(RUN_NAME)"
puts -nonewline $file $text
close $file

# Parasitics
source flow/extract.tcl
extract_corners $views/$::env(TOP)
