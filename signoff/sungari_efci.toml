include = ["signoff/sungari.limits.toml", "signoff/sungari.common.toml", "signoff/sungari_efci.frozen.toml"]
design = "eco/sungari_efci.json"

# release 1.2: the EFCI marking ECO on the release 1.1 final database (make eco-gds)
[files]
synth = "build/eco/synth/sungari.v"
def = "build/eco/final/sungari.def"
gds = "build/eco/final/sungari.gds"


# bounds on the ECO, from the netlist patch: it adds 652 cells and removes 546, and touches about 2,200 nets. Repair
# may add as many cells again, the router moves some neighbours of the touched nets, and the start's cells are not
# resized.
[[goal]]
figure = "cells_added"
max = 1300

[[goal]]
figure = "cells_removed"
max = 600

[[goal]]
figure = "cells_resized"
max = 100

[[goal]]
figure = "nets_rerouted"
max = 4500
