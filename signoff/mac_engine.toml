include = "signoff/mac_engine.limits.toml"
design = "design.json"

[files]
synth = "build/engine/synth/mac_engine.v"
def = "build/engine/flow/results/asap7/mac_engine/base/6_final.def"
gds = "build/engine/flow/results/asap7/mac_engine/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mac_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mac_engine_shift.sdc"]

# PORT BUDGETS
# The scan ports are used only while shifting, so in function mode they take
# a token budget. In shift mode every port has half of the 10 ns period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# The tile is hardened once and placed eight times. Its abstract and its
# Liberty views are written from the tile's own database by make
# engine-tile-views, one session for each corner.
[[macro]]
name = "mac_tile"
lef = "build/engine/tile/mac_tile.lef"
gds = "build/mac_tile/flow/results/asap7/mac_tile/base/6_final.gds"
lib = { slow = "build/engine/tile/mac_tile_slow.lib", typical = "build/engine/tile/mac_tile_typical.lib", fast = "build/engine/tile/mac_tile_fast.lib" }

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

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous pin, taken through a two-flop synchronizer in the clk domain and used as a synchronous reset"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "asynchronous pin, taken through a two-flop synchronizer in the pclk domain and used as a synchronous reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.status_q", "u_regs.flags", "u_regs.clear_ack"]
reason = "level status bits, sticky flags and the flag clear acknowledge, each bit through its own two-flop synchronizer into pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.clear_request"]
reason = "four-phase flag clear request, through a two-flop synchronizer into clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.clear_mask"]
reason = "held stable while the clear request is high, and sampled only on the rising edge of the synchronized request"

# SUPPLY
# Each rail is fed from bumps on a 50 um array, with 16 um pads on M9. VDD
# bumps sit at x = 25 + 50i and VSS bumps 25 um east of them, both at
# y = 25 + 50j. Each bump feeds the M9 straps of its rail under its pad,
# which the power grid places every 10.8 um (VDD at x = 8.48 + 10.8k, VSS at
# x = 3.08 + 10.8k).
[power]
sources.VDD = [
    ["M9", 19.28, 25.0], ["M9", 30.08, 25.0], ["M9", 19.28, 75.0], ["M9", 30.08, 75.0],
    ["M9", 19.28, 125.0], ["M9", 30.08, 125.0], ["M9", 19.28, 175.0], ["M9", 30.08, 175.0],
    ["M9", 73.28, 25.0], ["M9", 73.28, 75.0], ["M9", 73.28, 125.0], ["M9", 73.28, 175.0],
    ["M9", 127.28, 25.0], ["M9", 127.28, 75.0], ["M9", 127.28, 125.0], ["M9", 127.28, 175.0],
    ["M9", 170.48, 25.0], ["M9", 181.28, 25.0], ["M9", 170.48, 75.0], ["M9", 181.28, 75.0],
    ["M9", 170.48, 125.0], ["M9", 181.28, 125.0], ["M9", 170.48, 175.0], ["M9", 181.28, 175.0],
    ["M9", 224.48, 25.0], ["M9", 224.48, 75.0], ["M9", 224.48, 125.0], ["M9", 224.48, 175.0],
    ["M9", 267.68, 25.0], ["M9", 278.48, 25.0], ["M9", 267.68, 75.0], ["M9", 278.48, 75.0],
    ["M9", 267.68, 125.0], ["M9", 278.48, 125.0], ["M9", 267.68, 175.0], ["M9", 278.48, 175.0],
    ["M9", 321.68, 25.0], ["M9", 332.48, 25.0], ["M9", 321.68, 75.0], ["M9", 332.48, 75.0],
    ["M9", 321.68, 125.0], ["M9", 332.48, 125.0], ["M9", 321.68, 175.0], ["M9", 332.48, 175.0],
    ["M9", 375.68, 25.0], ["M9", 375.68, 75.0], ["M9", 375.68, 125.0], ["M9", 375.68, 175.0],
]
sources.VSS = [
    ["M9", 46.28, 25.0], ["M9", 57.08, 25.0], ["M9", 46.28, 75.0], ["M9", 57.08, 75.0],
    ["M9", 46.28, 125.0], ["M9", 57.08, 125.0], ["M9", 46.28, 175.0], ["M9", 57.08, 175.0],
    ["M9", 100.28, 25.0], ["M9", 100.28, 75.0], ["M9", 100.28, 125.0], ["M9", 100.28, 175.0],
    ["M9", 143.48, 25.0], ["M9", 154.28, 25.0], ["M9", 143.48, 75.0], ["M9", 154.28, 75.0],
    ["M9", 143.48, 125.0], ["M9", 154.28, 125.0], ["M9", 143.48, 175.0], ["M9", 154.28, 175.0],
    ["M9", 197.48, 25.0], ["M9", 197.48, 75.0], ["M9", 197.48, 125.0], ["M9", 197.48, 175.0],
    ["M9", 251.48, 25.0], ["M9", 251.48, 75.0], ["M9", 251.48, 125.0], ["M9", 251.48, 175.0],
    ["M9", 294.68, 25.0], ["M9", 305.48, 25.0], ["M9", 294.68, 75.0], ["M9", 305.48, 75.0],
    ["M9", 294.68, 125.0], ["M9", 305.48, 125.0], ["M9", 294.68, 175.0], ["M9", 305.48, 175.0],
    ["M9", 348.68, 25.0], ["M9", 348.68, 75.0], ["M9", 348.68, 125.0], ["M9", 348.68, 175.0],
    ["M9", 402.68, 25.0], ["M9", 402.68, 75.0], ["M9", 402.68, 125.0], ["M9", 402.68, 175.0],
]
