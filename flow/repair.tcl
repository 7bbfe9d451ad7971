# Electrical and setup repair on the global placement, at both corners

source flow/open.tcl
source flow/report.tcl
estimate_parasitics -placement

# Ports
# Every switching port gets its own buffer next to the pin.
buffer_ports -inputs -outputs

# Slew, capacitance and fanout
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
source flow/fanout.tcl
split_macro_fanout $::env(MAX_FANOUT) $::env(FANOUT_BUFFER)

# Setup
# Gate cloning would add loads to the registers that the clone stage has
# just brought within the limit.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION) -skip_gate_cloning

# New cells join the supply nets
global_connect

estimate_parasitics -placement
stage_report 4_repair

write_db $::env(STAGE_OUTPUT)
