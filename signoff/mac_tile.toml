include = "signoff/mac_tile.limits.toml"
design = "designs/mac_tile.json"

# The hand-off layout: routed, or its ECO once one has run (make tile-final).
[files]
synth = "build/mac_tile/synth/mac_tile.v"
def = "build/mac_tile/final/mac_tile.def"
gds = "build/mac_tile/final/mac_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/mac_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mac_tile_shift.sdc"]

# The tile's port budgets leave the top 550 ps of each path for its
# clock-to-output, about 300 ps of buffered wire and the far register's setup.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.04, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.04, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# The tile has one clock, and its reset arrives from the top's synchronizer as
# a synchronous input, so it needs no [[crossing]] entry.

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops at the floorplan, and the chains are stitched after global placement"

# The tile's bench is the top's, whose RTL holds the buffer SRAMs.
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# OUTLINE
# Release 1.1's outline, 58% of its synthesized cell area with scan flops,
# until the RTL freeze of release 2.0 fixes the outline anew.
[[goal]]
figure = "die_area_um2"
min = 6443.0
max = 6444.5
