# TILE
TILE := mac_tile
TILE_JSON := designs/$(TILE).json
TILE_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(TILE_JSON)'))['files']))")
TILE_SDC := constraints/$(TILE).sdc
TILE_CONFIG := flow/$(TILE)/config.mk
TILE_THREADS ?= 8

TILE_BUILD := build/$(TILE)
TILE_SYNTH := $(TILE_BUILD)/synth
TILE_WORK := $(CURDIR)/$(TILE_BUILD)/flow
TILE_RESULTS := $(TILE_WORK)/results/asap7/$(TILE)/base
TILE_REPORTS := $(TILE_WORK)/reports/asap7/$(TILE)/base
TILE_LOGS := $(TILE_BUILD)/logs
TILE_NETLIST := $(TILE_SYNTH)/$(TILE).v
TILE_PLACED := $(TILE_RESULTS)/3_place.odb
TILE_PLACED_DEF := $(TILE_RESULTS)/3_place.def
TILE_PLACED_NETLIST := $(TILE_RESULTS)/3_place.v
TILE_CTS := $(TILE_RESULTS)/4_cts.odb
TILE_GRT := $(TILE_RESULTS)/5_1_grt.odb
TILE_ROUTED := $(TILE_RESULTS)/5_route.odb

# The hand-off layout: the routed tile, or its ECO once one has run.
TILE_FINAL := $(TILE_BUILD)/final
TILE_FINAL_DEF := $(TILE_FINAL)/$(TILE).def
TILE_VIEWS := $(TILE_BUILD)/views

