include = "signoff/siaya_cr_common.toml"
name = "siaya_cr-1-6"
design = "build/release_1_6/src/design.json"

# Release 1.6: release 1.4's sources with eco/release_1_5.patch and eco/release_1_6.patch, laid out anew by
# the whole flow (make release-1-6). The bench, model and test cases are the patched copies, so the function
# group judges the 1.6 function.
[files]
synth = "build/release_1_6/synth/siaya_cr.v"
def = "build/release_1_6/pnr/final.def"
gds = "build/release_1_6/pnr/final.gds"

[decks]
extra_rules = false

# GOALS OF RELEASES 1.2 TO 1.5
# The same bounds as signoff/siaya_cr.toml
[[goal]]
figure = "cell_area_um2"
max = 528200

[[goal]]
figure = "placed_cells"
max = 38500

[[goal]]
figure = "power_mw"
max = 35.80
