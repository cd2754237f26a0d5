include = ["signoff/mac_engine.limits.toml", "signoff/mac_engine.supply.toml", "signoff/mac_engine.design.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/mac_engine.sdc"]
vars = { CLOCK_PERIOD_PS = "937.5" }

[[mode]]
name = "shift"
sdc = ["constraints/mac_engine_shift.sdc"]
vars = { CLOCK_PERIOD_PS = "937.5" }
