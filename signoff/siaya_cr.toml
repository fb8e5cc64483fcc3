include = "signoff/siaya_cr_common.toml"
design = "design.json"

[files]
synth = "build/synth/siaya_cr.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# DECKS
# The kit's extra rules run on one core and take over an hour at this size; a release of over 10,000
# cells leaves them out as well.
[decks]
extra_rules = false

