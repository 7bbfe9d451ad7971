# One weight-register clone takes its scan enable from a tie cell, so that it
# no longer follows its source in capture

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

set clone ""
foreach inst [$block getInsts] {
  if {[string match "u_time_interpolator.bank_weight_copy0*_clone1" [$inst getName]]} {
    set clone $inst
    break
  }
}
if {$clone eq ""} {
  utl::error FLW 93 "no clone of a bank weight register"
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] bad_clone_tie]
set tie_net [odb::dbNet_create $block bad_clone_tie_net]
[$tie findITerm L_LO] connect $tie_net
set enable [$clone findITerm SCE]
$enable disconnect
$enable connect $tie_net

write_db $::env(STAGE_OUTPUT)
