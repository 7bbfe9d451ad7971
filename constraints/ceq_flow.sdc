# Constraints for placement and repair, with scan_en and test_mode free so
# that the scan and reset-bypass paths are repaired along with the rest

set core_period 10.0
set axi_period 20.0
source constraints/ceq_clocks.sdc
source constraints/ceq_func_ports.sdc
source constraints/ceq_resets.sdc

# test_mode only switches the reset bypass and is static in every mode, so
# we bound it like a reset pin and drop its hold check.
# test_mode also holds the memory test's selects at functional, in front of
# every SRAM input. Those paths cross the die and have no timing in either
# sign-off mode, where test_mode is a constant, so repair gets a whole cycle
# for them. The reset pins' bound goes only to the registers, since the
# router's antenna diodes on the long nets would count as its endpoints too.
set sram_inputs [get_pins -of_objects [get_cells -hierarchical *.memory.macro] -filter "direction == input && name !~ A_CLK && name !~ A_DLY && name !~ A_BIST*"]
set_input_delay {*}$core_clock 0.0 [get_ports test_mode]
set flops [get_cells [all_registers] -filter "ref_name !~ RM_IHPSG13_*"]
set_max_delay 5.0 -ignore_clock_latency -from [get_ports test_mode] -to $flops
set_max_delay 10.0 -ignore_clock_latency -from [get_ports test_mode] -to $sram_inputs
set_false_path -hold -from [get_ports test_mode]

# Read path margin
# Each stage from the SRAM reads to out_data must keep 0.5 ns of setup slack
# after routing, where repair aims at 0.1 ns. The time interpolator's products
# and the H copies that they feed are the tightest stages (0.466 ns at stage 3
# in run r12), so their registers take 0.4 ns more setup uncertainty here,
# for repair only.
set read_path_registers [get_cells {u_time_interpolator.product_* h_i_copy* h_q_copy*}]
set_clock_uncertainty -setup 0.7 [get_pins -of_objects $read_path_registers -filter "name == CLK"]

# Slew limit for repair
# The SRAM inputs allow 0.6 ns at the slow corner, and nets into them that
# were estimated within it came out up to 0.96 ns once routed and extracted.
# Repair therefore holds every net to 0.55 ns, less its margin.
set_max_transition 0.55 [current_design]
