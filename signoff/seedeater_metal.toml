include = ["signoff/seedeater.limits.toml", "signoff/feed_points.toml", "signoff/seedeater_block.toml"]
design = "metal/design.json"

[vars]
flow = "build/spare"           # -D flow=FOLDER judges another build of the flow

[files]
synth = "$flow/metal/synth/seedeater.v"  # the 1.5 synthesis held against R9's, see the plan
def = "$flow/metal/6_final.def"
gds = "$flow/metal/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/seedeater_func_period.sdc"]
vars = { CORE_PERIOD_NS = "8.680" }

[[mode]]
name = "shift"
sdc = ["flow/seedeater_shift_period.sdc"]
vars = { CORE_PERIOD_NS = "8.680" }

[[goal]]
figure = "period_ns"
max = 8.680

# Release 1.5 changes R9 in Metal1 to Metal3 and the vias between them
# alone. Every cell, filler, pin, the outline and the clock tree stay as
# in R9, and so do the wires and vias above Metal3.
[frozen]
start = "$flow/6_final.def"
keep = ["base_layers", "pins", "outline", "clock_tree"]
layers = ["Metal4", "Metal5", "TopMetal1", "TopMetal2", "Via3", "Via4", "TopVia1", "TopVia2"]
reason = "the identity of release 1.5 is set by moving three read pins between the tie cells of their pairs, in metal alone"

[[fault]]
patch = "tests/faults/expected_id.patch"
fails = "bench"
