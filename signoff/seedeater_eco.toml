include = ["signoff/seedeater.limits.toml", "signoff/feed_points.toml", "signoff/seedeater_block.toml", "signoff/seedeater_eco.frozen.toml"]
design = "eco/design.json"

[vars]
flow = "build/flow"            # -D flow=FOLDER judges another build of the flow

[files]
synth = "$flow/eco/patched/seedeater.v"  # the 1.2 synthesis with the ECO's cones, see the plan
def = "$flow/eco/6_final.def"
gds = "$flow/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/seedeater_func_period.sdc"]
vars = { CORE_PERIOD_NS = "9.259" }

[[mode]]
name = "shift"
sdc = ["flow/seedeater_shift_period.sdc"]
vars = { CORE_PERIOD_NS = "9.259" }
