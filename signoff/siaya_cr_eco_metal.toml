include = "signoff/siaya_cr_common.toml"
name = "siaya_cr-eco-metal"
design = "build/eco_metal/src/design.json"

# Trial of the metal-only ECO stage: the patched copy, its synthesis, and the routed database of release
# 1.4 after the stage. The locked testbench checks the 1.1 function, which the trial changes, so this
# configuration runs without the function group.
[files]
synth = "build/eco_metal/synth/siaya_cr.v"
def = "build/eco_metal/pnr/final.def"
gds = "build/eco_metal/pnr/final.gds"

[decks]
extra_rules = false

[frozen]
start = "build/pnr/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only ECO on the routed database of release 1.4: the cone is wired into free spare cells, and every instance, fill included, keeps its cell, place and orientation"

# The gates that the stage opens, and spare ties left without loads, count as removed while they keep their
# places, which base_layers holds, so cells_removed has no bound here
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
