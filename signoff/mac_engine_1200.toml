include = ["signoff/mac_engine.limits.toml", "signoff/mac_engine.supply.toml", "signoff/mac_engine.design.toml"]
name = "mac_engine-1200"
# The same bench and RTL with every run at the grade's period, so that the
# workload gives the power and IR drop at 1.2 GHz.
design = "designs/mac_engine_1200.json"

[[mode]]
name = "func"
sdc = ["constraints/mac_engine.sdc"]
vars = { CLOCK_PERIOD_PS = "833.3" }

[[mode]]
name = "shift"
sdc = ["constraints/mac_engine_shift.sdc"]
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

# The clk to pclk crossing bounds follow the grade's period, because
# QUEUE_COUNT stays coherent only while its two bits reach the first
# synchronizer stage within one clk period of each other.
[[goal]]
figure = "max_delays_ns"
max = 0.8333

# The tile is hardened once and placed eight times. Its abstract and its
# Liberty views are the routed tile's hand-off views, which make
# engine-tile-views copies in, and its GDS is the hand-off GDS. Its power
# and its verdict come from the tile's run at 833.3 ps (1.2 GHz), named here
# because the sign-off command otherwise takes the newest run of the tile,
# and the two grades' tile runs finish in either order.
[[macro]]
name = "mac_tile"
lef = "build/engine/tile/mac_tile.lef"
gds = "build/mac_tile/final/mac_tile.gds"
lib = { slow = "build/engine/tile/mac_tile_slow.lib", typical = "build/engine/tile/mac_tile_typical.lib", fast = "build/engine/tile/mac_tile_fast.lib" }
report = "build/signoff/mac_tile-1200/report.json"

# POWER
# Release 3.0's target at 833.3 ps on the locked workload, 10% below
# release 2.2's.
[[goal]]
figure = "power_mw"
max = 156.0
