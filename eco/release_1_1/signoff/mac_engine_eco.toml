include = ["signoff/mac_engine.limits.toml", "signoff/mac_engine.supply.toml"]
name = "mac_engine-eco"
design = "eco/design.json"

# ECO 1 on the routed release 1.0 top. files.synth is the synthesis of the
# patched RTL, which the routed netlist is proved against.
[files]
synth = "build/eco1/synth/mac_engine.v"
def = "build/eco1/final/mac_engine.def"
gds = "build/eco1/final/mac_engine.gds"

# FROZEN LAYOUT
# The ECO adds its cells in free sites and places nothing else. The gate of
# the old status_q[2] input had no load left after the rewire and was
# removed.
[frozen]
start = "build/engine/final/mac_engine.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_11333_"]
reason = "_11333_ drove only the old input of u_regs.status_q[2], and was removed with it"

# ECO TARGETS
# Nineteen cells added and one removed, as eco/eco.tcl builds them, no start
# cell moved or resized, the 45 nets whose pins change routed again with the
# neighbours that the detailed router rips up around them (26 in R51), and
# setup and hold no worse than release 1.0's sign-off (R42: 89.601 and
# 6.683 ps) to 0.01 ps.
[[goal]]
figure = "cells_added"
max = 19

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 80

[[goal]]
figure = "setup_slack_ns"
min = 0.08960

[[goal]]
figure = "hold_slack_ns"
min = 0.00668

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
# Liberty views are the routed tile's hand-off views, which make
# engine-tile-views copies in, and its GDS is the hand-off GDS.
[[macro]]
name = "mac_tile"
lef = "build/engine/tile/mac_tile.lef"
gds = "build/mac_tile/final/mac_tile.gds"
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

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = [
    "cmd_data[63]", "cmd_data[62]", "cmd_data[61]", "cmd_data[60]", "cmd_data[59]", "cmd_data[58]", "cmd_data[57]", "cmd_data[56]",
    "cmd_data[55]", "cmd_data[54]", "cmd_data[53]", "cmd_data[52]", "cmd_data[51]", "cmd_data[50]", "cmd_data[49]", "cmd_data[48]",
    "cmd_data[47]", "cmd_data[46]", "cmd_data[45]", "cmd_data[44]", "cmd_data[43]", "cmd_data[42]", "cmd_data[41]", "cmd_data[40]",
    "cmd_data[39]", "cmd_data[38]", "cmd_data[37]", "cmd_data[36]", "cmd_data[35]", "cmd_data[34]", "cmd_data[33]", "cmd_data[32]",
    "cmd_data[31]", "cmd_data[30]", "cmd_data[29]", "cmd_data[28]", "cmd_data[27]", "cmd_data[26]", "cmd_data[25]", "cmd_data[24]",
    "cmd_data[23]", "cmd_data[22]", "cmd_data[21]", "cmd_data[20]", "cmd_data[19]", "cmd_data[18]", "cmd_data[17]", "cmd_data[16]",
    "cmd_data[15]", "cmd_data[14]",
    "wgt_tdata[127]", "wgt_tdata[126]", "wgt_tdata[125]", "wgt_tdata[124]", "wgt_tdata[123]", "wgt_tdata[122]", "wgt_tdata[121]", "wgt_tdata[120]",
    "wgt_tdata[119]", "wgt_tdata[118]", "wgt_tdata[117]", "wgt_tdata[116]", "wgt_tdata[115]", "wgt_tdata[114]", "wgt_tdata[113]", "wgt_tdata[112]",
    "apb_paddr[1]", "apb_paddr[0]",
    "apb_pwdata[31]", "apb_pwdata[30]", "apb_pwdata[29]", "apb_pwdata[28]", "apb_pwdata[27]", "apb_pwdata[26]", "apb_pwdata[25]", "apb_pwdata[24]",
    "apb_pwdata[23]", "apb_pwdata[22]", "apb_pwdata[21]", "apb_pwdata[20]", "apb_pwdata[19]", "apb_pwdata[18]", "apb_pwdata[17]", "apb_pwdata[16]",
    "apb_pwdata[15]", "apb_pwdata[14]", "apb_pwdata[13]", "apb_pwdata[12]", "apb_pwdata[11]", "apb_pwdata[10]", "apb_pwdata[9]", "apb_pwdata[8]",
    "apb_pwdata[7]", "apb_pwdata[6]",
    "apb_pstrb[3]", "apb_pstrb[2]", "apb_pstrb[1]",
]
reason = "reserved command bits 63 to 14, weight bits 127 to 112 above 16 times the seven lanes, apb_paddr[1:0], and the write data and byte strobes that no register has, all ignored by the interface specification"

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
