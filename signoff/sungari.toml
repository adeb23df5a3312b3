include = ["signoff/sungari.limits.toml", "signoff/sungari.common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/sungari.v"
def = "build/flow/final/sungari.def"
gds = "build/flow/final/sungari.gds"

