include = ["signoff/mac_engine.limits.toml", "signoff/mac_engine.supply.toml"]
name = "mac_engine-idle"
# A measurement, run with --only power: the idle engine at 833.3 ps, both
# clocks running and no transfer on any port after reset. Each tile counts
# with the power of its own idle run. The locked limits add the
# specification's SRAM estimates (28.0 mW for the ten SRAMs), which
# scripts/idle_power.py takes out again, so the SRAMs count by their views
# alone. $build and $top name the layout, so that release 2.2's ECO'd top
# can be measured the same way.
design = "designs/mac_engine_idle.json"

[vars]
build = "build"
top = "build/engine/final"

[files]
synth = "$build/engine/synth/mac_engine.v"
def = "$top/mac_engine.def"
gds = "$top/mac_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/mac_engine.sdc"]
vars = { CLOCK_PERIOD_PS = "833.3" }

[[mode]]
name = "shift"
sdc = ["constraints/mac_engine_shift.sdc"]
vars = { CLOCK_PERIOD_PS = "833.3" }

[[macro]]
name = "mac_tile"
lef = "$build/engine/tile/mac_tile.lef"
gds = "$build/mac_tile/final/mac_tile.gds"
lib = { slow = "$build/engine/tile/mac_tile_slow.lib", typical = "$build/engine/tile/mac_tile_typical.lib", fast = "$build/engine/tile/mac_tile_fast.lib" }
report = "$build/signoff/mac_tile-idle/report.json"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops at the floorplan, and the chains through the top's flops and the tiles are stitched after global placement"

[power]
workload = "test=idle"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
