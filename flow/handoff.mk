# HAND-OFF SOURCES
# Both levels' results are read from these folders. They can be pointed at a
# frozen copy of the layouts, with ENGINE_VIEWS and HANDOFF moved beside it.
HANDOFF_ENGINE_BUILD ?= $(ENGINE_BUILD)
HANDOFF_TILE_BUILD ?= build/mac_tile

# The top's layout is its final folder when the flow has copied it there,
# else the flow's results. Both name their files alike.
HANDOFF_ENGINE_LAYOUT ?= $(strip $(if $(wildcard $(HANDOFF_ENGINE_BUILD)/final/$(ENGINE).odb), \
    $(HANDOFF_ENGINE_BUILD)/final/$(ENGINE),$(HANDOFF_ENGINE_BUILD)/flow/results/asap7/$(ENGINE)/base/6_final))
HANDOFF_ENGINE_SDC ?= $(ENGINE_SDC)
HANDOFF_ENGINE_SHIFT_SDC ?= constraints/$(ENGINE)_shift.sdc
HANDOFF_ENGINE_TILE = $(HANDOFF_ENGINE_BUILD)/tile
HANDOFF_TILE_FINAL = $(HANDOFF_TILE_BUILD)/final
HANDOFF_TILE_VIEWS = $(HANDOFF_TILE_BUILD)/views

# LIBRARIES BY CORNER
# Repair placed some SLVT flops in the top, so their library is read too.
# The SRAMs have a typical view only, which serves every corner.
HANDOFF_SS_LIBS = $(ASAP7_SS_LIBS) $(subst _LVT_,_SLVT_,$(firstword $(ASAP7_SS_LIBS)))
HANDOFF_LIBS_ss = $(HANDOFF_SS_LIBS) $(ENGINE_SRAM_LIBS)
HANDOFF_LIBS_tt = $(subst _SS_,_TT_,$(HANDOFF_SS_LIBS)) $(ENGINE_SRAM_LIBS)
HANDOFF_LIBS_ff = $(subst _SS_,_FF_,$(HANDOFF_SS_LIBS)) $(ENGINE_SRAM_LIBS)

# ENGINE VIEWS
# The engine's LEF and one Liberty view for each corner, written from the
# routed top as the tile's are: each corner in a session of its own, from the
# top's constraints without the inputs' driving cell. The tiles are read by
# the views that the top was built with, and the SRAMs by their typical view,
# so every arc through an SRAM is an estimate. The kit has one set of
# extraction rules, so the typical view reads the slow corner's SPEF. Unlike
# the tile's, the LEF leaves M9 open over the supply pins, where the bump
# pads land.
ENGINE_VIEWS ?= $(ENGINE_BUILD)/views
ENGINE_VIEWS_SDC = $(ENGINE_VIEWS)/$(ENGINE)_views.sdc
ENGINE_VIEW_FILES = $(ENGINE_VIEWS)/$(ENGINE).lef $(foreach corner,ss tt ff,$(ENGINE_VIEWS)/$(ENGINE)_$(corner).lib)

.PHONY: engine-views
engine-views: $(ENGINE_VIEWS)/$(ENGINE).lef
	ls -l $(ENGINE_VIEW_FILES)

$(ENGINE_VIEWS)/$(ENGINE).lef: $(addprefix $(HANDOFF_ENGINE_LAYOUT),.odb _slow.spef _fast.spef) \
    $(addprefix $(HANDOFF_ENGINE_TILE)/mac_tile_,slow.lib typical.lib fast.lib) $(HANDOFF_ENGINE_SDC) \
    flow/mac_engine/abstract.tcl flow/common/timing_view.tcl
	rm -rf $(ENGINE_VIEWS)
	mkdir -p $(ENGINE_VIEWS)
	grep -v '^ *set_driving_cell' $(HANDOFF_ENGINE_SDC) > $(ENGINE_VIEWS_SDC)
	! grep -q 'set_driving_cell' $(ENGINE_VIEWS_SDC)
	$(call engine_view,ss,slow,slow)
	$(call engine_view,tt,typical,slow)
	$(call engine_view,ff,fast,fast)
	VIEW_DB=$(HANDOFF_ENGINE_LAYOUT).odb VIEW_LEF=$@.tmp \
	$(LAYOUT_RUN) flow/mac_engine/abstract.tcl > $(ENGINE_VIEWS)/lef.log 2>&1 || { tail -20 $(ENGINE_VIEWS)/lef.log; exit 1; }
	mv $@.tmp $@