# KIT
ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7)/lib/NLDM
ASAP7_SS_LIBS := $(ASAP7_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $(foreach vt,LVT SLVT,$(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
        $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
        $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
        $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
ASAP7_TT_LIBS = $(subst _SS_,_TT_,$(ASAP7_SS_LIBS))
ASAP7_FF_LIBS = $(subst _SS_,_FF_,$(ASAP7_SS_LIBS))
ASAP7_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
    $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# STAGE STAMPS
# A stage is redone when the content of its inputs changes, not their dates.
# Each stamp is checked on every call and rewritten only when the hash of its
# inputs differs, and each stage's result depends on its stamp alone. The
# results of the stage before are among the inputs, so a rebuild that gives
# the same database stops there. The grade's clock period counts as an input
# of every stage.
TILE_STAMPS := $(TILE_BUILD)/stamps
TILE_STAGES := synth place cts grt route final
STAMP := python3 flow/common/stamp.py --text "clock period $(CLOCK_PERIOD_PS) ps"

.PHONY: tile-check-inputs
tile-check-inputs:

$(TILE_STAMPS)/synth: tile-check-inputs
	$(STAMP) $@ $(TILE_RTL) $(TILE_SDC) $(TILE_JSON) tools/synth.tcl scripts/cell_report.py \
		--text "$(TILE_SYNTH_DONT_USE)" --text "$(ASAP7_SS_LIBS)"

$(TILE_STAMPS)/place: $(TILE_NETLIST) tile-check-inputs
	$(STAMP) $@ $(TILE_NETLIST) $(TILE_SDC) $(TILE_CONFIG) \
		$(addprefix flow/$(TILE)/,floorplan.tcl pins.tcl pdn.tcl place.tcl spares.tcl) \
		$(addprefix flow/common/,scan_swap.tcl spares.tcl scan_stitch.tcl check_placed.tcl)

$(TILE_STAMPS)/cts: $(TILE_PLACED) tile-check-inputs
	$(STAMP) $@ $(TILE_PLACED) $(TILE_RESULTS)/3_place.sdc $(TILE_SDC) $(TILE_CONFIG) \
		$(addprefix flow/common/,cts.tcl post_cts.tcl clock_report.tcl timing_report.tcl)

$(TILE_STAMPS)/grt: $(TILE_CTS) tile-check-inputs
	$(STAMP) $@ $(TILE_CTS) $(TILE_RESULTS)/4_cts.sdc $(TILE_CONFIG) \
		$(addprefix flow/common/,post_grt.tcl power_recovery.tcl timing_report.tcl)

$(TILE_STAMPS)/route: $(TILE_GRT) tile-check-inputs
	$(STAMP) $@ $(TILE_GRT) $(TILE_RESULTS)/5_1_grt.sdc $(TILE_CONFIG)

$(TILE_STAMPS)/final: $(TILE_ROUTED) tile-check-inputs
	$(STAMP) $@ $(TILE_ROUTED) $(TILE_RESULTS)/5_route.sdc $(TILE_CONFIG) \
		$(addprefix flow/common/,final.tcl timing_report.tcl clock_report.tcl)

# A restart from a stage drops the stamps from that stage on.
.PHONY: tile-restart
tile-restart:
	@case " $(TILE_STAGES) " in *" $(FROM) "*) ;; *) echo "tile-restart: FROM must be one of $(TILE_STAGES)"; exit 1;; esac
	found=0; for stage in $(TILE_STAGES); do \
		if [ $$stage = $(FROM) ]; then found=1; fi; \
		if [ $$found = 1 ]; then rm -f $(TILE_STAMPS)/$$stage; fi; \
	done
	$(MAKE) tile-final

# SYNTHESIS
# Flops are mapped to the plain flop with QN, which the floorplan swaps for its
# scan twin. The flop with Q only has no scan twin.
# The full-adder cell is barred because synthesis built the multiplier's final
# carry-propagate add as a ripple of them, which left 5 ps at placement. The
# gate-level adder costs 11% more area and leaves about 50 ps.
# From release 2.0 that add is a prefix adder in the RTL, and the bar was kept
# without a trial of its removal.
TILE_SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* DHL* DLL* FAx1*

.PHONY: tile-synth
tile-synth: $(TILE_NETLIST)

$(TILE_NETLIST): $(TILE_STAMPS)/synth
	rm -rf $(TILE_SYNTH)
	mkdir -p $(TILE_SYNTH)/reports
	SYNTH_TOP=$(TILE) SYNTH_FILES="$(TILE_RTL)" SYNTH_RESET=reset \
	SYNTH_LIBS="$(ASAP7_SS_LIBS)" SYNTH_LEFS="$(ASAP7_LEFS)" SYNTH_RC=$(ASAP7)/setRC.tcl \
	SYNTH_DONT_USE="$(TILE_SYNTH_DONT_USE)" SYNTH_SDC=$(TILE_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_STAGES=$(TILE_SYNTH)/stages SYNTH_REPORTS=$(TILE_SYNTH)/reports \
	SYNTH_NETLIST=$(TILE_NETLIST).tmp SYNTH_THREADS=$(TILE_THREADS) \
	$(SYNTHESIZE) > $(TILE_SYNTH)/synth.log 2>&1 || { tail -20 $(TILE_SYNTH)/synth.log; exit 1; }
	mv $(TILE_NETLIST).tmp $(TILE_NETLIST)
	python3 scripts/cell_report.py $(TILE_NETLIST) $(ASAP7_LEFS) | tee $(TILE_SYNTH)/reports/cells.txt

# PLACEMENT
# The stock flow starts from our netlist. It is told that the synthesis
# results are up to date, and each later stage is called by its do- target,
# which runs that stage alone from the database the stage before saved.
TILE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/$(TILE_CONFIG) WORK_HOME=$(TILE_WORK) \
    TILE_RTL="$(TILE_RTL)" NUM_CORES=$(TILE_THREADS) $(LAYOUT_FLOW_VARS) \
    -o $(TILE_RESULTS)/1_2_yosys.v -o $(TILE_RESULTS)/1_2_yosys.sdc

# $(call tile_stage,NAME,TARGETS)
define tile_stage
	mkdir -p $(TILE_LOGS)
	$(TILE_FLOW) $(2) > $(TILE_LOGS)/$(1).log 2>&1 || { tail -40 $(TILE_LOGS)/$(1).log; exit 1; }
endef

.PHONY: tile-place
tile-place: $(TILE_PLACED)
	head -20 $(TILE_REPORTS)/3_place_timing.txt

$(TILE_PLACED): $(TILE_STAMPS)/place
	rm -rf $(TILE_WORK) $(addprefix $(TILE_STAMPS)/,cts grt route final eco)
	mkdir -p $(TILE_RESULTS)
	cp $(TILE_NETLIST) $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	$(call tile_stage,place,place)

# CLOCK TREE
.PHONY: tile-cts
tile-cts: $(TILE_CTS)
	cat $(TILE_REPORTS)/4_clock_tree.txt
	head -2 $(TILE_REPORTS)/4_cts_timing.txt

$(TILE_CTS): $(TILE_STAMPS)/cts
	$(call tile_stage,cts,do-cts)

# ROUTING
# Global routing is judged on its own before the detailed route starts: the
# route stage needs a global route without overflow.
.PHONY: tile-grt tile-route
tile-grt: $(TILE_GRT)
	grep -h "^Total\|GRT-0018" $(TILE_LOGS)/grt.log
	head -2 $(TILE_REPORTS)/5_grt_timing.txt

$(TILE_GRT): $(TILE_STAMPS)/grt
	$(call tile_stage,grt,do-5_1_grt)
	awk '/^Total/ { overflow = $$NF } END { exit overflow != 0 }' $(TILE_LOGS)/grt.log || \
		{ echo "global route ends with overflow"; rm -f $@; exit 1; }
	$(call tile_stage,recover,run RUN_SCRIPT=$(CURDIR)/flow/common/power_recovery.tcl RUN_LOG_NAME_STEM=5_1_recover)
	grep -q "^power recovery: done" $(TILE_LOGS)/recover.log || { rm -f $@; exit 1; }

tile-route: $(TILE_ROUTED)
	grep -h "DRT-0199" $(TILE_LOGS)/route.log | tail -1

$(TILE_ROUTED): $(TILE_STAMPS)/route
	$(call tile_stage,route,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	grep -h "DRT-0199" $(TILE_LOGS)/route.log | tail -1 | grep -q "violations = 0\.$$" || \
		{ echo "detailed route ends with violations"; rm -f $@; exit 1; }

# FINISHING
# Metal fill, the final netlist, DEF and SPEF for each corner, then the stock
# KLayout merge into the GDS. The results are copied under fixed names into
# the hand-off folder that sign-off, the views and the ECO read.
.PHONY: tile-final
tile-final: $(TILE_FINAL_DEF)
	head -2 $(TILE_FINAL)/6_final_timing.txt

$(TILE_FINAL_DEF): $(TILE_STAMPS)/final
	$(call tile_stage,final,do-finish do-gds)
	# The ECO round writes over the hand-off layout that it read, so a new
	# hand-off layout is repaired again even when its content equals the last.
	rm -rf $(TILE_FINAL) $(TILE_STAMPS)/eco
	mkdir -p $(TILE_FINAL)
	for corner in slow fast; do cp $(TILE_RESULTS)/6_final_$$corner.spef $(TILE_FINAL)/$(TILE)_$$corner.spef; done
	cp $(TILE_REPORTS)/6_final_timing.txt $(TILE_REPORTS)/6_clock_tree.txt $(TILE_FINAL)
	for kind in odb v sdc gds def; do cp $(TILE_RESULTS)/6_final.$$kind $(TILE_FINAL)/$(TILE).$$kind; done

# ABSTRACT VIEWS
# The LEF and one Liberty view for each corner, each written in a session of
# its own: with several corners loaded, every view takes the slow corner's
# clock-to-output. The views are written from the tile's constraints without
# the inputs' driving cell, whose delay would otherwise be counted into every
# arc. The kit has one set of extraction rules, so the typical view reads the
# slow corner's SPEF.
TILE_VIEWS_SDC := $(TILE_VIEWS)/$(TILE)_views.sdc
TILE_VIEW_FILES := $(TILE_VIEWS)/$(TILE).lef $(foreach corner,ss tt ff,$(TILE_VIEWS)/$(TILE)_$(corner).lib)

$(TILE_STAMPS)/views: $(TILE_FINAL_DEF) tile-check-inputs
	$(STAMP) $@ $(TILE_FINAL)/$(TILE).odb $(TILE_FINAL)/$(TILE)_slow.spef $(TILE_FINAL)/$(TILE)_fast.spef \
		$(TILE_SDC) flow/common/abstract.tcl flow/common/timing_view.tcl --text "$(ASAP7_SS_LIBS)"

.PHONY: tile-views
tile-views: $(TILE_VIEWS)/$(TILE).lef
	ls -l $(TILE_VIEW_FILES)

$(TILE_VIEWS)/$(TILE).lef: $(TILE_STAMPS)/views
	rm -rf $(TILE_VIEWS)
	mkdir -p $(TILE_VIEWS)
	grep -v '^ *set_driving_cell' $(TILE_SDC) > $(TILE_VIEWS_SDC)
	$(call tile_view,ss,$(ASAP7_SS_LIBS),slow)
	$(call tile_view,tt,$(ASAP7_TT_LIBS),slow)
	$(call tile_view,ff,$(ASAP7_FF_LIBS),fast)
	VIEW_DB=$(TILE_FINAL)/$(TILE).odb VIEW_LEF=$(TILE_VIEWS)/$(TILE).lef.tmp \
	$(LAYOUT_RUN) flow/common/abstract.tcl > $(TILE_VIEWS)/lef.log 2>&1 || { tail -20 $(TILE_VIEWS)/lef.log; exit 1; }
	mv $(TILE_VIEWS)/$(TILE).lef.tmp $(TILE_VIEWS)/$(TILE).lef

# $(call tile_view,CORNER,LIBERTY,SPEF_CORNER)
define tile_view
	VIEW_LIBS="$(2)" VIEW_DB=$(TILE_FINAL)/$(TILE).odb VIEW_SPEF=$(TILE_FINAL)/$(TILE)_$(3).spef \
	VIEW_SDC=$(TILE_VIEWS_SDC) VIEW_LIBRARY=$(TILE)_$(1) VIEW_CELL=$(TILE) VIEW_LIB=$(TILE_VIEWS)/$(TILE)_$(1).lib \
	$(LAYOUT_RUN) flow/common/timing_view.tcl > $(TILE_VIEWS)/$(1).log 2>&1 || { tail -20 $(TILE_VIEWS)/$(1).log; exit 1; }
endef

# SIGN-OFF
# The one layout is judged by the 1.2 GHz grade's configuration and by the
# specification's, side by side, in about fifteen minutes. The grade's run is
# the stricter, so the ECO round reads its report and parasitics.
# TILE_SIGNOFF_ARGS=--record renews the tile's rows of runs/signoff.csv.
TILE_SIGNOFF := build/signoff/$(TILE)-1200
TILE_SIGNOFF_SPEC := build/signoff/$(TILE)
TILE_SIGNOFF_ARGS ?=
TILE_SIGNOFF_CORES ?= 6

.PHONY: tile-signoff
tile-signoff: $(TILE_FINAL_DEF)
	mkdir -p build/signoff
	signoff run signoff/$(TILE)_1200.toml -j $(TILE_SIGNOFF_CORES) $(TILE_SIGNOFF_ARGS) > $(TILE_SIGNOFF).log 2>&1 & \
	grade=$$!; \
	signoff run signoff/$(TILE).toml -j $(TILE_SIGNOFF_CORES) $(TILE_SIGNOFF_ARGS) > $(TILE_SIGNOFF_SPEC).log 2>&1; \
	spec=$$?; wait $$grade; grade=$$?; \
	grep -h -E "^(FAIL|SIGNOFF)|^ +fail " $(TILE_SIGNOFF).log $(TILE_SIGNOFF_SPEC).log; \
	test $$grade -eq 0 -a $$spec -eq 0

# ECO
# A repair round on the hand-off layout with sign-off's own parasitics. It
# runs only on the layout that the last sign-off run judged. Sign-off's timer
# first judges each of sign-off's modes at SS and FF, and the stage stops
# unless that judgement agrees with sign-off's figures; the router's reading
# was seen to differ (below). The round changes nothing unless the judgement
# shows setup or hold under its limits, or the router finds slew, load or
# fanout violations. A round that changed something is merged into a GDS of
# its own and replaces the hand-off layout, which then needs a new sign-off
# run.
TILE_ECO := $(TILE_BUILD)/eco
TILE_ECO_RESULTS := $(TILE_WORK)/results/asap7/$(TILE)/eco
TILE_ECO_SPEFS := slow $(CURDIR)/$(TILE_SIGNOFF)/parasitics/SS.spef fast $(CURDIR)/$(TILE_SIGNOFF)/parasitics/FF.spef
# The modes and SDC files of sign-off's configurations, in their order.
TILE_ECO_MODES := func $(CURDIR)/constraints/$(TILE).sdc shift $(CURDIR)/constraints/$(TILE)_shift.sdc
TILE_ECO_LIBS_slow := $(ASAP7_SS_LIBS)
TILE_ECO_LIBS_fast := $(ASAP7_FF_LIBS)
# Release 3.0 holds every path at +5 ps of hold or more at FF, so a hold
# slack under that is a violation for the ECO round too.
ECO_SETUP_LIMIT ?= 0
ECO_HOLD_LIMIT ?= 5

$(TILE_STAMPS)/eco: tile-check-inputs
	$(STAMP) $@ $(TILE_SIGNOFF)/report.json $(filter %.spef,$(TILE_ECO_SPEFS)) $(TILE_FINAL_DEF) \
		$(filter %.sdc,$(TILE_ECO_MODES)) flow/common/eco.tcl flow/common/eco_judge.tcl \
		scripts/signoff_slacks.py scripts/eco_agreement.py --text "$(ECO_SETUP_LIMIT) $(ECO_HOLD_LIMIT)"

# $(call tile_eco_judge,OUT,ENV): sign-off's figures, and the judgement of
# each mode at each corner in a session of its own.
define tile_eco_judge
	python3 scripts/judged.py $(TILE_SIGNOFF)/report.json $(TILE_FINAL_DEF)
	python3 scripts/signoff_slacks.py $(TILE_SIGNOFF)/report.json $(filter-out %.sdc,$(TILE_ECO_MODES)) \
		> $(TILE_ECO)/signoff_slacks.txt
	rm -f $(1)
	set -- $(TILE_ECO_MODES); while [ $$# -gt 0 ]; do mode=$$1; sdc=$$2; shift 2; \
		for corner in slow fast; do \
			case $$corner in slow) libs="$(TILE_ECO_LIBS_slow)"; spef=$(word 2,$(TILE_ECO_SPEFS));; \
				fast) libs="$(TILE_ECO_LIBS_fast)"; spef=$(word 4,$(TILE_ECO_SPEFS));; esac; \
			JUDGE_MODE=$$mode JUDGE_CORNER=$$corner JUDGE_SDC=$$sdc JUDGE_LIBS="$$libs" JUDGE_SPEF=$$spef \
			JUDGE_LEFS="$(ASAP7_LEFS)" JUDGE_DEF=$(TILE_FINAL_DEF) JUDGE_OUT=$(1) $(2) \
			openroad -no_init -threads $(TOOL_THREADS) -exit flow/common/eco_judge.tcl \
				> $(TILE_LOGS)/eco_judge_$${mode}_$${corner}.log 2>&1 \
				|| { tail -20 $(TILE_LOGS)/eco_judge_$${mode}_$${corner}.log; exit 1; }; \
		done; \
	done
endef

.PHONY: tile-eco tile-eco-order-fails
tile-eco: $(TILE_ECO)/eco.txt
	cat $<

$(TILE_ECO)/eco.txt: $(TILE_STAMPS)/eco
	rm -rf $(TILE_ECO) $(TILE_ECO_RESULTS)
	mkdir -p $(TILE_ECO) $(TILE_ECO_RESULTS) $(TILE_LOGS)
	$(call tile_eco_judge,$(TILE_ECO)/judged.txt)
	python3 scripts/eco_agreement.py $(TILE_ECO)/signoff_slacks.txt $(TILE_ECO)/judged.txt > $(TILE_ECO)/agreement.txt \
		|| { cat $(TILE_ECO)/agreement.txt; exit 1; }
	cat $(TILE_ECO)/agreement.txt
	$(call tile_stage,eco,FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=7_eco \
		ECO_DB=$(CURDIR)/$(TILE_FINAL)/$(TILE).odb ECO_SPEFS="$(TILE_ECO_SPEFS)" ECO_MODES="$(TILE_ECO_MODES)" \
		ECO_JUDGED=$(CURDIR)/$(TILE_ECO)/judged.txt ECO_SETUP_LIMIT=$(ECO_SETUP_LIMIT) ECO_HOLD_LIMIT=$(ECO_HOLD_LIMIT) \
		ECO_REPORT=$(CURDIR)/$(TILE_ECO)/report.txt)
	grep -q "^eco: after:\|^eco: nothing to fix" $(TILE_LOGS)/eco.log || { tail -20 $(TILE_LOGS)/eco.log; exit 1; }
	if grep -q "^after:" $(TILE_ECO)/report.txt; then \
		$(TILE_FLOW) FLOW_VARIANT=eco do-gds > $(TILE_LOGS)/eco_gds.log 2>&1 || { tail -20 $(TILE_LOGS)/eco_gds.log; exit 1; }; \
		for corner in slow fast; do cp $(TILE_ECO_RESULTS)/6_final_$$corner.spef $(TILE_FINAL)/$(TILE)_$$corner.spef; done; \
		for kind in odb v sdc gds def; do cp $(TILE_ECO_RESULTS)/6_final.$$kind $(TILE_FINAL)/$(TILE).$$kind; done; \
	fi
	cat $(TILE_ECO)/agreement.txt $(TILE_ECO)/report.txt > $@

# The judgement with each SDC read before the parasitics and without
# SIGNOFF_MODE, as the round of release 3.0's first layouts read them, must
# disagree with sign-off by more than the 0.5 ps that the stage allows.
tile-eco-order-fails:
	mkdir -p $(TILE_ECO) $(TILE_LOGS)
	$(call tile_eco_judge,$(TILE_ECO)/judged_order.txt,JUDGE_ORDER=sdc_first)
	! python3 scripts/eco_agreement.py $(TILE_ECO)/signoff_slacks.txt $(TILE_ECO)/judged_order.txt > $(TILE_ECO)/order.txt
	cat $(TILE_ECO)/order.txt
	grep -q " differs (off by" $(TILE_ECO)/order.txt

# PICTURE
# The router draws no pictures, so OpenROAD renders the hand-off DEF without
# a display.
.PHONY: tile-picture
tile-picture: $(TILE_BUILD)/tile.png

$(TILE_BUILD)/tile.png: $(TILE_FINAL_DEF) flow/common/picture.tcl
	rm -f $@
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(ASAP7_LEFS)" PICTURE_DEF=$(TILE_FINAL_DEF) \
	PICTURE_WIDTH=600 PICTURE_FILE=$@ openroad -no_init -threads 2 flow/common/picture.tcl \
		> $(TILE_LOGS)/picture.log 2>&1 || { tail -20 $(TILE_LOGS)/picture.log; exit 1; }
	test -s $@

# EQUIVALENCE
# The newest netlist of the tile, routed or placed, against the RTL.
TILE_EQUIVALENCE_NETLIST = $(firstword $(wildcard $(TILE_FINAL)/$(TILE).v) $(TILE_PLACED_NETLIST))

.PHONY: tile-equivalence
tile-equivalence:
	@echo "equivalence of $(TILE_EQUIVALENCE_NETLIST)"
	$(call equivalence,$(TILE),$(TILE_RTL),$(TILE_EQUIVALENCE_NETLIST),$(ASAP7_SS_LIBS),$(TILE_BUILD)/equivalence,$(TILE_SYNTH)/stages,scan_out,scan_en=0)

# SIGN-OFF BEFORE ROUTING
# Both grades judge the one placed layout.
.PHONY: tile-early
tile-early:
	signoff run signoff/$(TILE)_1200.toml -j $(SIGNOFF_CORES) --early $(TILE_PLACED_DEF) --out build/signoff/$(TILE)-1200.early
	signoff run signoff/$(TILE).toml -j $(SIGNOFF_CORES) --early $(TILE_PLACED_DEF)

# FLOORPLAN AND SCAN TARGETS
.PHONY: tile-floorplan-check tile-floorplan-check-fails
tile-floorplan-check:
	python3 scripts/check_floorplan.py tile --def $(TILE_PLACED_DEF) --config $(TILE_CONFIG) \
		--lef $(ASAP7_LEFS)

# A copy of the settings with one layer too many must fail the check.
tile-floorplan-check-fails:
	mkdir -p $(TILE_BUILD)/bad
	sed 's/^export MAX_ROUTING_LAYER = M6/export MAX_ROUTING_LAYER = M7/' $(TILE_CONFIG) > $(TILE_BUILD)/bad/config.mk
	! python3 scripts/check_floorplan.py tile --def $(TILE_PLACED_DEF) --config $(TILE_BUILD)/bad/config.mk \
		--lef $(ASAP7_LEFS)

# CI
.PHONY: ci-tile
ci-tile:
	$(MAKE) tile-place
	$(MAKE) tile-equivalence
	$(MAKE) tile-early
	$(MAKE) tile-floorplan-check
	$(MAKE) tile-floorplan-check-fails
