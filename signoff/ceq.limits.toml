# sweetpea-ceq: limits of the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 60000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 20
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk_core", "clk_axi"]
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

# Functional ports
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 4.5]
load_ff = 10

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Tester budgets in shift, a quarter of the period
[[timing.port]]
name = ["in_*", "out_*", "s_axi_*", "irq"]
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 25]
output_pct = [0, 25]
driver = "sg13g2_buf_2"
load_ff = 20

# Clock, reset and test pins
[[timing.port]]
name = ["clk_core", "clk_axi"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["rst_core_n", "rst_axi_n", "test_mode"]
modes = ["func", "shift"]
driver = "sg13g2_buf_2"

# Sustained pass throughput, from the workload run
[[goal]]
figure = "bench_out_re_per_kcycle"
min = 1000

# Outline at the specification's 54% starting utilization, four taps, eight
# SRAMs and their memory test (at most 50,000 um2 of cells at synthesis):
# core about 2158 x 1349 um, die about 2178 x 1372 um
[[goal]]
figure = "die_area_um2"
max = 3000000
