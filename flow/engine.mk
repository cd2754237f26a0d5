# ENGINE
ENGINE := mac_engine
ENGINE_RTL := rtl/mac_pkg.sv rtl/mac_sync.sv rtl/mac_clock_gate.sv rtl/mac_sram_256x128.sv rtl/mac_sram_256x32.sv \
    rtl/mac_load.sv rtl/mac_cmd.sv rtl/mac_feeder.sv rtl/mac_result.sv rtl/mac_regs.sv rtl/mac_engine.sv
ENGINE_SDC := constraints/$(ENGINE).sdc
ENGINE_THREADS ?= 8   # the layout repeats exactly only at a fixed thread count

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
# corner. Once the tile is routed, its hand-off views are copied in under the
# names that the flow and sign-off read. Until then they are written from the
# placed tile, each corner in a session of its own, from the tile's
# constraints without the driving cell on its inputs, because that cell's
# delay would otherwise be counted into every arc of the view.
ENGINE_TILE_VIEWS := $(ENGINE_BUILD)/tile
ENGINE_TILE_LEF := $(ENGINE_TILE_VIEWS)/mac_tile.lef
ENGINE_TILE_LIB_SLOW := $(ENGINE_TILE_VIEWS)/mac_tile_slow.lib
ENGINE_TILE_LIB_FAST := $(ENGINE_TILE_VIEWS)/mac_tile_fast.lib
ENGINE_TILE_HANDOFF := build/mac_tile/views
ENGINE_TILE_HANDOFF_FILES := $(addprefix $(ENGINE_TILE_HANDOFF)/mac_tile,.lef _ss.lib _tt.lib _ff.lib)
ENGINE_TILE_ROUTED = $(wildcard $(ENGINE_TILE_HANDOFF)/mac_tile.lef)
ENGINE_TILE_DB = $(firstword $(wildcard build/mac_tile/flow/results/asap7/mac_tile/base/3_place.odb))
ENGINE_TILE_GDS := build/mac_tile/final/mac_tile.gds

ENGINE_TT_LIBS = $(subst _SS_,_TT_,$(ASAP7_SS_LIBS))
ENGINE_FF_LIBS = $(subst _SS_,_FF_,$(ASAP7_SS_LIBS))

# The tile's files are never prerequisites here, because the tile's own rules
# would then rebuild the tile. A stamp of their content decides instead.
ENGINE_STAMPS := $(ENGINE_BUILD)/stamps
ENGINE_TILE_SOURCES = $(if $(ENGINE_TILE_ROUTED),$(ENGINE_TILE_HANDOFF_FILES),$(ENGINE_TILE_DB) \
    constraints/mac_tile.sdc flow/mac_engine/tile_abstract.tcl flow/mac_engine/tile_timing.tcl)

.PHONY: engine-check-inputs
engine-check-inputs:

$(ENGINE_STAMPS)/tile-views: engine-check-inputs
	@test -n "$(ENGINE_TILE_ROUTED)$(ENGINE_TILE_DB)" || { echo "no tile views or database under build/mac_tile"; exit 1; }
	$(STAMP) $@ $(ENGINE_TILE_SOURCES)

.PHONY: engine-tile-views
engine-tile-views: $(ENGINE_TILE_LIB_SLOW)
	@echo "tile views from the $(if $(ENGINE_TILE_ROUTED),routed,placed) tile"

$(ENGINE_TILE_LIB_SLOW): $(ENGINE_STAMPS)/tile-views
	rm -rf $(ENGINE_TILE_VIEWS)
	mkdir -p $(ENGINE_TILE_VIEWS)
ifneq ($(ENGINE_TILE_ROUTED),)
	cp $(ENGINE_TILE_HANDOFF)/mac_tile.lef $(ENGINE_TILE_LEF)
	cp $(ENGINE_TILE_HANDOFF)/mac_tile_tt.lib $(ENGINE_TILE_VIEWS)/mac_tile_typical.lib
	cp $(ENGINE_TILE_HANDOFF)/mac_tile_ff.lib $(ENGINE_TILE_LIB_FAST)
	cp $(ENGINE_TILE_HANDOFF)/mac_tile_ss.lib $(ENGINE_TILE_LIB_SLOW)
