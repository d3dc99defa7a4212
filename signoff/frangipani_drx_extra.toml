include = ["signoff/frangipani_drx.limits.toml", "signoff/power_sources.toml", "signoff/frangipani_drx.setup.toml"]
name = "frangipani_drx-extra"

[decks]
extra_rules = true