# $(call engine_view,CORNER,TILE_CORNER,SPEF_CORNER)
define engine_view
	VIEW_LIBS="$(HANDOFF_LIBS_$(1)) $(HANDOFF_ENGINE_TILE)/mac_tile_$(2).lib" \
	VIEW_DB=$(HANDOFF_ENGINE_LAYOUT).odb VIEW_SPEF=$(HANDOFF_ENGINE_LAYOUT)_$(3).spef \
	VIEW_SDC=$(ENGINE_VIEWS_SDC) VIEW_LIBRARY=$(ENGINE)_$(1) VIEW_CELL=$(ENGINE) VIEW_LIB=$(ENGINE_VIEWS)/$(ENGINE)_$(1).lib \
	$(LAYOUT_RUN) flow/common/timing_view.tcl > $(ENGINE_VIEWS)/$(1).log 2>&1 || { tail -20 $(ENGINE_VIEWS)/$(1).log; exit 1; }
	test -s $(ENGINE_VIEWS)/$(ENGINE)_$(1).lib
endef

# VIEW CHECKS
# The engine's pins by edge and layer as the floorplan places them, the
# clock pin at the northeast corner, the supply pins on M9 under no
# obstruction and M1 to M8 blocked over the outline. Each Liberty view is
# loaded into the timer with the LEF's pins, every pin must be timed, and each
# corner must be faster than the one before it. The inputs that the Interface
# specification has the engine ignore are read by no register and have no arcs.
VIEWS_CHECK = python3 scripts/check_views.py --macro $(ENGINE) \
    --edge west:M6 'act_*' 'wgt_*' 'cmd_*' rst_n --edge east:M4,M6 'res_*' \
    --edge south:M3,M5 'apb_*' pclk presetn 'scan_*' --edge north:M5 clk --corner clk:northeast:15 \
    --supply VDD:M9 VSS:M9 --open-supply M9 --blocked M1 M2 M3 M4 M5 M6 M7 M8 --clock clk:$(CLOCK_PERIOD_PS) pclk:5000 \
    --group load 'act_*' 'wgt_*' --group command 'cmd_*' --group result 'res_*' --group apb 'apb_*' \
    --group test 'scan_*' --group reset rst_n presetn \
    --unread 'cmd_data[63:14]' 'wgt_tdata[127:112]' 'apb_paddr[1:0]' 'apb_pstrb[3:1]' 'apb_pwdata[31:7]' \
    --show 'res_tdata[0]' 'act_tdata[0]' cmd_valid apb_psel

.PHONY: engine-views-check engine-views-check-fails
engine-views-check: $(ENGINE_VIEWS)/$(ENGINE).lef
	$(VIEWS_CHECK) --lef $< --liberty $(foreach corner,ss tt ff,$(corner)=$(ENGINE_VIEWS)/$(ENGINE)_$(corner).lib) \
		--work $(ENGINE_VIEWS)/check

# A LEF with one result pin moved to the west edge, a LEF without its M7
# obstruction, a LEF with M9 blocked over the whole outline and a fast view
# that is a copy of the slow one must each fail.
engine-views-check-fails: $(ENGINE_VIEWS)/$(ENGINE).lef $(SELFTEST)/views/blocked.lef
	mkdir -p $(SELFTEST)/views
	awk '/PIN res_tdata\[0\]/ { inside = 1 } inside && /^ *RECT/ { sub(/RECT +[0-9.]+/, "RECT 0"); inside = 0 } { print }' \
		$< > $(SELFTEST)/views/moved.lef
	$(call expect_failure,views_moved_pin,FAIL lef pins,$(VIEWS_CHECK) --lef $(SELFTEST)/views/moved.lef \
		--work $(SELFTEST)/views/moved)
	awk '/LAYER M7 ;/ && obstruction { getline; next } /^ *OBS/ { obstruction = 1 } { print }' \
		$< > $(SELFTEST)/views/open.lef
	$(call expect_failure,views_open_layer,FAIL lef obstructions,$(VIEWS_CHECK) --lef $(SELFTEST)/views/open.lef \
		--work $(SELFTEST)/views/open)
	$(call expect_failure,views_blocked_supply,FAIL lef supply open,$(VIEWS_CHECK) --lef $(SELFTEST)/views/blocked.lef \
		--work $(SELFTEST)/views/blocked)
	$(call expect_failure,views_slow_fast,FAIL liberty order,$(VIEWS_CHECK) --lef $< \
		--liberty ss=$(ENGINE_VIEWS)/$(ENGINE)_ss.lib ff=$(ENGINE_VIEWS)/$(ENGINE)_ss.lib \
		--work $(SELFTEST)/views/order)
	$(call expect_failure,views_nothing_blocked,argument --blocked: expected at least one argument,$(VIEWS_CHECK) --lef $< \
		--blocked --work $(SELFTEST)/views/nothing)

