include = ["signoff/mac_tile.limits.toml"]
name = "mac_tile-idle"
# A measurement, run with --only power: the tile's power while the engine
# around it is idle after reset, at 833.3 ps. The layout is the one under
# $build, so that release 2.2's can be measured the same way from its own
# build folder.
design = "designs/mac_tile_idle.json"

[vars]
build = "build"

[files]
synth = "$build/mac_tile/synth/mac_tile.v"
def = "$build/mac_tile/final/mac_tile.def"
gds = "$build/mac_tile/final/mac_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/mac_tile.sdc"]
vars = { CLOCK_PERIOD_PS = "833.3" }

[[mode]]
name = "shift"
sdc = ["constraints/mac_tile_shift.sdc"]
vars = { CLOCK_PERIOD_PS = "833.3" }

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops at the floorplan, and the chains are stitched after global placement"

# The window opens once the resets have acted and closes after 4,000 idle
# cycles.
[power]
workload = "test=idle"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