else
	grep -v '^ *set_driving_cell' constraints/mac_tile.sdc > $(ENGINE_TILE_VIEWS)/mac_tile_views.sdc
	TILE_DB=$(ENGINE_TILE_DB) TILE_LEF=$(ENGINE_TILE_LEF) \
	$(LAYOUT_RUN) flow/mac_engine/tile_abstract.tcl > $(ENGINE_TILE_VIEWS)/abstract.log 2>&1 \
		|| { tail -20 $(ENGINE_TILE_VIEWS)/abstract.log; exit 1; }
	$(call engine_tile_view,typical,$(ENGINE_TT_LIBS))
	$(call engine_tile_view,fast,$(ENGINE_FF_LIBS))
	$(call engine_tile_view,slow,$(ASAP7_SS_LIBS))
endif

# $(call engine_tile_view,CORNER,LIBERTY)
define engine_tile_view
	TILE_DB=$(ENGINE_TILE_DB) TILE_SPEF= TILE_CORNER=$(1) TILE_LIBS="$(2)" \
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

$(ENGINE_STAMPS)/synth: $(ENGINE_TILE_LIB_SLOW) engine-check-inputs
	$(STAMP) $@ $(ENGINE_RTL) $(ENGINE_SDC) tools/synth.tcl scripts/cell_report.py $(ENGINE_TILE_LIB_SLOW) \
		$(ENGINE_TILE_LEF) --text "$(ENGINE_SYNTH_DONT_USE)" --text "$(ASAP7_SS_LIBS) $(ENGINE_SRAM_LIBS)"

$(ENGINE_NETLIST): $(ENGINE_STAMPS)/synth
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
# As for the tile, the stock flow starts from our netlist. engine-place
# rebuilds the layout from the floorplan on each call, and each later stage
# is called by its do- target, which runs that stage alone from the database
# that the stage before saved. ENGINE_FLOW_ARGS takes extra settings for a
# trial run, such as another hook.
ENGINE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/$(ENGINE)/config.mk WORK_HOME=$(ENGINE_WORK) \
    ENGINE_TILE_LEF=$(CURDIR)/$(ENGINE_TILE_LEF) ENGINE_TILE_LIB_SLOW=$(CURDIR)/$(ENGINE_TILE_LIB_SLOW) \
    ENGINE_TILE_LIB_FAST=$(CURDIR)/$(ENGINE_TILE_LIB_FAST) ENGINE_TILE_GDS=$(CURDIR)/$(ENGINE_TILE_GDS) \
    NUM_CORES=$(ENGINE_THREADS) $(LAYOUT_FLOW_VARS) \
    $(ENGINE_FLOW_ARGS) -o $(ENGINE_RESULTS)/1_2_yosys.v -o $(ENGINE_RESULTS)/1_2_yosys.sdc
ENGINE_LOGS := $(ENGINE_BUILD)/logs
ENGINE_PLACED := $(ENGINE_RESULTS)/3_place.odb
ENGINE_CTS := $(ENGINE_RESULTS)/4_cts.odb
ENGINE_GRT := $(ENGINE_RESULTS)/5_1_grt.odb
ENGINE_ROUTED := $(ENGINE_RESULTS)/5_route.odb

# The hand-off layout: the routed top, or its ECO once one has run.
ENGINE_FINAL := $(ENGINE_BUILD)/final
ENGINE_FINAL_DEF := $(ENGINE_FINAL)/$(ENGINE).def

# STAGE STAMPS
# As for the tile, a stage is redone when the content of its inputs changes.
ENGINE_PLACE_SCRIPTS := $(addprefix flow/$(ENGINE)/,config.mk scan.tcl pins.tcl floorplan.tcl taps.tcl pdn.tcl \
    scan_stitch.tcl spares.tcl place.tcl) $(addprefix flow/common/,scan_swap.tcl spares.tcl check_placed.tcl)
ENGINE_CTS_SCRIPTS := $(addprefix flow/$(ENGINE)/,clock_trunk.tcl post_cts.tcl clock_groups.tcl) \
    $(addprefix flow/common/,cts.tcl post_cts.tcl clock_report.tcl timing_report.tcl)

