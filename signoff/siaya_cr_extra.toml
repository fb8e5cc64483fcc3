include = "signoff/siaya_cr_common.toml"
name = "siaya_cr-extra"

# DECKS
# The kit's extra rules, run on the final GDS alone with --only drc and an output folder of its own
[decks]
extra_rules = true
