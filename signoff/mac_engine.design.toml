# The top's layout, bench, budgets and crossings, judged by both speed
# grades' configurations.
[files]
synth = "build/engine/synth/mac_engine.v"
def = "build/engine/final/mac_engine.def"
gds = "build/engine/final/mac_engine.gds"

# LATENCY
# Buffer read address to accumulator update. The compiler's schedules count
# on 9 cycles at both grades, and the locked limit allows up to 11.
[[goal]]
figure = "bench_latency_cycles"
min = 9
max = 9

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

# The scan protocol changes scan_en at least 1 ns after a test clock edge and
# at least 3.75 ns ahead of the next one, so that its tree settles in time.
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [1.0, 6.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# The tile is hardened once and placed eight times. Its [[macro]] entry
# stands in each configuration of the top, because each grade takes the
# tile's power from the tile's run at the same grade.

# A directed bench of the accumulators' saturation both ways and of the
# drain's FP16 negation in every tile, which the top's bench does not reach
# (R62). It counts for coverage and mutants.
[[extra_bench]]
top = "mac_engine_arith_tb"
files = ["tests/engine/mac_engine_arith_tb.sv"]

# A directed bench of the FLAGS clear handshake: apb_pready in every access
# phase against a model of the handshake as the Interface specification gives
# it, through writes that follow at once, writes during rst_n and presetn
# cutting a handshake at every edge, at both grades' periods. The design's
# bench does not check when a FLAGS write completes.
[[extra_bench]]
top = "mac_engine_clear_tb"
files = ["tests/engine/mac_engine_clear_tb.sv"]
plusargs = ["+period_ns=0.9375", "+period_ns=0.8333"]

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
    "apb_pwdata[7]",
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

# In shift mode scan_en is free, so the reset pins reach their synchronizers
# as in function mode. Scan patterns hold both resets released.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "asynchronous pin, taken through its two-flop synchronizer in the clk domain, which test patterns keep released"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["shift"]
reason = "asynchronous pin, taken through its two-flop synchronizer in the pclk domain, which test patterns keep released"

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
