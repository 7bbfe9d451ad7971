# The functional loads of the clone of the estimate builder's difference sign
# bit moved back onto its source, which then drives every load of the sign

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

set clone ""
foreach inst [$block getInsts] {
  if {[string match "u_estimate_builder.difference_i*16*_clone1" [$inst getName]]} {
    set clone $inst
    break
  }
}
if {$clone eq ""} {
  utl::error FLW 96 "no clone of u_estimate_builder.difference_i\[16\]"
}
set source_name [regsub {_clone1$} [$clone getName] ""]
set source [$block findInst $source_name]
set source_net [[$source findITerm Q] getNet]
foreach iterm [[[$clone findITerm Q] getNet] getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
  $iterm disconnect
  $iterm connect $source_net
}

write_db $::env(STAGE_OUTPUT)
