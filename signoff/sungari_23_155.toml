include = ["signoff/sungari_155.limits.toml", "signoff/sungari.common.toml"]
design = "design_23_155.json"

# release 2.3 at the 155.52 MHz grade: release 2.2's layout with the metal-only change for CLP-1 discard
[[mode]]
name = "func"
sdc = ["constraints/sungari_func.sdc"]
vars = { CORE_PERIOD = "6.4300" }

[[mode]]
name = "shift"
sdc = ["constraints/sungari_shift.sdc"]

# the patched RTL synthesized again, so that equivalence proves the changed netlist against it
[files]
synth = "build/r23/synth/sungari.v"
def = "build/r23/metal/final/sungari.def"
gds = "build/r23/metal/final/sungari.gds"

# Metal1 to Metal5 and Via1 to Via4 may change with their fill, and nothing else
[frozen]
start = "build/flow/final/sungari.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change on release 2.2's base layers: spare cells reconnected for CLP-1 discard, and the changed nets routed again below TopVia1"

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

# The change list makes twenty signal nets change, and the four tie nets of each of the three groups that it uses
# are routed again whole. A joined diode would add its group's tie nets (the route's nets.txt).
[[goal]]
figure = "nets_rerouted"
min = 32
max = 32
