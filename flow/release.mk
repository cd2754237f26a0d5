# SIGN-OFF OF EVERY LEVEL
# From a clean checkout: the tile to GDS and its sign-off by both grades'
# configurations, an ECO round and a second sign-off when the first leaves
# violations, the tile's views, the top to GDS on those views and its
# sign-off with an ECO round in the same way, the ECO judgement's agreement
# check failing on the constraints read before the parasitics at both levels,
# the engine floorplan's limits,
# then the equivalence of the routed netlists, the project's own checks and
# their bad inputs at the grade's period, the bench and model of revision 3,
# the crossing check at RTL and gate level, the idle power, the broadcast
# figures, the worst paths, the pictures and the hand-off views.
# Each step runs even when an earlier one failed, and the last line counts
# them.
SIGNOFF_STEPS := tile-final tile-closed tile-views engine-final engine-closed tile-eco-order-fails engine-eco-order-fails \
    engine-floorplan-limits \
    tile-equivalence engine-equivalence checks checks-selftest model-test bench clear-bench clear-bench-fails crossing-check crossing-check-fails \
    crossing-check-gates crossing-check-gates-fails crossing-check-gates-pass-done-fails idle-power idle-power-fails \
    broadcast-report worst-paths tile-picture engine-picture engine-picture-mesh handoff engine-bump-trial

# Every command and Python module that the steps use is checked before the
# first step, and pytest is installed as CI installs it.
RELEASE_COMMANDS := make python3 verilator signoff openroad sta klayout patch md5sum \
    $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIM_TOOL) $(EQUIV_TOOL)

.PHONY: signoff release-tools
signoff: release-tools
	bash scripts/ci_steps.sh $(SIGNOFF_STEPS)

release-tools:
	python3 -m pytest --version > /dev/null 2>&1 || python3 -m pip install --quiet pytest
	@for command in $(RELEASE_COMMANDS); do \
		command -v $$command > /dev/null || { echo "release-tools: missing $$command"; exit 1; }; \
	done
	@python3 -c "import pytest, tomllib" || { echo "release-tools: missing a Python module"; exit 1; }
	@echo "release-tools: $(words $(RELEASE_COMMANDS)) commands and pytest found"

# Both levels are judged with the release bars, so an open item fails, and
# their figures are compared with runs/signoff.csv. The sign-off command
# refuses to write that record in such a run: renew it with a run of its own
# (make tile-signoff TILE_SIGNOFF_ARGS=--record, and the same for the
# engine). The ECO stage reads the last sign-off run's parasitics. A round
# that changed the layout is judged again, and otherwise the first run's
# verdict stands.
SIGNOFF_RUN_ARGS := --release
verdict = python3 -c "import json, sys; verdicts = [json.load(open(run + '/report.json')).get('verdict') \
    for run in sys.argv[1:]]; print('verdicts:', ' '.join(verdicts)); sys.exit(verdicts != ['PASS'] * len(verdicts))" $(1)

.PHONY: tile-closed engine-closed
tile-closed:
	-$(MAKE) tile-signoff TILE_SIGNOFF_ARGS="$(SIGNOFF_RUN_ARGS)"
	$(MAKE) tile-eco
	if grep -q "^after:" $(TILE_ECO)/eco.txt; then \
		$(MAKE) tile-signoff TILE_SIGNOFF_ARGS="$(SIGNOFF_RUN_ARGS)"; \
	else \
		$(call verdict,$(TILE_SIGNOFF) $(TILE_SIGNOFF_SPEC)); \
	fi

engine-closed:
	-$(MAKE) engine-signoff ENGINE_SIGNOFF_ARGS="$(SIGNOFF_RUN_ARGS)"
	$(MAKE) engine-eco
	if grep -q "^after:" $(ENGINE_ECO)/eco.txt; then \
		$(MAKE) engine-signoff ENGINE_SIGNOFF_ARGS="$(SIGNOFF_RUN_ARGS)"; \
	else \
		$(call verdict,$(ENGINE_SIGNOFF) $(ENGINE_SIGNOFF_SPEC)); \
	fi

# GRADE CONSTRAINTS
# The constraints take the grade's period from CLOCK_PERIOD_PS. For each grade
# and mode the hand-off has a short SDC that sets it and reads the level's own.
# $(call grade_sdc,LEVEL,MODE,PERIOD_PS)
define grade_sdc
	mkdir -p $(HANDOFF)_grades
	printf 'set ::env(CLOCK_PERIOD_PS) %s\nsource [file join [file dirname [info script]] %s.sdc]\n' $(3) $(2) \
		> $(HANDOFF)_grades/$(2)_$(3).sdc
	$(call handoff_file,$(1),$(2)_$(3).sdc,$(HANDOFF)_grades/$(2)_$(3).sdc,sets the clk period of the $(3) ps grade and reads $(2).sdc)

endef

# HAND-OFF VIEWS
# GDS, LEF, Liberty by corner, netlist, SPEF by corner and SDC by mode of both
# levels, gathered under fixed names with a MANIFEST of their sources.
HANDOFF ?= build/handoff
HANDOFF_ENGINE_WHAT = routed top

