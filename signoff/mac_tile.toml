include = ["signoff/mac_tile.limits.toml", "signoff/mac_tile.design.toml"]
design = "designs/mac_tile.json"

[[mode]]
name = "func"
sdc = ["constraints/mac_tile.sdc"]
vars = { CLOCK_PERIOD_PS = "937.5" }

[[mode]]
name = "shift"
sdc = ["constraints/mac_tile_shift.sdc"]
vars = { CLOCK_PERIOD_PS = "937.5" }
