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

# Abstract with every used layer blocked
# The ports that the mission-mode constraints clock are marked as clock pins
# in this session's copy of the database. flow/abstract_lef.py then adds the antenna figures, blocks the whole die
# and writes the header, which holds no date, so that the committed copy
# equals one rebuilt from the same database.
read_sdc constraints/ceq_func.sdc
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    [[ord::get_db_block] findBTerm [get_full_name $source]] setSigType CLOCK
  }
}
write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/6_abstract.lef

# Parasitics
source flow/extract.tcl
extract_corners $views/$::env(TOP)

# The extractor writes the time of writing into each SPEF's *DATE line. A
# fixed one takes its place, so that the same layout gives the same file
# and a received copy can be matched to its release by checksum.
foreach corner {slow fast} {
  set spef $views/$::env(TOP)_$corner.spef
  exec sed -i {1,10s/^\*DATE .*$/*DATE "not recorded"/} $spef
  if {[exec head -10 $spef | grep -c {^\*DATE "not recorded"$}] != 1} {
    utl::error FLW 90 "$spef: the *DATE line was not replaced"
  }
}
