PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export PROJECT_ROOT

# DESIGN
export DESIGN_NAME = mac_tile
export DESIGN_NICKNAME = mac_tile
export PLATFORM = asap7
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(TILE_RTL))
export SDC_FILE = $(PROJECT_ROOT)/constraints/mac_tile.sdc
export FLOW_SDC = $(SDC_FILE)

# LIBRARIES AND CORNERS
# LVT comes first, so flops and clock buffers are LVT. Sequential SLVT cells
# and the flop without a scan twin are barred.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDFL* \
    DFF*_SL SDF*_SL ICG*_SL DHL*_SL DLL*_SL

# SCAN
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_CHAINS = 2
export SCAN_PLAIN_FLOP = DFFHQN
export SCAN_FLOP = SDFH
export SCAN_BAND_UM = 4
export SCAN_NOT_LAST = *sync*stage1*
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L

# FLOORPLAN
# The outline was fixed anew at release 2.0's RTL freeze. The synthesized
# cells with scan flops (3,278.3 um2) fill 58% of the core's rows, which snap
# to the site and row grid inside a square core of 75.328 um, and a 2 um
# margin gives the die. It is set here, not derived again from the netlist,
# so that a change of synthesis settings cannot move it.
export DIE_AREA = 0 0 79.328 79.328
export CORE_AREA = 2 2 77.328 77.328
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/mac_tile/floorplan.tcl
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/mac_tile/pins.tcl
export TILE_PIN_MARGIN_UM = 3
export PDN_TCL = $(PROJECT_ROOT)/flow/mac_tile/pdn.tcl
export SUPPLY_PIN_LAYER = M6
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/mac_tile/spares.tcl
export SPARE_GRID = 5
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/mac_tile/place.tcl

# CLOCK TREE
# BUFx12 at the root, and buffers sized to their load below it: a tree of
# BUFx12 alone spent 2.09 of the tile's 12.62 mW (R73). Leaves of up to 30
# sinks, in place of about 18, saved another 0.1 mW (R74). The skew bound keeps
# the builder from spending skew on data paths, which the top would see as
# port skew.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/common/cts.tcl
export CTS_ROOT_BUF = BUFx12_ASAP7_75t_L
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
    -buf_list {$(CTS_BUF_LIST)} -root_buf $(CTS_ROOT_BUF) -max_skew 30 \
    -sink_clustering_size 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/common/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# ROUTING
export MIN_CLK_ROUTING_LAYER = M4

# POWER RECOVERY
# After global routing, in a session of its own on ideal clocks, followed by
# a repair on the propagated clocks (flow/common/power_recovery.tcl). The
# sizing keeps nothing unless every path ends above the margin plus about 1%
# of the period, and the tile's operand gates' enables stand at about 16 ps
# on global routes, which no sizing changes. The repair's own 1% (8.3 ps) is
# the margin, and sign-off's extraction read about 9 ps better than global
# routes in release 2.2 (R73), so about 17 ps remain at sign-off.
export POWER_RECOVERY_MARGIN_PS = 0
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/post_grt.tcl

# FINISHING
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/common/final.tcl