$(SELFTEST)/views/blocked.lef: $(ENGINE_VIEWS)/$(ENGINE).lef
	mkdir -p $(dir $@)
	awk '/^ *SIZE/ { width = $$2; height = $$4 } /^ *OBS/ { inside = 1 } \
		inside && /^ *END *$$/ { print "    LAYER M9 ;"; print "     RECT  0 0 " width " " height " ;"; inside = 0 } \
		{ print }' $< > $@

# BUMP TRIAL
# The router reads the engine's LEF and draws a pad on the Pad layer at every
# bump site of both rails. The M9 straps of the two rails alternate every
# 2.5 um, so each pad lies over straps of both rails, and its V9 cuts land on
# its own rail's straps alone. Each pad must meet no obstruction on M9 or the
# Pad layer and lie over straps of its own rail. The sites are those of the
# top's supply analysis, VDD at (25 + 50i, 25 + 50j) um and VSS 25 um north of
# them.
BUMP_PAD_UM := 16
BUMP_PITCH_UM := 50
BUMP_ORIGINS := VDD 25 25 VSS 25 50
bump_trial = BUMP_LEFS="$(firstword $(ASAP7_LEFS)) $(1)" BUMP_MACRO=$(ENGINE) BUMP_LAYER=M9 BUMP_PAD_LAYER=Pad BUMP_PAD=$(BUMP_PAD_UM) \
    BUMP_PITCH=$(BUMP_PITCH_UM) BUMP_ORIGINS="$(BUMP_ORIGINS)" $(LAYOUT_RUN) flow/mac_engine/bump_trial.tcl

.PHONY: engine-bump-trial engine-bump-trial-fails
engine-bump-trial: $(ENGINE_VIEWS)/$(ENGINE).lef
	$(call bump_trial,$<) > $(ENGINE_VIEWS)/bump_trial.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|bump)' $(ENGINE_VIEWS)/bump_trial.log || tail -20 $(ENGINE_VIEWS)/bump_trial.log; \
	exit $$status

# The LEF with M9 blocked over the whole outline must fail.
engine-bump-trial-fails: $(SELFTEST)/views/blocked.lef
	$(call expect_failure,bump_blocked,FAIL bump VDD obstructions,$(call bump_trial,$<))

# HAND-OFF FOLDER
# $(call handoff_file,LEVEL,NAME,SOURCE,MADE_FROM) copies one view and notes
# its source for the MANIFEST. MADE_FROM may hold no comma or double quote.
define handoff_file
	cp $(3) $(HANDOFF)/$(1)/$(2)
	printf '%s\t%s\t%s\n' "$(1)/$(2)" "$(3)" "$(4)" >> $(HANDOFF)/sources.tsv
endef

# A view that is not listed and a listed one that is empty must each fail.
.PHONY: handoff-manifest-fails
handoff-manifest-fails:
	rm -rf $(SELFTEST)/manifest
	mkdir -p $(SELFTEST)/manifest/level
	echo view > $(SELFTEST)/manifest/level/listed.v
	echo view > $(SELFTEST)/manifest/level/unlisted.v
	printf 'level/listed.v\tsource.v\ttest\n' > $(SELFTEST)/manifest/sources.tsv
	$(call expect_failure,manifest_unlisted,FAIL manifest,python3 scripts/handoff_manifest.py $(SELFTEST)/manifest)
	rm $(SELFTEST)/manifest/level/unlisted.v
	: > $(SELFTEST)/manifest/level/listed.v
	$(call expect_failure,manifest_empty,FAIL manifest,python3 scripts/handoff_manifest.py $(SELFTEST)/manifest)

# INTEGRATION FIGURES
# Clock insertion from the clock pins and the port budgets, flat across the
# hierarchy: the top's netlist with the tile's netlist in its eight places and
# each level's SPEF. Setup is judged at SS and hold at FF, one session each.
FIGURES_BUILD ?= build/handoff_figures
FIGURES_TOP_NETLIST ?= $(HANDOFF_ENGINE_LAYOUT).v
FIGURES_TILE_NETLIST ?= $(HANDOFF_TILE_FINAL)/$(TILE).v
FIGURES_TOP_SPEF_slow ?= $(HANDOFF_ENGINE_LAYOUT)_slow.spef
FIGURES_TOP_SPEF_fast ?= $(HANDOFF_ENGINE_LAYOUT)_fast.spef
FIGURES_TILE_SPEF_slow ?= $(HANDOFF_TILE_FINAL)/$(TILE)_slow.spef
FIGURES_TILE_SPEF_fast ?= $(HANDOFF_TILE_FINAL)/$(TILE)_fast.spef
FIGURES_LIBS_slow = $(HANDOFF_LIBS_ss)
FIGURES_LIBS_fast = $(HANDOFF_LIBS_ff)
FIGURES_INSERTION_LIMIT ?= $(CLOCK_INSERTION_LIMIT_PS)
FIGURES_GROUPS := load {act_* wgt_*} command {cmd_*} result {res_*} apb {apb_*}