.PHONY: handoff
handoff: engine-views-check $(SPARE_LISTS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/$(TILE) $(HANDOFF)/$(ENGINE)
	$(call handoff_file,$(TILE),$(TILE).gds,$(HANDOFF_TILE_FINAL)/$(TILE).gds,routed tile with the kit's cells merged in)
	$(call handoff_file,$(TILE),$(TILE).lef,$(HANDOFF_TILE_VIEWS)/$(TILE).lef,abstract of final/$(TILE).odb)
	$(call handoff_file,$(TILE),$(TILE)_ss.lib,$(HANDOFF_TILE_VIEWS)/$(TILE)_ss.lib,final/$(TILE).odb and $(TILE)_slow.spef timed with the SS cells under $(TILE)_views.sdc)
	$(call handoff_file,$(TILE),$(TILE)_tt.lib,$(HANDOFF_TILE_VIEWS)/$(TILE)_tt.lib,final/$(TILE).odb and $(TILE)_slow.spef timed with the TT cells under $(TILE)_views.sdc)
	$(call handoff_file,$(TILE),$(TILE)_ff.lib,$(HANDOFF_TILE_VIEWS)/$(TILE)_ff.lib,final/$(TILE).odb and $(TILE)_fast.spef timed with the FF cells under $(TILE)_views.sdc)
	$(call handoff_file,$(TILE),$(TILE).v,$(HANDOFF_TILE_FINAL)/$(TILE).v,routed tile)
	$(call handoff_file,$(TILE),$(TILE)_slow.spef,$(HANDOFF_TILE_FINAL)/$(TILE)_slow.spef,routed tile extracted for the slow corner)
	$(call handoff_file,$(TILE),$(TILE)_fast.spef,$(HANDOFF_TILE_FINAL)/$(TILE)_fast.spef,routed tile extracted for the fast corner)
	$(call handoff_file,$(TILE),$(TILE).sdc,constraints/$(TILE).sdc,function mode constraints which source the sign-off command's sdc.tcl)
	$(call handoff_file,$(TILE),$(TILE)_shift.sdc,constraints/$(TILE)_shift.sdc,shift mode constraints which source the sign-off command's sdc.tcl)
	$(call handoff_file,$(ENGINE),$(ENGINE).gds,$(HANDOFF_ENGINE_LAYOUT).gds,$(HANDOFF_ENGINE_WHAT) with the tile's GDS merged in and the SRAMs as empty cells)
	$(call handoff_file,$(ENGINE),$(ENGINE).lef,$(ENGINE_VIEWS)/$(ENGINE).lef,abstract of the $(HANDOFF_ENGINE_WHAT))
	$(call handoff_file,$(ENGINE),$(ENGINE)_ss.lib,$(ENGINE_VIEWS)/$(ENGINE)_ss.lib,the $(HANDOFF_ENGINE_WHAT) and its slow SPEF timed with the SS cells and mac_tile_slow.lib and the SRAMs' typical view under $(ENGINE)_views.sdc)
	$(call handoff_file,$(ENGINE),$(ENGINE)_tt.lib,$(ENGINE_VIEWS)/$(ENGINE)_tt.lib,the $(HANDOFF_ENGINE_WHAT) and its slow SPEF timed with the TT cells and mac_tile_typical.lib and the SRAMs' typical view under $(ENGINE)_views.sdc)
	$(call handoff_file,$(ENGINE),$(ENGINE)_ff.lib,$(ENGINE_VIEWS)/$(ENGINE)_ff.lib,the $(HANDOFF_ENGINE_WHAT) and its fast SPEF timed with the FF cells and mac_tile_fast.lib and the SRAMs' typical view under $(ENGINE)_views.sdc)
	$(call handoff_file,$(ENGINE),$(ENGINE).v,$(HANDOFF_ENGINE_LAYOUT).v,$(HANDOFF_ENGINE_WHAT) with the tiles and SRAMs as instances)
	$(call handoff_file,$(ENGINE),$(ENGINE)_slow.spef,$(HANDOFF_ENGINE_LAYOUT)_slow.spef,$(HANDOFF_ENGINE_WHAT) extracted for the slow corner without the tiles' insides)
	$(call handoff_file,$(ENGINE),$(ENGINE)_fast.spef,$(HANDOFF_ENGINE_LAYOUT)_fast.spef,$(HANDOFF_ENGINE_WHAT) extracted for the fast corner without the tiles' insides)
	$(call handoff_file,$(ENGINE),$(ENGINE).sdc,constraints/$(ENGINE).sdc,function mode constraints which source the sign-off command's sdc.tcl)
	$(call handoff_file,$(ENGINE),$(ENGINE)_shift.sdc,constraints/$(ENGINE)_shift.sdc,shift mode constraints which source the sign-off command's sdc.tcl)
	$(call handoff_file,$(TILE),$(TILE)_spares.csv,$(HANDOFF_TILE_BUILD)/spares.csv,spare cells of final/$(TILE).odb)
	$(call handoff_file,$(ENGINE),$(ENGINE)_spares.csv,$(HANDOFF_ENGINE_BUILD)/spares.csv,spare cells of the $(HANDOFF_ENGINE_WHAT))
	$(foreach level,$(TILE) $(ENGINE),$(foreach mode,$(level) $(level)_shift,$(foreach grade,937.5 833.3, \
		$(call grade_sdc,$(level),$(mode),$(grade)))))
	python3 scripts/handoff_manifest.py $(HANDOFF)
	ls -l $(HANDOFF)/*
