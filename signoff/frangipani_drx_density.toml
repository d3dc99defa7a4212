include = ["signoff/frangipani_drx.limits.toml", "signoff/power_sources.toml", "signoff/frangipani_drx.setup.toml"]
name = "frangipani_drx-density"

[decks]
extra_rules = false
density = true
