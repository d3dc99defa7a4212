include = ["signoff/frangipani_drx.limits.toml", "signoff/power_sources.toml", "signoff/frangipani_drx.setup.toml"]

# the kit's extra rules take over an hour on this die and run in their own
# variant, and density stays off here because the kit's deck also asks for
# TopMetal2 density, which the block leaves to the SoC
[decks]
extra_rules = false

# release 1.2 changes release 1.1's layout in metal only: spare cells take
# the fix of the sync, and only its nets and the few whose wires lay over its
# pins are routed again; Metal1 to Metal5 and their vias change, the layers
# named here do not
[frozen]
start = "build/release11/src/build/flow/results/ihp-sg13g2/frangipani_drx/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1"]
