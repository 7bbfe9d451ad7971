include = ["signoff/ceq.limits.toml", "signoff/ceq_common.toml"]
design = "build/ceq_eco/design.json"

# The design file names the patched RTL and gives the bench the changed
# design's plusargs. Both are written by make eco-rtl.
[files]
synth = "build/ceq_eco/1_synth.v"
odb = "build/ceq_eco/6_final.odb"
# The filled GDS (flow/fill.py): the database streamed, then filler shapes
# in the top cell. The kit's density rules run in ceq_density.toml.
gds = "build/ceq_eco/6_fill.gds"

# A metal-only change on the base release's final database
[frozen]
start = "build/ceq/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the ECO reconnects spare and tie cells and reroutes their nets, so only the metal and via layers may change"
