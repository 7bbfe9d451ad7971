# Cells of the memory test at synthesis, run by yosys -c
# The flow's synthesis recipe with the hierarchy kept, so that the
# controller and the collars can be counted apart from the units around them.

yosys -import

set stdcell_lib $::env(SLOW_STDCELL_LIB)
set sram_libs $::env(SLOW_SRAM_LIBS)

read_liberty -lib $stdcell_lib
foreach lib $sram_libs {
  read_liberty -lib $lib
}
read_slang --keep-hierarchy --top $::env(TOP) {*}$::env(SYNTH_FILES)
hierarchy -check -top $::env(TOP)

# Assertions are for simulation
chformal -remove

synth -booth -top $::env(TOP) -run :fine
synth -top $::env(TOP) -extra-map +/choices/kogge-stone.v -run fine:
opt -purge

set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $stdcell_lib {*}$dont_use
opt
setundef -zero
abc -liberty $stdcell_lib -script "+strash;dch;map,-B,0.9;topo;stime,-c;upsize,-c;dnsize,-c" {*}$dont_use
opt_clean -purge

tee -q -o $::env(STAT_JSON) stat -json -liberty $stdcell_lib {*}[concat {*}[lmap lib $sram_libs { list -liberty $lib }]]
