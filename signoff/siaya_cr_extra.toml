include = "signoff/siaya_cr_common.toml"
design = "design.json"
name = "siaya_cr-extra"

[files]
synth = "build/synth/siaya_cr.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# DECKS
# The kit's extra rules, run on the final GDS alone with --only drc and an output folder of its own
[decks]
extra_rules = true
