include = ["signoff/frangipani_drx.limits.toml", "signoff/power_sources.toml", "signoff/frangipani_drx.setup.toml"]

# the kit's extra rules take over an hour on this die and run in their own
# variant, and density stays off here because the kit's deck also asks for
# TopMetal2 density, which the block leaves to the SoC
[decks]
extra_rules = false
