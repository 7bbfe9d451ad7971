# The kit's density rules on the filled GDS
#
# The release configuration (ceq.toml) judges the block as a block: its
# DRC and LVS read the same filled GDS, without the density rules. This
# configuration adds them, and runs with --only drc:
#
#   signoff run signoff/ceq_density.toml --only drc --out build/signoff-density
#   signoff run signoff/ceq_density.toml -D build=ceq_eco -D design=build/ceq_eco/design.json \
#     --only drc --out build/signoff-density-eco
#
# The kit's global TopMetal2 rules (TM2.c, TM2.d) are the chip's: the block
# draws nothing on TopMetal2, which the chip's own wiring and fill cover. Its
# TM2.c miss stands in signoff/pending as the chip's rule.
include = ["signoff/ceq.limits.toml", "signoff/ceq_common.toml"]
name = "ceq_density-$build"
design = "$design"

[vars]
build = "ceq"
design = "design.json"

[files]
synth = "build/$build/1_synth.v"
odb = "build/$build/6_final.odb"
gds = "build/$build/6_fill.gds"

[decks]
density = true
