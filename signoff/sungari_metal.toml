include = ["signoff/sungari_1k_155.limits.toml", "signoff/sungari.common.toml"]
design = "design_1k_155.json"

# a metal-only change on the derivative's routed database, at the 155.52 MHz grade
[[mode]]
name = "func"
sdc = ["constraints/sungari_func.sdc"]
vars = { CORE_PERIOD = "6.4300" }

[[mode]]
name = "shift"
sdc = ["constraints/sungari_shift.sdc"]

# the synthesized netlist of the release, so that equivalence proves the changed netlist against its RTL
[files]
synth = "build/flow/synth/sungari.v"
def = "build/metal/final/sungari.def"
gds = "build/metal/final/sungari.gds"

# Metal1 to Metal5 and Via1 to Via4 may change with their fill, and nothing else
[frozen]
start = "build/flow/final/sungari.def"
keep = ["base_layers", "ports", "pins", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change: spare pins reconnected, a clock leaf net's and a reset net's loads among them, and the changed nets routed again below TopVia1"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The trial's change list makes thirty nets change. In each of three units: the cut net and both inverter outputs.
# For the copy register: the clock leaf net, the register's data, reset and Q nets and the copy's Q net. And the four
# tie nets of each of the four groups used, which a change routes again whole.
[[goal]]
figure = "nets_rerouted"
min = 30
max = 30
