include = ["signoff/siaya_cr_common.toml", "signoff/siaya_cr_eco_frozen.toml"]
name = "siaya_cr-eco"
design = "build/eco/src/design.json"

# Release 1.1: the patched copy, its synthesis, and the routed database after the ECO
[files]
synth = "build/eco/synth/siaya_cr.v"
def = "build/eco/pnr/final.def"
gds = "build/eco/pnr/final.gds"

# DECKS
[decks]
extra_rules = false

# FROZEN
# Start is the routed database of release 1.0.
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional ECO on the routed database of release 1.0: new cells go into free sites with every start cell locked. The exceptions are the start cells that the change leaves driving nothing, which the ECO removes, and the new clock sinks."

# ECO TARGETS
# Upper bounds from the estimate written before the first ECO run (doc/change_1_1.rst)
[[goal]]
figure = "cells_added"
max = 80

[[goal]]
figure = "cells_removed"
max = 40

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200
