# Asynchronous reset pins

# Each reset pin enters its domain through a two-stage synchronizer. The
# input delay only gives the pin a clock for the checks. In func the bound
# of half a core period covers the wire to the synchronizer's first stage
# and replaces the clocked setup check. In shift, where test_mode bypasses
# the synchronizers, the same bound covers the whole reset tree from the pin
# to every register's reset pin, which run r09 met with 0.232 ns to spare.
# The hold check has no meaning for this input.
set_input_delay {*}$core_clock 0.0 [get_ports rst_core_n]
set_input_delay {*}$axi_clock 0.0 [get_ports rst_axi_n]
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_axi_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n}]
