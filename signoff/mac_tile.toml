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

# POWER
# Release 3.0's target at 937.5 ps on the locked workload, 10% below
# release 2.2's.
[[goal]]
figure = "power_mw"
max = 10.10
