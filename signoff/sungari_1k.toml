include = ["signoff/sungari_1k.limits.toml", "signoff/sungari.common.toml"]
design = "design_1k.json"

# the 1,024-cell derivative at 116.64 MHz, on the layout that the 155.52 MHz grade signs off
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