$(ENGINE_STAMPS)/place: $(ENGINE_NETLIST) engine-check-inputs
	$(STAMP) $@ $(ENGINE_NETLIST) $(ENGINE_SDC) $(ENGINE_PLACE_SCRIPTS) $(ENGINE_TILE_LEF) $(ENGINE_TILE_LIB_FAST)

$(ENGINE_STAMPS)/cts: $(ENGINE_PLACED) engine-check-inputs
	$(STAMP) $@ $(ENGINE_PLACED) $(ENGINE_RESULTS)/3_place.sdc $(ENGINE_SDC) flow/$(ENGINE)/config.mk \
		$(ENGINE_CTS_SCRIPTS)

$(ENGINE_STAMPS)/grt: $(ENGINE_CTS) engine-check-inputs
	$(STAMP) $@ $(ENGINE_CTS) $(ENGINE_RESULTS)/4_cts.sdc flow/$(ENGINE)/config.mk flow/common/post_grt.tcl \
		flow/common/power_recovery.tcl

$(ENGINE_STAMPS)/route: $(ENGINE_GRT) engine-check-inputs
	$(STAMP) $@ $(ENGINE_GRT) $(ENGINE_RESULTS)/5_1_grt.sdc flow/$(ENGINE)/config.mk

$(ENGINE_STAMPS)/final: $(ENGINE_ROUTED) engine-check-inputs
	$(STAMP) $@ $(ENGINE_ROUTED) $(ENGINE_RESULTS)/5_route.sdc flow/$(ENGINE)/config.mk \
		flow/$(ENGINE)/layer_rc.tcl flow/common/final.tcl $(ENGINE_TILE_GDS)

# $(call engine_stage,NAME,TARGETS)
define engine_stage
	mkdir -p $(ENGINE_LOGS)
	$(ENGINE_FLOW) $(2) > $(ENGINE_LOGS)/$(1).log 2>&1 || { tail -40 $(ENGINE_LOGS)/$(1).log; exit 1; }
endef

# A new placement drops the later stages' stamps, since their databases go
# with the work folder.
define engine_place
	rm -rf $(ENGINE_WORK) $(addprefix $(ENGINE_STAMPS)/,cts grt route final eco)
	mkdir -p $(ENGINE_RESULTS)
	cp $(ENGINE_NETLIST) $(ENGINE_RESULTS)/1_2_yosys.v
	cp $(ENGINE_SDC) $(ENGINE_RESULTS)/1_2_yosys.sdc
	$(ENGINE_FLOW) place > $(ENGINE_BUILD)/place.log 2>&1 || { tail -40 $(ENGINE_BUILD)/place.log; exit 1; }
endef

.PHONY: engine-floorplan engine-place
engine-floorplan: $(ENGINE_NETLIST)
	rm -rf $(ENGINE_WORK)
	mkdir -p $(ENGINE_RESULTS)
	cp $(ENGINE_NETLIST) $(ENGINE_RESULTS)/1_2_yosys.v
	cp $(ENGINE_SDC) $(ENGINE_RESULTS)/1_2_yosys.sdc
	$(ENGINE_FLOW) floorplan > $(ENGINE_BUILD)/floorplan.log 2>&1 || { tail -40 $(ENGINE_BUILD)/floorplan.log; exit 1; }

engine-place: $(ENGINE_PLACED)
	head -20 $(ENGINE_REPORTS)/3_place_timing.txt

$(ENGINE_PLACED): $(ENGINE_STAMPS)/place
	$(engine_place)

# CLOCK TREE
# The trunk script, the tree builder on the top's local tree and pclk, then
# the SRAM clock pins, the constraints once more and the repair.
.PHONY: engine-cts
engine-cts: $(ENGINE_CTS)
	cat $(ENGINE_REPORTS)/4_clock_groups.txt
	head -2 $(ENGINE_REPORTS)/4_cts_timing.txt

$(ENGINE_CTS): $(ENGINE_STAMPS)/cts
	$(call engine_stage,cts,do-cts)

