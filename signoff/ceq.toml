include = ["signoff/ceq.limits.toml", "signoff/ceq_common.toml"]
design = "design.json"

[files]
synth = "build/ceq/1_synth.v"
odb = "build/ceq/6_final.odb"
# The filled GDS (flow/fill.py): the database streamed, then filler shapes
# in the top cell. The kit's density rules run in ceq_density.toml.
gds = "build/ceq/6_fill.gds"

# Memory test: the meeting, reset, test_mode and workload runs, and one run for
# each fault on the macro nets and write masks. A fault that rests on what a
# macro held at power-up sets in after a first, clean test.
[[extra_bench]]
top = "ceq_mbist_tb"
files = ["tb/ceq_mbist_tb.sv"]
inc = ["tb"]
plusargs = [
  "+test=memory_meet +seed=21",
  "+test=memory_reset +seed=22",
  "+test=memory_test_mode +seed=23",
  "+test=memory_workload +seed=24",
  "+test=memory_faults +seed=25 +fault=5:address:3:1",
  "+test=memory_faults +seed=26 +fault=6:data:17:0",
  "+test=memory_faults +seed=27 +fault=7:enable:wen:0 +fault_from_ns=300000",
  "+test=memory_faults +seed=28 +fault=4:mask:7:1,4:mask:50:0 +fault_from_ns=300000",
  "+test=memory_faults +seed=29 +fault=5:mask:45:1",
  "+test=memory_faults +seed=30 +fault=5:mask:12:0 +fault_from_ns=300000",
  "+test=memory_faults +seed=31 +fault=1:address:4:1",
  "+test=memory_faults +seed=32 +fault=2:output:44:1"
]
