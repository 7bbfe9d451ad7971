# Synthesis, run by yosys -c

yosys -import

set stdcell_lib $::env(SLOW_STDCELL_LIB)
set sram_libs $::env(SLOW_SRAM_LIBS)
set out_dir $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)

# Kit cells as black boxes
read_liberty -lib $stdcell_lib
foreach lib $sram_libs {
  read_liberty -lib $lib
}

# RTL
read_slang --top $::env(TOP) {*}$::env(SYNTH_FILES)
hierarchy -check -top $::env(TOP)

# Assertions are for simulation
chformal -remove

# Generic synthesis
# Booth multipliers and Kogge-Stone carry chains take the equalizer's 16x16
# products from 7.6 to 6.3 ns at the slow corner, with 12% less cell area.
synth -flatten -booth -top $::env(TOP) -run :fine
synth -top $::env(TOP) -extra-map +/choices/kogge-stone.v -run fine:
opt -purge

# Flip-flops keep the names of their RTL registers so that equivalence can pair them
splitnets
yosys rename -wire {t:$_*DFF*}
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $stdcell_lib {*}$dont_use
opt

# Logic mapping
setundef -zero

# The mapping script optimizes for delay and leaves out ABC's buffering, since
# the placer's repair sizes and buffers the nets with real wire lengths.
set abc_script "+strash;dch;map,-B,0.9;topo;stime,-c;upsize,-c;dnsize,-c"
abc -liberty $stdcell_lib -script $abc_script {*}$dont_use
splitnets
opt_clean -purge

# Constants and feed-throughs
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# Checks and reports
tee -o $report_dir/1_synth_check.txt check -assert -mapped
tee -o $report_dir/1_synth_stat.txt stat -liberty $stdcell_lib {*}[concat {*}[lmap lib $sram_libs { list -liberty $lib }]]

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