# ROUTING
# The route stage needs a global route with no more than a few tracks of
# overflow. One track remains on M6 at the pin edge of the weight SRAM next
# to the spine, where the load channel's wires cross the banks, and the
# detailed route resolves it (R26). More than that means the placement must
# change.
ENGINE_GRT_OVERFLOW := 4
.PHONY: engine-grt engine-route
engine-grt: $(ENGINE_GRT)
	grep -h "^Total" $(ENGINE_LOGS)/grt.log
	head -2 $(ENGINE_REPORTS)/5_grt_timing.txt

$(ENGINE_GRT): $(ENGINE_STAMPS)/grt
	$(call engine_stage,grt,do-5_1_grt)
	awk '/^Total/ { overflow = $$NF } END { exit overflow > $(ENGINE_GRT_OVERFLOW) }' $(ENGINE_LOGS)/grt.log || \
		{ echo "global route ends with more than $(ENGINE_GRT_OVERFLOW) tracks of overflow"; rm -f $@; exit 1; }
	$(call engine_stage,recover,run RUN_SCRIPT=$(CURDIR)/flow/common/power_recovery.tcl RUN_LOG_NAME_STEM=5_1_recover)
	grep -q "^power recovery: done" $(ENGINE_LOGS)/recover.log || { rm -f $@; exit 1; }

engine-route: $(ENGINE_ROUTED)
	grep -h "DRT-0199" $(ENGINE_LOGS)/route.log | tail -1

