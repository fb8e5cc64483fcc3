include = "signoff/siaya_cr_common.toml"
name = "siaya_cr-1-5"
design = "build/release_1_5/src/design.json"

# Release 1.5: release 1.4's sources with eco/release_1_5.patch, their synthesis, and the routed database of
# release 1.4 after the metal-only ECO stage (make release-1-5). The bench, model and test cases are the
# patched copies, so the function group judges the 1.5 function.
[files]
synth = "build/release_1_5/synth/siaya_cr.v"
def = "build/release_1_5/pnr/final.def"
gds = "build/release_1_5/pnr/final.gds"

[decks]
extra_rules = false

[frozen]
start = "build/pnr/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "release 1.5 is a metal-only ECO on the routed database of release 1.4: the cone is wired into free spare cells, and every instance, fill included, keeps its cell, place and orientation"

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

# GOALS OF RELEASES 1.2 TO 1.4
# The same bounds as signoff/siaya_cr.toml, so that the verdict of 1.5 keeps the misses listed for 1.4
[[goal]]
figure = "cell_area_um2"
max = 528200

[[goal]]
figure = "placed_cells"
max = 38500

[[goal]]
figure = "power_mw"
max = 35.80
