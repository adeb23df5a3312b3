include = ["signoff/sungari_1k_155.limits.toml", "signoff/sungari.common.toml"]
design = "design_1k_155.json"

# the 1,024-cell derivative at 155.52 MHz, the grade that the layout is built for
[[mode]]
name = "func"
sdc = ["constraints/sungari_func.sdc"]
vars = { CORE_PERIOD = "6.4300" }

[[mode]]
name = "shift"
sdc = ["constraints/sungari_shift.sdc"]

[files]
synth = "build/flow/synth/sungari.v"
def = "build/flow/final/sungari.def"
gds = "build/flow/final/sungari.gds"