$(ENGINE_ROUTED): $(ENGINE_STAMPS)/route
	$(call engine_stage,route,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	grep -h "DRT-0199" $(ENGINE_LOGS)/route.log | tail -1 | grep -q "violations = 0\.$$" || \
		{ echo "detailed route ends with violations"; rm -f $@; exit 1; }

# FINISHING
# The final netlist, DEF and SPEF for each corner, then the stock KLayout
# merge with the tile's GDS. The results are copied under fixed names into
# the hand-off folder that sign-off, the checks and the ECO read.
.PHONY: engine-final
engine-final: $(ENGINE_FINAL_DEF)
	head -2 $(ENGINE_FINAL)/6_final_timing.txt

$(ENGINE_FINAL_DEF): $(ENGINE_STAMPS)/final
	$(call engine_stage,final,do-finish do-gds)
	# The ECO round writes over the hand-off layout that it read, so a new
	# hand-off layout is repaired again even when its content equals the last.
	rm -rf $(ENGINE_FINAL) $(ENGINE_STAMPS)/eco
	mkdir -p $(ENGINE_FINAL)
	for corner in slow fast; do cp $(ENGINE_RESULTS)/6_final_$$corner.spef $(ENGINE_FINAL)/$(ENGINE)_$$corner.spef; done
	cp $(ENGINE_REPORTS)/6_final_timing.txt $(ENGINE_FINAL)
	for kind in odb v sdc gds def; do cp $(ENGINE_RESULTS)/6_final.$$kind $(ENGINE_FINAL)/$(ENGINE).$$kind; done

# ECO
# The tile's repair round, on the top's hand-off layout with sign-off's own
# parasitics: judged by sign-off's timer in each of sign-off's modes at SS and
# FF, stopped unless that judgement agrees with sign-off's figures, and
# changing nothing unless the judgement shows setup or hold under the limits
# or the router finds slew, load or fanout violations. The grade's sign-off
# run is the stricter, so the round reads its report and parasitics.
ENGINE_SIGNOFF := build/signoff/$(ENGINE)-1200
ENGINE_SIGNOFF_SPEC := build/signoff/$(ENGINE)
ENGINE_ECO := $(ENGINE_BUILD)/eco
ENGINE_ECO_RESULTS := $(ENGINE_WORK)/results/asap7/$(ENGINE)/eco
ENGINE_ECO_SPEFS := slow $(CURDIR)/$(ENGINE_SIGNOFF)/parasitics/SS.spef fast $(CURDIR)/$(ENGINE_SIGNOFF)/parasitics/FF.spef
# The modes and SDC files of sign-off's configurations, in their order.
ENGINE_ECO_MODES := func $(CURDIR)/constraints/$(ENGINE).sdc shift $(CURDIR)/constraints/$(ENGINE)_shift.sdc
ENGINE_ECO_LIBS_slow = $(ASAP7_SS_LIBS) $(ENGINE_SRAM_LIBS) $(ENGINE_TILE_LIB_SLOW)
ENGINE_ECO_LIBS_fast = $(ASAP7_FF_LIBS) $(ENGINE_SRAM_LIBS) $(ENGINE_TILE_LIB_FAST)
ENGINE_ECO_LEFS = $(ASAP7_LEFS) $(ENGINE_SRAM_LEFS) $(ENGINE_TILE_LEF)

$(ENGINE_STAMPS)/eco: engine-check-inputs
	$(STAMP) $@ $(ENGINE_SIGNOFF)/report.json $(filter %.spef,$(ENGINE_ECO_SPEFS)) $(ENGINE_FINAL_DEF) \
		$(filter %.sdc,$(ENGINE_ECO_MODES)) flow/common/eco.tcl flow/common/eco_judge.tcl \
		scripts/signoff_slacks.py scripts/eco_agreement.py --text "$(ECO_SETUP_LIMIT) $(ECO_HOLD_LIMIT)"

# $(call engine_eco_judge,OUT,ENV): sign-off's figures, and the judgement of
# each mode at each corner in a session of its own.
define engine_eco_judge
	python3 scripts/judged.py $(ENGINE_SIGNOFF)/report.json $(ENGINE_FINAL_DEF)
	python3 scripts/signoff_slacks.py $(ENGINE_SIGNOFF)/report.json $(filter-out %.sdc,$(ENGINE_ECO_MODES)) \
		> $(ENGINE_ECO)/signoff_slacks.txt
	rm -f $(1)
	set -- $(ENGINE_ECO_MODES); while [ $$# -gt 0 ]; do mode=$$1; sdc=$$2; shift 2; \
		for corner in slow fast; do \
			case $$corner in slow) libs="$(ENGINE_ECO_LIBS_slow)"; spef=$(word 2,$(ENGINE_ECO_SPEFS));; \
				fast) libs="$(ENGINE_ECO_LIBS_fast)"; spef=$(word 4,$(ENGINE_ECO_SPEFS));; esac; \
			JUDGE_MODE=$$mode JUDGE_CORNER=$$corner JUDGE_SDC=$$sdc JUDGE_LIBS="$$libs" JUDGE_SPEF=$$spef \
			JUDGE_LEFS="$(ENGINE_ECO_LEFS)" JUDGE_DEF=$(ENGINE_FINAL_DEF) JUDGE_OUT=$(1) $(2) \
			openroad -no_init -threads $(TOOL_THREADS) -exit flow/common/eco_judge.tcl \
				> $(ENGINE_LOGS)/eco_judge_$${mode}_$${corner}.log 2>&1 \
				|| { tail -20 $(ENGINE_LOGS)/eco_judge_$${mode}_$${corner}.log; exit 1; }; \
		done; \
	done
endef

.PHONY: engine-eco engine-eco-order-fails
engine-eco: $(ENGINE_ECO)/eco.txt
	cat $<

