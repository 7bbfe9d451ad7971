# Parasitics of a routed stage, for each round of the ECO

source flow/open.tcl
source flow/extract.tcl
extract_corners $::env(SPEF_PREFIX) 1

# Typical corner at the rules' nominal values, for the repair under the
# crosstalk bound
adjust_rc -res_factor 1.0 -cc_factor 1.0 -gndc_factor 1.0
write_spef $::env(SPEF_PREFIX)_typ.spef
adjust_rc -res_factor 1.0 -cc_factor 2.0 -gndc_factor 1.0
write_spef $::env(SPEF_PREFIX)_typ_late.spef
