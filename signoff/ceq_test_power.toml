# Power during a memory test, at the typical corner, on the final layout
#
# The release configuration (ceq.toml) takes its power from the functional
# workload. This one takes the main bench's short case with a clean memory
# test before it, and counts only the test, from the bench's figure at the
# start to the one at its end:
#
#   signoff run signoff/ceq_test_power.toml -D build=ceq_eco -D design=build/ceq_eco/design.json \
#     --only power --out build/signoff-test-power
include = ["signoff/ceq.limits.toml", "signoff/ceq_common.toml"]
name = "ceq_test_power"
design = "$design"

[vars]
build = "ceq"
design = "design.json"

[files]
synth = "build/$build/1_synth.v"
odb = "build/$build/6_final.odb"
gds = "build/$build/6_fill.gds"

[power]
workload = "+case=short +mbist=before"
from_ns = "memory_test_start_ns"
to_ns = "memory_test_end_ns"
