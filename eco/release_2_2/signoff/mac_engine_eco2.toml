include = ["signoff/mac_engine.limits.toml", "signoff/mac_engine.supply.toml", "signoff/mac_engine_eco2.design.toml"]
name = "mac_engine-eco2"
design = "designs/mac_engine_eco2.json"

# The ECO's constraints are release 2.1's with the spare flops that hold
# PASS_DONE's first synchronizer stage and its clear mask bit named in the
# crossing exceptions (eco/constraints.patch).
[[mode]]
name = "func"
sdc = ["build/eco2/src/constraints/mac_engine.sdc"]
vars = { CLOCK_PERIOD_PS = "937.5" }

[[mode]]
name = "shift"
sdc = ["build/eco2/src/constraints/mac_engine_shift.sdc"]
vars = { CLOCK_PERIOD_PS = "937.5" }

# METAL-ONLY CHANGE
# Every cell of release 2.1's routed top keeps its master and place, fill
# included, and the layers that the change leaves untouched keep every shape:
# M8 and M9 with their vias carry only the supply mesh. The new pins' access
# vias land on M1, so M1 changes with V1.
[frozen]
start = "build/engine/final/mac_engine.def"
keep = ["base_layers", "pins", "outline", "ports", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "revision 3 is made in metal and via layers alone, with spare cells placed in release 2.1's base layers"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The tile is hardened once and placed eight times, and stays release 2.1's.
# Its power and its verdict come from the tile's run at 937.5 ps.
[[macro]]
name = "mac_tile"
lef = "build/engine/tile/mac_tile.lef"
gds = "build/mac_tile/final/mac_tile.gds"
lib = { slow = "build/engine/tile/mac_tile_slow.lib", typical = "build/engine/tile/mac_tile_typical.lib", fast = "build/engine/tile/mac_tile_fast.lib" }
report = "build/signoff/mac_tile/report.json"
