# The functional loads of one datapath-register clone moved back onto its
# source. FOLD_CLONE names the clone by pattern: by default a weight-register
# clone of the time interpolator; the estimate builder's bad input folds the
# clone of its difference sign bit difference_i[16].

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set pattern [expr {[info exists ::env(FOLD_CLONE)] ? $::env(FOLD_CLONE) : "u_time_interpolator.bank_weight_copy0*_clone1"}]

set clone ""
foreach inst [$block getInsts] {
  if {[string match $pattern [$inst getName]]} {
    set clone $inst
    break
  }
}
if {$clone eq ""} {
  utl::error FLW 91 "no clone matches $pattern"
}
set source_name [regsub {_clone\d+$} [$clone getName] ""]
set source [$block findInst $source_name]
set source_net [[$source findITerm Q] getNet]
foreach iterm [[[$clone findITerm Q] getNet] getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
  $iterm disconnect
  $iterm connect $source_net
}

write_db $::env(STAGE_OUTPUT)
