include = "signoff/siaya_cr_common.toml"
design = "build/release_1_6/src/design.json"
name = "siaya_cr-1-6-fill"

# The 1.6 layout with a trial fill drawn into a copy of its GDS by scripts/trial_fill.py.
# The copy is for this check alone and is never handed over.
[files]
synth = "build/release_1_6/synth/siaya_cr.v"
def = "build/release_1_6/pnr/final.def"
gds = "build/release_1_6/fill/siaya_cr_filled.gds"

# DECKS
[decks]
density = true
extra_rules = false
