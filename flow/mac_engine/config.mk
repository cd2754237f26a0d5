PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export PROJECT_ROOT

# DESIGN
export DESIGN_NAME = mac_engine
export DESIGN_NICKNAME = mac_engine
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_ROOT)/constraints/mac_engine.sdc
export FLOW_SDC = $(SDC_FILE)

# LIBRARIES AND CORNERS
# The SRAMs have one typical view, which serves both corners.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
SRAM_DIR = $(FLOW_HOME)/platforms/asap7
SRAM_LIBS = $(SRAM_DIR)/lib/NLDM/fakeram_256x128.lib $(SRAM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/fakeram_256x128.lef $(SRAM_DIR)/lef/fakeram7_256x32.lef \
    $(ENGINE_TILE_LEF)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(ENGINE_TILE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(ENGINE_TILE_LIB_FAST)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(ENGINE_TILE_LIB_SLOW)
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDFL* \
    DFF*_SL SDF*_SL ICG*_SL DHL*_SL DLL*_SL

# SCAN
export SCAN_ENABLE_PORT = scan_en
export SCAN_PLAIN_FLOP = DFFHQN
export SCAN_FLOP = SDFH
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
export SCAN_TILE_DELAY_CELL = BUFx2_ASAP7_75t_L
export SCAN_NOT_LAST = *sync*stage1*

# FLOORPLAN
# Sizes in um. The die is release 1.1's, 429.408 x 211.68, fixed so that the
# engine stays a drop-in for the chip floorplan. From west to east it holds
# the SRAM column, four tiles with three channels between them, and an east
# channel for the result register. The column holds an activation SRAM
# (16.72), the load channel for the load FIFOs and SRAM input muxes, the two
# weight banks back to back (2 x 8.36) and the feeder channel, about 60 in
# all. The tile channels take what the tiles leave of the width, up to 11.0,
# so that the tiles' 0.432 placement step keeps every channel within the 12
# allowed, and the east channel takes the rest. They hold supply straps and
# filler rows, and must be at least 9.5 wide, the width that an 81.0 tile
# leaves, the tallest that the height holds; a tile that needs more fails the
# floorplan. From south to north the die holds a band, the south tile row,
# the 30 um spine, the north tile row and a band.
ENGINE_DIE := 429.408 211.68
ENGINE_MARGIN = 1.08
ENGINE_LOAD_CHANNEL = 14.04
ENGINE_FEED_CHANNEL = 12.96
ENGINE_EAST_CHANNEL = 14.04
ENGINE_BAND = 8.64
ENGINE_SPINE = 30.24
ENGINE_TILE_CHANNEL_MIN = 9.5
ENGINE_TILE_CHANNEL_MAX = 11.0
lef_size = $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(1))
ENGINE_TILE_SIZE := $(call lef_size,$(ENGINE_TILE_LEF))
ENGINE_ACT_SIZE := $(call lef_size,$(SRAM_DIR)/lef/fakeram_256x128.lef)
ENGINE_WGT_SIZE := $(call lef_size,$(SRAM_DIR)/lef/fakeram7_256x32.lef)
ENGINE_TILE_CHANNEL := $(shell awk -v die="$(ENGINE_DIE)" -v tile_w=$(word 1,$(ENGINE_TILE_SIZE)) \
    -v act_w=$(word 1,$(ENGINE_ACT_SIZE)) -v wgt_w=$(word 1,$(ENGINE_WGT_SIZE)) \
    -v margin=$(ENGINE_MARGIN) -v load=$(ENGINE_LOAD_CHANNEL) -v feed=$(ENGINE_FEED_CHANNEL) \
    -v east=$(ENGINE_EAST_CHANNEL) -v widest=$(ENGINE_TILE_CHANNEL_MAX) \
    'function up(v, s) { return s * int(v / s + 0.999) } BEGIN { \
        split(die, size, " "); \
        column = act_w + load + 2 * wgt_w + feed; \
        channel = (size[1] - margin - east - up(margin + column, 0.432) - 4 * tile_w) / 3; \
        if (channel > widest) channel = widest; \
        printf "%.3f", int(channel * 1000) / 1000 }')
export DIE_AREA = 0 0 $(ENGINE_DIE)
export CORE_AREA = $(ENGINE_MARGIN) $(ENGINE_MARGIN) \
    $(shell awk -v die="$(ENGINE_DIE)" -v margin=$(ENGINE_MARGIN) \
        'BEGIN { split(die, size, " "); printf "%.3f %.3f", size[1] - margin, size[2] - margin }')
export ENGINE_LOAD_CHANNEL ENGINE_FEED_CHANNEL ENGINE_TILE_CHANNEL ENGINE_TILE_CHANNEL_MIN ENGINE_EAST_CHANNEL ENGINE_BAND ENGINE_SPINE
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/mac_engine/scan.tcl
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/mac_engine/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/mac_engine/floorplan.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/mac_engine/taps.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/mac_engine/pdn.tcl
export SUPPLY_PIN_LAYER = M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/mac_engine/scan_stitch.tcl
export SPARE_REACH_UM = 35
export SPARE_MINIMUM = column clk 4 command clk 1 spine clk 2 result clk 2 registers clk 2 registers pclk 2 \
    reset clk 1 reset pclk 1
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/mac_engine/place.tcl

# CLOCK TREE
# The trunk to the tiles is built by script ahead of the tree builder, which
# then builds only the top's two local trees behind the trunk's taps and the
# pclk tree. The delay stages of the west and east trees set their insertion
# level with the flops inside the tiles. The tiles' and SRAMs' clock pins are
# not the builder's sinks.
export ENGINE_CLOCK_DELAY_STAGES = 0 2   # west, east
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/mac_engine/clock_trunk.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ARGS = -clk_nets {clk_local_west clk_local_east pclk} -buf_list {$(CTS_BUF_LIST)} -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/mac_engine/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# ROUTING
# Clock nets above the leaves, the trunk among them, run on M6 and M7.
export MIN_CLK_ROUTING_LAYER = M6
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/post_grt.tcl

# POWER RECOVERY
# After global routing, in a session of its own on ideal clocks, followed by
# a repair on the propagated clocks (flow/common/power_recovery.tcl). The
# sizing keeps nothing unless every path ends above the margin plus about 1%
# of the period, and the tile's operand gates' enables stand at about 16 ps
# on global routes, which no sizing changes. The repair's own 1% (8.3 ps) is
# the margin, and sign-off's extraction read about 9 ps better than global
# routes in release 2.2 (R73), so about 17 ps remain at sign-off.
export POWER_RECOVERY_MARGIN_PS = 0

# FINISHING
# The tile's GDS is merged in. The kit's SRAMs have none and stay black boxes.
export ADDITIONAL_GDS = $(ENGINE_TILE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/mac_engine/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/common/final.tcl