# $(call figures_run,CORNER,LIBS,INSERTION_LIMIT)
figures_run = FIGURES_CORNER=$(1) FIGURES_LIBS="$(2)" FIGURES_TOP=$(ENGINE) FIGURES_TILE=$(TILE) \
    FIGURES_NETLISTS="$(FIGURES_TILE_NETLIST) $(FIGURES_TOP_NETLIST)" FIGURES_TOP_SPEF=$(FIGURES_TOP_SPEF_$(1)) \
    FIGURES_TILE_SPEF=$(FIGURES_TILE_SPEF_$(1)) FIGURES_SDC=$(ENGINE_SDC) FIGURES_CLOCKS="clk pclk" \
    FIGURES_LIMITED_CLOCK=clk FIGURES_INSERTION_LIMIT=$(3) FIGURES_GROUPS="$(FIGURES_GROUPS)" \
    $(LAYOUT_RUN) scripts/clock_insertion.tcl

.PHONY: integration-figures integration-figures-fails
integration-figures:
	$(MAKE) --no-print-directory -k integration-figures-slow integration-figures-fast

integration-figures-%:
	mkdir -p $(FIGURES_BUILD)
	$(call figures_run,$*,$(FIGURES_LIBS_$*),$(FIGURES_INSERTION_LIMIT)) > $(FIGURES_BUILD)/$*.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|figure|insertion|runtime)' $(FIGURES_BUILD)/$*.log || tail -20 $(FIGURES_BUILD)/$*.log; \
	exit $$status

# Without the SLVT flops' library the top's pclk flops are linked as empty
# boxes, and with a limit of 300 ps the insertion at SS is over it. Both must
# fail.
FIGURES_LIBS_unlinked = $(filter-out $(subst _LVT_,_SLVT_,$(firstword $(ASAP7_SS_LIBS))),$(FIGURES_LIBS_slow))
FIGURES_UNLINKED_RUN = $(call figures_run,slow,$(FIGURES_LIBS_unlinked),$(FIGURES_INSERTION_LIMIT))

integration-figures-fails:
	$(call expect_failure,figures_unlinked,FAIL integration figures,$(FIGURES_UNLINKED_RUN))
	$(call expect_failure,figures_insertion,FAIL insertion,$(call figures_run,slow,$(FIGURES_LIBS_slow),300))

# SELF-TESTS
.PHONY: handoff-selftest
handoff-selftest: engine-views-check-fails engine-bump-trial-fails integration-figures-fails handoff-manifest-fails

# SPARE CELL LISTS
# Read from each level's routed database, for changes made in metal alone.
SPARE_LISTS := $(HANDOFF_TILE_BUILD)/spares.csv $(HANDOFF_ENGINE_BUILD)/spares.csv

.PHONY: spare-lists
spare-lists: $(SPARE_LISTS)
	wc -l $(SPARE_LISTS)

$(HANDOFF_TILE_BUILD)/spares.csv: $(HANDOFF_TILE_FINAL)/mac_tile.odb flow/common/spare_list.tcl
	$(call spare_list,$<)

$(HANDOFF_ENGINE_BUILD)/spares.csv: $(HANDOFF_ENGINE_LAYOUT).odb flow/common/spare_list.tcl
	$(call spare_list,$<)

# $(call spare_list,DATABASE)
define spare_list
	SPARE_DB=$(1) SPARE_LIST=$@.tmp $(LAYOUT_RUN) flow/common/spare_list.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.tmp $@
endef

# A tile whose spare NAND has lost its dont_touch must fail.
.PHONY: spare-list-fails
spare-list-fails: $(HANDOFF_TILE_FINAL)/mac_tile.odb
	mkdir -p $(SELFTEST)/spares
	SPARE_DB=$< SPARE_BAD_DB=$(SELFTEST)/spares/loose.odb $(LAYOUT_RUN) tests/scripts/spare_touch.tcl \
		> $(SELFTEST)/spares/loose.log 2>&1 || { tail -20 $(SELFTEST)/spares/loose.log; exit 1; }
	$(call expect_failure,spare_list_loose,FAIL spare list: not dont_touch: spare_core_0_nand2_0,\
		SPARE_DB=$(SELFTEST)/spares/loose.odb SPARE_LIST=$(SELFTEST)/spares/loose.csv $(LAYOUT_RUN) flow/common/spare_list.tcl)
