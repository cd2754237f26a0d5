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

# The tile is hardened once and placed eight times. Its abstract and its
# Liberty views are the routed tile's hand-off views, which make
# engine-tile-views copies in, and its GDS is the hand-off GDS. Its power
# and its verdict come from the tile's run at 937.5 ps, named here
# because the sign-off command otherwise takes the newest run of the tile,
# and the two grades' tile runs finish in either order.
[[macro]]
name = "mac_tile"
lef = "build/engine/tile/mac_tile.lef"
gds = "build/mac_tile/final/mac_tile.gds"
lib = { slow = "build/engine/tile/mac_tile_slow.lib", typical = "build/engine/tile/mac_tile_typical.lib", fast = "build/engine/tile/mac_tile_fast.lib" }
report = "build/signoff/mac_tile/report.json"

# POWER
# Release 3.0's target at 937.5 ps on the locked workload, 10% below
# release 2.2's.
[[goal]]
figure = "power_mw"
max = 141.7
