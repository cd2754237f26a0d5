# The tile's layout, bench and budgets, judged by both speed grades'
# configurations.
# The hand-off layout: routed, or its ECO once one has run (make tile-final).
[files]
synth = "build/mac_tile/synth/mac_tile.v"
def = "build/mac_tile/final/mac_tile.def"
gds = "build/mac_tile/final/mac_tile.gds"

# The tile's port budgets leave the top 600 ps of each path into the tile and
# 520 ps of each path out of it, at both grades: its clock-to-output, buffered
# wire and the far register's setup, as measured on the routed top with 40 to
# 50 ps to spare.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.04, 0.60]
output_ns = [0.0, 0.52]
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

# A directed bench of the drain's FP16 negation on negative sums with long
# runs of zero bits, which the top's bench does not reach (R62). It counts for
# coverage and mutants.
[[extra_bench]]
top = "mac_tile_drain_tb"
files = ["tests/drain/mac_tile_drain_tb.sv"]

# A bench of operands with every significand bit in use: FP16 sums next to a
# rounding tie with their lowest set bit anywhere from 2^-40 to 2^1, random
# FP16 and INT16 passes, chained passes and mode changes, each beat against the
# engine bench's reference model. With the drain bench it fails on every
# stuck input of the drain negation's prefix OR that can change a result (R68).
[[extra_bench]]
top = "mac_tile_operands_tb"
files = ["tb/mac_tb_pkg.sv", "tests/drain/mac_tile_operands_tb.sv"]

# The tile's bench is the top's, whose RTL holds the buffer SRAMs.
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# LATENCY
# Buffer read address to accumulator update, from the top's bench. The
# compiler's schedules count on 9 cycles at both grades, and the locked limit
# allows up to 11.
[[goal]]
figure = "bench_latency_cycles"
min = 9
max = 9
