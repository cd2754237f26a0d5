# ENGINE
ENGINE := mac_engine
ENGINE_RTL := rtl/mac_pkg.sv rtl/mac_sync.sv rtl/mac_sram_256x128.sv rtl/mac_sram_256x32.sv \
    rtl/mac_load.sv rtl/mac_cmd.sv rtl/mac_feeder.sv rtl/mac_result.sv rtl/mac_regs.sv rtl/mac_engine.sv
ENGINE_SDC := constraints/$(ENGINE).sdc
ENGINE_THREADS ?= $(TOOL_THREADS)

ENGINE_BUILD := build/engine
ENGINE_SYNTH := $(ENGINE_BUILD)/synth
ENGINE_WORK := $(CURDIR)/$(ENGINE_BUILD)/flow
ENGINE_RESULTS := $(ENGINE_WORK)/results/asap7/$(ENGINE)/base
ENGINE_REPORTS := $(ENGINE_WORK)/reports/asap7/$(ENGINE)/base
ENGINE_NETLIST := $(ENGINE_SYNTH)/$(ENGINE).v
ENGINE_PLACED_DEF := $(ENGINE_RESULTS)/3_place.def

# SRAM VIEWS
# The kit's fakeram views are used in place. They have a typical view only,
# which serves both corners and is derated in the constraints.
ENGINE_SRAMS := fakeram_256x128 fakeram7_256x32
ENGINE_SRAM_LEFS = $(foreach sram,$(ENGINE_SRAMS),$(ASAP7)/lef/$(sram).lef)
ENGINE_SRAM_LIBS = $(foreach sram,$(ENGINE_SRAMS),$(ASAP7_LIB)/$(sram).lib)

# TILE VIEWS
# The top sees the tile through an abstract LEF and one Liberty view for each
# corner, written from the newest tile database there is: routed, else placed.
# Each corner's view is written in a session of its own, from the tile's
# constraints without the driving cell on its inputs, because that cell's
# delay would otherwise be counted into every arc of the view.
ENGINE_TILE_VIEWS := $(ENGINE_BUILD)/tile
ENGINE_TILE_LEF := $(ENGINE_TILE_VIEWS)/mac_tile.lef
ENGINE_TILE_LIB_SLOW := $(ENGINE_TILE_VIEWS)/mac_tile_slow.lib
ENGINE_TILE_LIB_FAST := $(ENGINE_TILE_VIEWS)/mac_tile_fast.lib
ENGINE_TILE_DB = $(firstword $(wildcard build/mac_tile/flow/results/asap7/mac_tile/base/6_final.odb \
    build/mac_tile/flow/results/asap7/mac_tile/base/3_place.odb))
ENGINE_TILE_SPEF = $(wildcard $(basename $(ENGINE_TILE_DB)).spef)

ENGINE_TT_LIBS = $(subst _SS_,_TT_,$(ASAP7_SS_LIBS))
ENGINE_FF_LIBS = $(subst _SS_,_FF_,$(ASAP7_SS_LIBS))

.PHONY: engine-tile-views
engine-tile-views: $(ENGINE_TILE_LIB_SLOW)

$(ENGINE_TILE_LIB_SLOW): $(ENGINE_TILE_DB) constraints/mac_tile.sdc flow/mac_engine/tile_abstract.tcl \
        flow/mac_engine/tile_timing.tcl
	@test -n "$(ENGINE_TILE_DB)" || { echo "no tile database under build/mac_tile: run make tile-place first"; exit 1; }
	rm -rf $(ENGINE_TILE_VIEWS)
	mkdir -p $(ENGINE_TILE_VIEWS)
	grep -v '^ *set_driving_cell' constraints/mac_tile.sdc > $(ENGINE_TILE_VIEWS)/mac_tile_views.sdc
	TILE_DB=$(ENGINE_TILE_DB) TILE_LEF=$(ENGINE_TILE_LEF) \
	$(LAYOUT_RUN) flow/mac_engine/tile_abstract.tcl > $(ENGINE_TILE_VIEWS)/abstract.log 2>&1 \
		|| { tail -20 $(ENGINE_TILE_VIEWS)/abstract.log; exit 1; }
	$(call engine_tile_view,typical,$(ENGINE_TT_LIBS))
	$(call engine_tile_view,fast,$(ENGINE_FF_LIBS))
	$(call engine_tile_view,slow,$(ASAP7_SS_LIBS))

# $(call engine_tile_view,CORNER,LIBERTY)
define engine_tile_view
	TILE_DB=$(ENGINE_TILE_DB) TILE_SPEF="$(ENGINE_TILE_SPEF)" TILE_CORNER=$(1) TILE_LIBS="$(2)" \
	TILE_SDC=$(ENGINE_TILE_VIEWS)/mac_tile_views.sdc TILE_RC=$(ASAP7)/setRC.tcl \
	TILE_VIEW=$(ENGINE_TILE_VIEWS)/mac_tile_$(1).lib \
	$(LAYOUT_RUN) flow/mac_engine/tile_timing.tcl > $(ENGINE_TILE_VIEWS)/timing_$(1).log 2>&1 \
		|| { tail -20 $(ENGINE_TILE_VIEWS)/timing_$(1).log; exit 1; }
endef

# SYNTHESIS
# The tiles stay instances of their Liberty cell, and the SRAMs of the kit's.
ENGINE_SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* DHL* DLL*

.PHONY: engine-synth
engine-synth: $(ENGINE_NETLIST)

