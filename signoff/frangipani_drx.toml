include = ["signoff/frangipani_drx.limits.toml", "signoff/power_sources.toml", "signoff/frangipani_drx.setup.toml"]

# the kit's extra rules take over an hour on this die and run in their own
# variant, and density stays off here because the kit's deck also asks for
# TopMetal2 density, which the block leaves to the SoC
[decks]
extra_rules = false

# release 2.0 is a new layout of new synthesis on release 1.2's floorplan:
# its ports, pin shapes, pin order and outline are held to those of the
# release 1.2 layout r13-a, read from an excerpt of its DEF written by
# scripts/frozen_start.py
[frozen]
start = "signoff/frangipani_drx_r13a_start.def"
keep = ["ports", "pins", "pin_order", "outline"]
