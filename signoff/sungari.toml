include = ["signoff/sungari.limits.toml", "signoff/sungari.common.toml"]
design = "design.json"

# the 116.64 MHz grade, on the layout that the 155.52 MHz grade signs off
[[mode]]
name = "func"
sdc = ["constraints/sungari_func.sdc"]
vars = { CORE_PERIOD = "8.5734" }

[[mode]]
name = "shift"
sdc = ["constraints/sungari_shift.sdc"]

[files]
synth = "build/flow/synth/sungari.v"
def = "build/flow/final/sungari.def"
gds = "build/flow/final/sungari.gds"