$(ENGINE_ECO)/eco.txt: $(ENGINE_STAMPS)/eco
	rm -rf $(ENGINE_ECO) $(ENGINE_ECO_RESULTS)
	mkdir -p $(ENGINE_ECO) $(ENGINE_ECO_RESULTS) $(ENGINE_LOGS)
	$(call engine_eco_judge,$(ENGINE_ECO)/judged.txt)
	python3 scripts/eco_agreement.py $(ENGINE_ECO)/signoff_slacks.txt $(ENGINE_ECO)/judged.txt > $(ENGINE_ECO)/agreement.txt \
		|| { cat $(ENGINE_ECO)/agreement.txt; exit 1; }
	cat $(ENGINE_ECO)/agreement.txt
	$(call engine_stage,eco,FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=7_eco \
		ECO_DB=$(CURDIR)/$(ENGINE_FINAL)/$(ENGINE).odb ECO_SPEFS="$(ENGINE_ECO_SPEFS)" ECO_MODES="$(ENGINE_ECO_MODES)" \
		ECO_JUDGED=$(CURDIR)/$(ENGINE_ECO)/judged.txt ECO_SETUP_LIMIT=$(ECO_SETUP_LIMIT) ECO_HOLD_LIMIT=$(ECO_HOLD_LIMIT) \
		ECO_REPORT=$(CURDIR)/$(ENGINE_ECO)/report.txt)
	grep -q "^eco: after:\|^eco: nothing to fix" $(ENGINE_LOGS)/eco.log || { tail -20 $(ENGINE_LOGS)/eco.log; exit 1; }
	if grep -q "^after:" $(ENGINE_ECO)/report.txt; then \
		$(ENGINE_FLOW) FLOW_VARIANT=eco do-gds > $(ENGINE_LOGS)/eco_gds.log 2>&1 || { tail -20 $(ENGINE_LOGS)/eco_gds.log; exit 1; }; \
		for corner in slow fast; do cp $(ENGINE_ECO_RESULTS)/6_final_$$corner.spef $(ENGINE_FINAL)/$(ENGINE)_$$corner.spef; done; \
		for kind in odb v sdc gds def; do cp $(ENGINE_ECO_RESULTS)/6_final.$$kind $(ENGINE_FINAL)/$(ENGINE).$$kind; done; \
	fi
	cat $(ENGINE_ECO)/agreement.txt $(ENGINE_ECO)/report.txt > $@

# The judgement with each SDC read before the parasitics and without
# SIGNOFF_MODE, as the round of release 3.0's first layouts read them, must
# disagree with sign-off by more than the 0.5 ps that the stage allows.
engine-eco-order-fails:
	mkdir -p $(ENGINE_ECO) $(ENGINE_LOGS)
	$(call engine_eco_judge,$(ENGINE_ECO)/judged_order.txt,JUDGE_ORDER=sdc_first)
	! python3 scripts/eco_agreement.py $(ENGINE_ECO)/signoff_slacks.txt $(ENGINE_ECO)/judged_order.txt > $(ENGINE_ECO)/order.txt
	cat $(ENGINE_ECO)/order.txt
	grep -q " differs (off by" $(ENGINE_ECO)/order.txt

# PICTURES
# The router draws no pictures, so OpenROAD renders the DEF that the checks
# read without a display. The README's picture leaves out the supply nets,
# whose straps and M8 and M9 mesh cover the SRAM column, the tiles and the
# spine. The mesh
# picture shows every layer.
ENGINE_PICTURES ?= $(ENGINE_BUILD)
ENGINE_PICTURE_HIDE := Layers/M8 Layers/M9 Nets/Power Nets/Ground
ENGINE_PICTURE_DEF = $(CHECK_TOP_FINAL)/$(ENGINE).def

.PHONY: engine-picture engine-picture-mesh
engine-picture: $(ENGINE_PICTURES)/engine.png
engine-picture-mesh: $(ENGINE_PICTURES)/engine_mesh.png

$(ENGINE_PICTURES)/engine.png: $(ENGINE_PICTURE_DEF) flow/common/picture.tcl
	$(call engine_picture,$(ENGINE_PICTURE_HIDE),picture)

$(ENGINE_PICTURES)/engine_mesh.png: $(ENGINE_PICTURE_DEF) flow/common/picture.tcl
	$(call engine_picture,,picture_mesh)

# $(call engine_picture,HIDDEN_CONTROLS,LOG)
define engine_picture
	rm -f $@
	mkdir -p $(dir $@) $(ENGINE_LOGS)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(ENGINE_CHECK_LEFS)" PICTURE_DEF=$(ENGINE_PICTURE_DEF) PICTURE_HIDE="$(1)" \
	PICTURE_WIDTH=1200 PICTURE_FILE=$@ openroad -no_init -threads 2 flow/common/picture.tcl \
		> $(ENGINE_LOGS)/$(2).log 2>&1 || { tail -20 $(ENGINE_LOGS)/$(2).log; exit 1; }
	test -s $@
endef

