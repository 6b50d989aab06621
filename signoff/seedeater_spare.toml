include = ["signoff/seedeater.limits.toml", "signoff/feed_points.toml", "signoff/seedeater_block.toml"]
design = "spare/design.json"

[vars]
flow = "build/spare"           # -D flow=FOLDER judges another build of the flow

[files]
synth = "$flow/synth/seedeater.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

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

[[fault]]
patch = "tests/faults/commit_ack.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/previous_id.patch"
fails = "bench"
