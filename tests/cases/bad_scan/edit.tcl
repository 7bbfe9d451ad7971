# The first flop of chain 3 with its scan enable tied low

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

# First scan input behind scan_in[3], through the input buffers and any
# hold cells
set flop ""
set queue [list [[$block findBTerm "scan_in\[3\]"] getNet]]
while {[llength $queue] && $flop eq ""} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set flop $inst
    } elseif {[regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]} {
      lappend queue [[$inst findITerm X] getNet]
    }
  }
}
if {$flop eq ""} {
  utl::error FLW 92 "no scan flop behind scan_in\[3\]"
}

set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] "scan_enable_low"]
set net [odb::dbNet_create $block "scan_enable_low_net"]
[$tie findITerm L_LO] connect $net
lassign [$flop getLocation] x y
$tie setLocation $x $y
$tie setPlacementStatus PLACED
set enable [$flop findITerm SCE]
$enable disconnect
$enable connect $net

write_db $::env(STAGE_OUTPUT)
