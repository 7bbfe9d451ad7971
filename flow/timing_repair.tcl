# Setup and hold repair on the clock trees, at both corners

# Port budgets now count from the mean register arrival of the built tree
set ::clock_tree_built 1
source flow/open.tcl
source flow/report.tcl
estimate_parasitics -placement

# Delay cells are kept out of synthesis and placement repair, and serve here
# as hold cells.
unset_dont_use $::env(HOLD_CELLS)

# Slew, capacitance and fanout after the tree
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
source flow/fanout.tcl
split_macro_fanout $::env(MAX_FANOUT) $::env(FANOUT_BUFFER)

# Setup, hold, and setup again where the hold cells cost slack
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION) -skip_gate_cloning
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION) -skip_gate_cloning
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION) -skip_gate_cloning

# Legal places for the new cells
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
clock_report 5_timing
stage_report 5_timing

write_db $::env(STAGE_OUTPUT)
