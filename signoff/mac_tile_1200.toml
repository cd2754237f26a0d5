include = ["signoff/mac_tile.limits.toml", "signoff/mac_tile.design.toml"]
name = "mac_tile-1200"
# The same bench and RTL with every run at the grade's period, so that the
# workload gives the power and IR drop at 1.2 GHz.
design = "designs/mac_tile_1200.json"

[[mode]]
name = "func"
sdc = ["constraints/mac_tile.sdc"]
vars = { CLOCK_PERIOD_PS = "833.3" }

[[mode]]
name = "shift"
sdc = ["constraints/mac_tile_shift.sdc"]
vars = { CLOCK_PERIOD_PS = "833.3" }

# THE 1.2 GHZ GRADE
[[goal]]
figure = "period_ns"
max = 0.8333

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

# POWER
# Release 3.0's target at 833.3 ps on the locked workload, 10% below
# release 2.2's.
[[goal]]
figure = "power_mw"
max = 11.35