# EQUIVALENCE
# The newest netlist of the top, routed or placed, against the RTL, with the
# tiles and SRAMs as boxes by their Liberty views and the scan outputs and
# enables out of the comparison. The chains enter each tile straight from
# its scan_in ports, as in the RTL, and are checked by the scan shift
# simulation. Both clocks are named, and the check starts from both resets,
# because no relation between the registers is found from an arbitrary start.
ENGINE_EQUIVALENCE := $(ENGINE_BUILD)/equivalence
# The repair may use SLVT flops, so their library is read too.
ENGINE_EQUIVALENCE_LIBS = $(ASAP7_SS_LIBS) $(subst _LVT_,_SLVT_,$(firstword $(ASAP7_SS_LIBS))) $(ENGINE_SRAM_LIBS)
ENGINE_EQUIVALENCE_NETLIST = $(firstword $(wildcard $(ENGINE_FINAL)/$(ENGINE).v) $(ENGINE_RESULTS)/3_place.v)

.PHONY: engine-equivalence
engine-equivalence:
	@echo "equivalence of $(ENGINE_EQUIVALENCE_NETLIST)"
	$(call equivalence,$(ENGINE),$(ENGINE_RTL),$(ENGINE_EQUIVALENCE_NETLIST),$(ENGINE_EQUIVALENCE_LIBS) \
		$(CURDIR)/$(ENGINE_TILE_LIB_SLOW),$(ENGINE_EQUIVALENCE),$(ENGINE_SYNTH)/stages,scan_out,scan_en=0 scan_mode=0,\
		clk pclk,rst_n=0 presetn=0)

# SIGN-OFF
# A whole run needs the tile's own whole run, which the levels check reads.
# The grade's configuration and the specification's judge the layout side by
# side, because each spends most of its time in the deck's DRC on one core.
# engine-signoff-partial judges the timing and layout checks alone.
ENGINE_SIGNOFF_ARGS ?=
ENGINE_SIGNOFF_CORES ?= 7

.PHONY: engine-signoff engine-signoff-partial
engine-signoff: $(ENGINE_FINAL_DEF)
	mkdir -p build/signoff
	signoff run signoff/$(ENGINE)_1200.toml -j $(ENGINE_SIGNOFF_CORES) $(ENGINE_SIGNOFF_ARGS) > $(ENGINE_SIGNOFF).log 2>&1 & \
	grade=$$!; \
	signoff run signoff/$(ENGINE).toml -j $(ENGINE_SIGNOFF_CORES) $(ENGINE_SIGNOFF_ARGS) > $(ENGINE_SIGNOFF_SPEC).log 2>&1; \
	spec=$$?; wait $$grade; grade=$$?; \
	grep -h -E "^(FAIL|SIGNOFF)|^ +fail " $(ENGINE_SIGNOFF).log $(ENGINE_SIGNOFF_SPEC).log; \
	test $$grade -eq 0 -a $$spec -eq 0

engine-signoff-partial: $(ENGINE_FINAL_DEF)
	signoff run signoff/$(ENGINE).toml --only timing,layout --out build/signoff/engine_partial $(ENGINE_SIGNOFF_ARGS)

# SIGN-OFF BEFORE ROUTING
# The placed DEF when there is one, else the synthesized netlist.
ENGINE_EARLY_INPUT = $(firstword $(wildcard $(ENGINE_PLACED_DEF)) $(ENGINE_NETLIST))

# Both grades judge the one placed layout.
.PHONY: engine-early
engine-early:
	signoff run signoff/$(ENGINE)_1200.toml -j $(SIGNOFF_CORES) --early $(ENGINE_EARLY_INPUT) --out build/signoff/$(ENGINE)-1200.early
	signoff run signoff/$(ENGINE).toml -j $(SIGNOFF_CORES) --early $(ENGINE_EARLY_INPUT)

# FLOORPLAN TARGETS
ENGINE_CONFIG := flow/$(ENGINE)/config.mk
ENGINE_CHECK_LEFS = $(ASAP7_LEFS) $(ENGINE_SRAM_LEFS) $(ENGINE_TILE_LEF)

.PHONY: engine-floorplan-check engine-floorplan-check-fails
engine-floorplan-check:
	python3 scripts/check_floorplan.py top --def $(ENGINE_PLACED_DEF) --config $(ENGINE_CONFIG) \
		--lef $(ENGINE_CHECK_LEFS)

