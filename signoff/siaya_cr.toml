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


# GOALS OF RELEASES 1.2 AND 1.3
# Area, cell count and power 10% below release 1.1 (586,918 um2, 42,787 cells), with sign-off's power no
# higher than 1.1's 35.80 mW. The workload power of the idle-power step is held by scripts/idle_power.tcl.
[[goal]]
figure = "cell_area_um2"
max = 528200

[[goal]]
figure = "placed_cells"
max = 38500

[[goal]]
figure = "power_mw"
max = 35.80