$(ENGINE_NETLIST): $(ENGINE_RTL) $(ENGINE_SDC) tools/synth.tcl $(ENGINE_TILE_LIB_SLOW)
	rm -rf $(ENGINE_SYNTH)
	mkdir -p $(ENGINE_SYNTH)/reports
	SYNTH_TOP=$(ENGINE) SYNTH_FILES="$(ENGINE_RTL)" SYNTH_RESET="rst_n presetn" \
	SYNTH_LIBS="$(ASAP7_SS_LIBS) $(ENGINE_SRAM_LIBS) $(ENGINE_TILE_LIB_SLOW)" \
	SYNTH_LEFS="$(ASAP7_LEFS) $(ENGINE_SRAM_LEFS) $(ENGINE_TILE_LEF)" SYNTH_RC=$(ASAP7)/setRC.tcl \
	SYNTH_DONT_USE="$(ENGINE_SYNTH_DONT_USE)" SYNTH_SDC=$(ENGINE_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_STAGES=$(ENGINE_SYNTH)/stages SYNTH_REPORTS=$(ENGINE_SYNTH)/reports \
	SYNTH_NETLIST=$(ENGINE_NETLIST).tmp SYNTH_THREADS=$(ENGINE_THREADS) \
	$(SYNTHESIZE) > $(ENGINE_SYNTH)/synth.log 2>&1 || { tail -20 $(ENGINE_SYNTH)/synth.log; exit 1; }
	mv $(ENGINE_NETLIST).tmp $(ENGINE_NETLIST)
	python3 scripts/cell_report.py $(ENGINE_NETLIST) $(ASAP7_LEFS) | tee $(ENGINE_SYNTH)/reports/cells.txt

# PLACEMENT
# As for the tile, the stock flow starts from our netlist and rebuilds every
# later stage on each call. ENGINE_FLOW_ARGS takes extra settings for a trial
# run, such as another hook.
ENGINE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/$(ENGINE)/config.mk WORK_HOME=$(ENGINE_WORK) \
    ENGINE_TILE_LEF=$(CURDIR)/$(ENGINE_TILE_LEF) ENGINE_TILE_LIB_SLOW=$(CURDIR)/$(ENGINE_TILE_LIB_SLOW) \
    ENGINE_TILE_LIB_FAST=$(CURDIR)/$(ENGINE_TILE_LIB_FAST) NUM_CORES=$(ENGINE_THREADS) $(LAYOUT_FLOW_VARS) \
    $(ENGINE_FLOW_ARGS) -o $(ENGINE_RESULTS)/1_2_yosys.v -o $(ENGINE_RESULTS)/1_2_yosys.sdc

.PHONY: engine-floorplan engine-place
engine-floorplan: $(ENGINE_NETLIST)
	rm -rf $(ENGINE_WORK)
	mkdir -p $(ENGINE_RESULTS)
	cp $(ENGINE_NETLIST) $(ENGINE_RESULTS)/1_2_yosys.v
	cp $(ENGINE_SDC) $(ENGINE_RESULTS)/1_2_yosys.sdc
	$(ENGINE_FLOW) floorplan > $(ENGINE_BUILD)/floorplan.log 2>&1 || { tail -40 $(ENGINE_BUILD)/floorplan.log; exit 1; }

engine-place: $(ENGINE_NETLIST)
	rm -rf $(ENGINE_WORK)
	mkdir -p $(ENGINE_RESULTS)
	cp $(ENGINE_NETLIST) $(ENGINE_RESULTS)/1_2_yosys.v
	cp $(ENGINE_SDC) $(ENGINE_RESULTS)/1_2_yosys.sdc
	$(ENGINE_FLOW) place > $(ENGINE_BUILD)/place.log 2>&1 || { tail -40 $(ENGINE_BUILD)/place.log; exit 1; }
	head -20 $(ENGINE_REPORTS)/3_place_timing.txt

# SIGN-OFF BEFORE ROUTING
# The placed DEF when there is one, else the synthesized netlist.
ENGINE_EARLY_INPUT = $(firstword $(wildcard $(ENGINE_PLACED_DEF)) $(ENGINE_NETLIST))

.PHONY: engine-early
engine-early:
	signoff run signoff/$(ENGINE).toml --early $(ENGINE_EARLY_INPUT)

# FLOORPLAN TARGETS
ENGINE_CONFIG := flow/$(ENGINE)/config.mk
ENGINE_CHECK_LEFS = $(ASAP7_LEFS) $(ENGINE_SRAM_LEFS) $(ENGINE_TILE_LEF)

.PHONY: engine-floorplan-check engine-floorplan-check-fails
engine-floorplan-check:
	python3 scripts/check_floorplan.py top --def $(ENGINE_PLACED_DEF) --config $(ENGINE_CONFIG) \
		--lef $(ENGINE_CHECK_LEFS)

# A copy of the placed DEF with the north row of tiles mirrored must fail.
engine-floorplan-check-fails:
	mkdir -p $(ENGINE_BUILD)/bad
	sed '/mac_tile/s/ N ;/ FS ;/' $(ENGINE_PLACED_DEF) > $(ENGINE_BUILD)/bad/3_place.def
	! python3 scripts/check_floorplan.py top --def $(ENGINE_BUILD)/bad/3_place.def --config $(ENGINE_CONFIG) \
		--lef $(ENGINE_CHECK_LEFS)

# CI
.PHONY: ci-engine
ci-engine:
	$(MAKE) engine-place
	$(MAKE) engine-early
	$(MAKE) engine-floorplan-check
	$(MAKE) engine-floorplan-check-fails