# A copy of the placed DEF with the north row of tiles mirrored, and one with
# the die 1.296 um wider, must each fail.
engine-floorplan-check-fails:
	mkdir -p $(ENGINE_BUILD)/bad
	sed '/mac_tile/s/ N ;/ FS ;/' $(ENGINE_PLACED_DEF) > $(ENGINE_BUILD)/bad/3_place.def
	! python3 scripts/check_floorplan.py top --def $(ENGINE_BUILD)/bad/3_place.def --config $(ENGINE_CONFIG) \
		--lef $(ENGINE_CHECK_LEFS)
	sed 's/^DIEAREA ( 0 0 ) ( 429408 211680 )/DIEAREA ( 0 0 ) ( 430704 211680 )/' $(ENGINE_PLACED_DEF) > $(ENGINE_BUILD)/bad/wide.def
	python3 scripts/check_floorplan.py top --def $(ENGINE_BUILD)/bad/wide.def --config $(ENGINE_CONFIG) \
		--lef $(ENGINE_CHECK_LEFS) | grep "FAIL\|outline"; \
	! python3 scripts/check_floorplan.py top --def $(ENGINE_BUILD)/bad/wide.def --config $(ENGINE_CONFIG) \
		--lef $(ENGINE_CHECK_LEFS) > /dev/null

# FLOORPLAN LIMITS
# The die is fixed, so the floorplan must take a tile of 81.0 um, the tallest
# that the height holds, and refuse one of 81.1 um. Each runs the floorplan
# stage alone in a folder of its own, with a copy of the tile's LEF resized.
ENGINE_LIMITS := $(ENGINE_BUILD)/floorplan_limits

# $(call engine_floorplan_trial,SIDE): one shell command
engine_floorplan_trial = rm -rf $(ENGINE_LIMITS)/$(1) && mkdir -p $(ENGINE_LIMITS)/$(1)/flow/results/asap7/$(ENGINE)/base && \
    awk '$$1 == "SIZE" { $$2 = "$(1)"; $$4 = "$(1)" } { print }' $(ENGINE_TILE_LEF) > $(ENGINE_LIMITS)/$(1)/mac_tile.lef && \
    cp $(ENGINE_RESULTS)/1_2_yosys.v $(ENGINE_RESULTS)/1_2_yosys.sdc $(ENGINE_LIMITS)/$(1)/flow/results/asap7/$(ENGINE)/base/ && \
    $(ENGINE_FLOW) WORK_HOME=$(CURDIR)/$(ENGINE_LIMITS)/$(1)/flow \
    ENGINE_TILE_LEF=$(CURDIR)/$(ENGINE_LIMITS)/$(1)/mac_tile.lef \
    -o $(CURDIR)/$(ENGINE_LIMITS)/$(1)/flow/results/asap7/$(ENGINE)/base/1_2_yosys.v \
    -o $(CURDIR)/$(ENGINE_LIMITS)/$(1)/flow/results/asap7/$(ENGINE)/base/1_2_yosys.sdc floorplan > $(ENGINE_LIMITS)/$(1)/floorplan.log 2>&1

.PHONY: engine-floorplan-limits
engine-floorplan-limits: $(ENGINE_PLACED)
	$(call engine_floorplan_trial,81.0) || { tail -20 $(ENGINE_LIMITS)/81.0/floorplan.log; exit 1; }
	grep -h "^floorplan: tiles from" $(ENGINE_LIMITS)/81.0/floorplan.log
	if $(call engine_floorplan_trial,81.1); then echo "a tile of 81.1 um passed the floorplan"; exit 1; fi
	grep -h "floorplan: tiles of 81.100 um leave channels" $(ENGINE_LIMITS)/81.1/floorplan.log

# CI
.PHONY: ci-engine
ci-engine:
	$(MAKE) engine-place
	$(MAKE) engine-equivalence
	$(MAKE) engine-early
	$(MAKE) engine-floorplan-check
	$(MAKE) engine-floorplan-check-fails
	$(MAKE) check-floorplan-spares-broken
