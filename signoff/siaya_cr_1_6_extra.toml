include = "signoff/siaya_cr_common.toml"
design = "build/release_1_6/src/design.json"
name = "siaya_cr-1-6-extra"

[files]
synth = "build/release_1_6/synth/siaya_cr.v"
def = "build/release_1_6/pnr/final.def"
gds = "build/release_1_6/pnr/final.gds"

# DECKS
# The kit's extra rules on the 1.6 GDS alone, with --only drc and an output folder of its own
[decks]
extra_rules = true
