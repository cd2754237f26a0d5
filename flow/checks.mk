# PROJECT CHECKS
CHECKS_BUILD := build/checks
CHECK_TIMER ?= $(LAYOUT_RUN)

# The newest result of a level: the hand-off or routed one, else the placed one.
check_newest = $(firstword $(wildcard $(1)) $(2))

# The top that the checks read: the hand-off layout.
CHECK_TOP_FINAL ?= $(ENGINE_FINAL)

CHECK_TILE_NETLIST = $(call check_newest,$(TILE_FINAL)/$(TILE).v,$(TILE_PLACED_NETLIST))
CHECK_TILE_DEF = $(call check_newest,$(TILE_FINAL_DEF),$(TILE_PLACED_DEF))
CHECK_TOP_NETLIST = $(call check_newest,$(CHECK_TOP_FINAL)/$(ENGINE).v,$(ENGINE_RESULTS)/3_place.v)
CHECK_TOP_DEF = $(call check_newest,$(CHECK_TOP_FINAL)/$(ENGINE).def,$(ENGINE_PLACED_DEF))

.PHONY: checks
checks: check-flat-timing check-clock-insertion check-vt-mix check-utilization check-channels check-floorplan \
    check-scan-shift-tile check-scan-shift-top check-latency-gates ir-hierarchy

# Each check's bad inputs, which must fail.
.PHONY: checks-selftest
checks-selftest: check-scripts-selftest check-latency-gates-broken broadcast-report-broken handoff-selftest \
    worst-paths-selftest check-floorplan-spares-broken spare-list-fails ir-hierarchy-fails

# FLAT TIMING
# Routed netlists and each corner's SPEF of both levels. The tiles are linked
# in from their own netlist, with their SPEF read under each instance.
FLAT_TILE_NETLIST ?= $(TILE_FINAL)/$(TILE).v
FLAT_TOP_NETLIST ?= $(CHECK_TOP_FINAL)/$(ENGINE).v
FLAT_TILE_SPEF_slow ?= $(TILE_FINAL)/$(TILE)_slow.spef
FLAT_TILE_SPEF_fast ?= $(TILE_FINAL)/$(TILE)_fast.spef
FLAT_TOP_SPEF_slow ?= $(CHECK_TOP_FINAL)/$(ENGINE)_slow.spef
FLAT_TOP_SPEF_fast ?= $(CHECK_TOP_FINAL)/$(ENGINE)_fast.spef
# Repair may pick SLVT flops, so their library is read too.
FLAT_LIBS_slow = $(ASAP7_SS_LIBS) $(subst _LVT_,_SLVT_,$(firstword $(ASAP7_SS_LIBS))) $(ENGINE_SRAM_LIBS)
FLAT_LIBS_fast = $(ENGINE_FF_LIBS) $(subst _LVT_,_SLVT_,$(firstword $(ENGINE_FF_LIBS))) $(ENGINE_SRAM_LIBS)
FLAT_SDC_func = constraints/$(ENGINE).sdc
FLAT_SDC_shift = constraints/$(ENGINE)_shift.sdc
FLAT_DRY_RUN ?= 0

CLOCK_INSERTION_LIMIT_PS := 595
CLOCK_SKEW_LIMIT_PS := 100

# $(call flat_timing,MODE,CORNER,REPORTS,LOG)
define flat_timing
	mkdir -p $(dir $(4))
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS="$(3)" FLAT_LIBS="$(FLAT_LIBS_$(2))" \
	FLAT_NETLISTS="$(FLAT_TILE_NETLIST) $(FLAT_TOP_NETLIST)" FLAT_TOP=$(ENGINE) FLAT_TILE=$(TILE) \
	FLAT_TOP_SPEF="$(FLAT_TOP_SPEF_$(2))" FLAT_TILE_SPEF="$(FLAT_TILE_SPEF_$(2))" FLAT_SDC=$(FLAT_SDC_$(1)) \
	FLAT_DRY_RUN=$(FLAT_DRY_RUN) FLAT_CLOCK=clk FLAT_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT_PS) \
	FLAT_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT_PS) $(CHECK_TIMER) scripts/flat_timing.tcl > $(4) 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|no parasitics|dry run|runtime)' $(4) || tail -20 $(4); exit $$status
endef

# One session for each mode and corner. Make goes on with the others when one
# fails, so that every figure is printed.
FLAT_SESSIONS := func-slow func-fast shift-slow shift-fast

.PHONY: check-flat-timing check-clock-insertion check-flat-timing-estimate
check-flat-timing:
	$(MAKE) --no-print-directory -k $(addprefix check-flat-timing-,$(FLAT_SESSIONS))

check-flat-timing-%:
	$(call flat_timing,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),timing,$(CHECKS_BUILD)/flat/$*.log)

check-clock-insertion:
	$(call flat_timing,func,slow,clock,$(CHECKS_BUILD)/flat/clock.log)

# Before routing: the newest netlists, no parasitics, and every figure an
# estimate. The limits still apply.
check-flat-timing-estimate:
	$(MAKE) --no-print-directory -k check-flat-timing check-clock-insertion FLAT_DRY_RUN=1 \
		FLAT_TILE_NETLIST=$(CHECK_TILE_NETLIST) \
		FLAT_TOP_NETLIST=$(call check_newest,$(CHECK_TOP_NETLIST),$(ENGINE_NETLIST)) \
		FLAT_TILE_SPEF_slow= FLAT_TILE_SPEF_fast= FLAT_TOP_SPEF_slow= FLAT_TOP_SPEF_fast=

# VT MIX, UTILIZATION AND CHANNELS
.PHONY: check-vt-mix check-utilization check-channels
check-vt-mix:
	python3 scripts/vt_mix.py $(TILE)=$(call check_newest,$(CHECK_TILE_DEF),$(TILE_NETLIST)) \
		$(ENGINE)=$(call check_newest,$(CHECK_TOP_DEF),$(ENGINE_NETLIST))

check-utilization:
	python3 scripts/utilization.py --netlist $(TILE_NETLIST) --def $(CHECK_TILE_DEF) --lef $(ASAP7_LEFS)

check-channels:
	python3 scripts/channels.py --def $(CHECK_TOP_DEF) --lef $(ENGINE_TILE_LEF)

# FLOORPLAN AND SPARES
# Both hand-off layouts, spare clusters included.
.PHONY: check-floorplan check-floorplan-spares-broken
CHECK_FLOORPLAN_TOP_ARGS ?=

check-floorplan:
	python3 scripts/check_floorplan.py tile --def $(CHECK_TILE_DEF) --config $(TILE_CONFIG) --lef $(ASAP7_LEFS)
	python3 scripts/check_floorplan.py top --def $(CHECK_TOP_DEF) --config $(ENGINE_CONFIG) --lef $(ENGINE_CHECK_LEFS) \
		$(CHECK_FLOORPLAN_TOP_ARGS)

# The top's layout with the spine's spare clusters taken out, and the tile's
# without the first cluster's first tie-low cell, must each fail. The top is
# the one before any metal-only change, whose spares are all unused.
spares_without = awk '/^ *- $(1)/ { skip = 1 } skip { if (/;/) skip = 0; next } { print }'
CHECK_SPARES_TOP_DEF = $(call check_newest,$(ENGINE_FINAL_DEF),$(ENGINE_PLACED_DEF))

check-floorplan-spares-broken:
	mkdir -p $(SELFTEST)
	$(call spares_without,spare_spine_) $(CHECK_SPARES_TOP_DEF) > $(SELFTEST)/no_spine_spares.def
	$(call expect_failure,spares_spine,FAIL spares: region spine has no complete cluster,\
		python3 scripts/check_floorplan.py top --def $(SELFTEST)/no_spine_spares.def --config $(ENGINE_CONFIG) \
		--lef $(ENGINE_CHECK_LEFS))
	$(call spares_without,spare_core_0_tielow_0 ) $(CHECK_TILE_DEF) > $(SELFTEST)/no_tie.def
	$(call expect_failure,spares_tie,FAIL spares: input .* of spare_core_0_.* is not on a TIELO cell,\
		python3 scripts/check_floorplan.py tile --def $(SELFTEST)/no_tie.def --config $(TILE_CONFIG) --lef $(ASAP7_LEFS))

# WORST PATHS
# The sign-off run folders of both levels and the flat logs of function mode.
WORST_PATHS_TILE ?= $(TILE_SIGNOFF)
WORST_PATHS_TOP ?= $(ENGINE_SIGNOFF)
WORST_PATHS_FLAT ?= $(CHECKS_BUILD)/flat/func-slow.log $(CHECKS_BUILD)/flat/func-fast.log

.PHONY: worst-paths
worst-paths:
	python3 scripts/worst_paths.py --tile-cell $(TILE) tile=$(WORST_PATHS_TILE) top=$(WORST_PATHS_TOP) \
		--flat $(WORST_PATHS_FLAT)

# SCAN SHIFT
# SCAN_SIMULATE names a simulator command with {files} and {top} in it. When
# it is empty, the script compiles with Icarus.
SCAN_SHIFT_SRAM_MODELS := sim/fakeram_256x128.v sim/fakeram7_256x32.v
# Repair may pick SLVT flops, so their library is read too.
SCAN_SHIFT_LIBS = $(ASAP7_SS_LIBS) $(subst _LVT_,_SLVT_,$(firstword $(ASAP7_SS_LIBS)))
SCAN_SIMULATE ?=

.PHONY: check-scan-shift-tile check-scan-shift-top
check-scan-shift-tile:
	python3 scripts/scan_shift.py --netlist $(CHECK_TILE_NETLIST) --top $(TILE) --chains 2 \
		--lib $(SCAN_SHIFT_LIBS) --clocks clk --hold-high scan_en --work $(CHECKS_BUILD)/scan_tile \
		--simulate "$(SCAN_SIMULATE)"

check-scan-shift-top:
	python3 scripts/scan_shift.py --netlist $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) --top $(ENGINE) \
		--chains 17 --lib $(SCAN_SHIFT_LIBS) --models $(SCAN_SHIFT_SRAM_MODELS) --clocks clk pclk \
		--hold-high scan_en scan_mode --work $(CHECKS_BUILD)/scan_top --simulate "$(SCAN_SIMULATE)"

# SELF-TESTS
# Every check must fail on a bad input, with its own FAIL line and not by
# crashing. The scan script must also pass the good netlist.
SELFTEST := $(CHECKS_BUILD)/selftest

# $(call expect_failure,NAME,LINE,COMMAND)
define expect_failure
	@mkdir -p $(SELFTEST)
	@if $(3) > $(SELFTEST)/$(1).log 2>&1; then \
		cat $(SELFTEST)/$(1).log; echo "self-test $(1): a bad input passed"; exit 1; fi
	@grep -q '$(2)' $(SELFTEST)/$(1).log || { cat $(SELFTEST)/$(1).log; echo "self-test $(1): no '$(2)' line"; exit 1; }
	@echo "self-test $(1): failed as it should:"; grep '$(2)' $(SELFTEST)/$(1).log | sed 's/^/    /'
endef

SCAN_SMALL := tests/scan/scan_small.v
scan_small = python3 scripts/scan_shift.py --netlist $(1) --top scan_small --chains 2 --lib $(ASAP7_SS_LIBS) \
    --work $(SELFTEST)/scan_$(2)
flat_small = FLAT_MODE=shift FLAT_CORNER=slow FLAT_REPORTS="timing clock" FLAT_LIBS="$(or $(2),$(ASAP7_SS_LIBS))" \
    FLAT_NETLISTS="tests/scripts/flat/tile.v tests/scripts/flat/top.v" FLAT_TOP=flat_top FLAT_TILE=$(TILE) \
    FLAT_SDC=tests/scripts/flat/top.sdc FLAT_DRY_RUN=$(1) FLAT_CLOCK=clk \
    FLAT_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT_PS) FLAT_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT_PS) \
    $(CHECK_TIMER) scripts/flat_timing.tcl

.PHONY: check-scripts-selftest
check-scripts-selftest:
	$(call expect_failure,flat_no_parasitics,FAIL flat timing: no parasitics,$(call flat_small,0))
	$(call expect_failure,clock_insertion,FAIL insertion,$(call flat_small,1))
	$(call expect_failure,flat_no_flops,FAIL flat timing: .* cells have no Liberty view,$(call flat_small,1,$(filter-out %_SEQ_LVT_SS_nldm_220123.lib,$(ASAP7_SS_LIBS))))
	$(call expect_failure,clock_skew,FAIL skew,$(call flat_small,1))
	$(call expect_failure,eco_agreement_off,func fast hold: .* differs (off by 0.60 ps),python3 scripts/eco_agreement.py \
		tests/scripts/eco/signoff.txt tests/scripts/eco/judged_off.txt)
	$(call expect_failure,eco_agreement_short,func fast hold: sign-off 4.53 ps. not judged,python3 scripts/eco_agreement.py \
		tests/scripts/eco/signoff.txt tests/scripts/eco/judged_short.txt)
	$(call expect_failure,eco_agreement_garbled,agreement: unread line,python3 scripts/eco_agreement.py \
		tests/scripts/eco/signoff.txt tests/scripts/eco/judged_garbled.txt)
	$(call expect_failure,signoff_slacks_short,lacks hold_slack_func_FF_ns,python3 scripts/signoff_slacks.py \
		tests/scripts/eco/report_short.json func)
	$(call expect_failure,vt_mix,FAIL vt_mix heavy,python3 scripts/vt_mix.py heavy=tests/scripts/vt_heavy.v)
	$(call expect_failure,vt_mix_unreadable,FAIL vt_mix missing,python3 scripts/vt_mix.py missing=$(SELFTEST)/none.v)
	$(call expect_failure,utilization,FAIL utilization,python3 scripts/utilization.py \
		--netlist tests/scripts/util_tile.v --def tests/scripts/util_tile.def --lef $(ASAP7_LEFS))
	$(call expect_failure,square,FAIL square,python3 scripts/utilization.py \
		--netlist tests/scripts/util_tile.v --def tests/scripts/util_tile.def --lef $(ASAP7_LEFS))
	$(call expect_failure,channels,FAIL channels,python3 scripts/channels.py \
		--def tests/scripts/channels_wide.def --lef tests/scripts/mac_tile_size.lef)
	mkdir -p $(SELFTEST)
	@$(call scan_small,$(SCAN_SMALL),good) > $(SELFTEST)/scan_good.log 2>&1; status=$$?; \
		echo "self-test scan_good: the good netlist must pass:"; sed 's/^/    /' $(SELFTEST)/scan_good.log; exit $$status
	sed "/u_flop_1 /s/\.SI(chain_0_1)/.SI()/" $(SCAN_SMALL) > $(SELFTEST)/scan_cut.v
	$(call expect_failure,scan_cut,FAIL scan_shift,$(call scan_small,$(SELFTEST)/scan_cut.v,cut))
	sed "/u_flop_2 /s/\.D(d)\(.*\)\.SI(chain_0_2_inverted)/.D(chain_0_2_inverted)\1.SI(d)/" $(SCAN_SMALL) \
		> $(SELFTEST)/scan_swapped.v
	$(call expect_failure,scan_swapped,FAIL scan_shift,$(call scan_small,$(SELFTEST)/scan_swapped.v,swapped))
	sed "/u_flop_4 /s/\.SE(scan_en)/.SE(1'b0)/" $(SCAN_SMALL) > $(SELFTEST)/scan_enable.v
	$(call expect_failure,scan_enable,FAIL scan_shift,$(call scan_small,$(SELFTEST)/scan_enable.v,enable))
	$(call expect_failure,scan_capture_early,clock edges within 3.75 ns of a scan_en change,\
		$(call scan_small,$(SCAN_SMALL),capture_early) --capture-delay-ns 1)
	$(call expect_failure,scan_shift_early,clock edges within 3.75 ns of a scan_en change,\
		$(call scan_small,$(SCAN_SMALL),shift_early) --shift-delay-ns 1)

# The tile's own routed netlist with one chain cut must fail as well.
.PHONY: check-scan-shift-broken
check-scan-shift-broken:
	mkdir -p $(SELFTEST)
	awk '/\.SI\(/ && ++count == 1000 { sub(/\.SI\([^)]*\)/, ".SI()") } { print }' $(CHECK_TILE_NETLIST) \
		> $(SELFTEST)/tile_cut.v
	$(call expect_failure,scan_tile_cut,FAIL scan_shift,python3 scripts/scan_shift.py \
		--netlist $(SELFTEST)/tile_cut.v --top $(TILE) --chains 2 --lib $(ASAP7_SS_LIBS) \
		--hold-high scan_en --work $(SELFTEST)/scan_tile_cut)

# A cut or garbled report, a missing one and a flat log without the path in
# full must each fail. The tile's own reports must pass.
WORST_PATHS_BAD := $(SELFTEST)/worst_paths
worst_paths_tile = python3 scripts/worst_paths.py --tile-cell $(TILE) tile=$(WORST_PATHS_BAD)/$(1)

.PHONY: worst-paths-selftest
worst-paths-selftest:
	rm -rf $(WORST_PATHS_BAD)
	for case in good warned cut garbled unknown missing; do \
		mkdir -p $(WORST_PATHS_BAD)/$$case/timing/func/SS $(WORST_PATHS_BAD)/$$case/timing/func/FF; \
		cp $(WORST_PATHS_TILE)/timing/func/SS/setup.rpt $(WORST_PATHS_BAD)/$$case/timing/func/SS/ || exit 1; \
		cp $(WORST_PATHS_TILE)/timing/func/FF/hold.rpt $(WORST_PATHS_BAD)/$$case/timing/func/FF/ || exit 1; \
	done
	@$(call worst_paths_tile,good) > $(SELFTEST)/worst_paths_good.log 2>&1; status=$$?; \
		echo "self-test worst_paths_good: the tile's reports must pass:"; \
		grep -E '^(Slack|FAIL)' $(SELFTEST)/worst_paths_good.log | sed 's/^/    /'; exit $$status
	{ echo "[WARNING STA-1010] No common period was found between clocks clk and pclk."; \
		cat $(WORST_PATHS_TILE)/timing/func/SS/setup.rpt; } > $(WORST_PATHS_BAD)/warned/timing/func/SS/setup.rpt
	@$(call worst_paths_tile,warned) > $(SELFTEST)/worst_paths_warned.log 2>&1; status=$$?; \
		echo "self-test worst_paths_warned: the timer's note on clocks without a common period must pass:"; \
		grep -E '^(note|FAIL)' $(SELFTEST)/worst_paths_warned.log | sed 's/^/    /'; exit $$status
	{ echo "[WARNING STA-1011] an unknown message."; \
		cat $(WORST_PATHS_TILE)/timing/func/SS/setup.rpt; } > $(WORST_PATHS_BAD)/unknown/timing/func/SS/setup.rpt
	$(call expect_failure,worst_paths_unknown,FAIL worst_paths tile: .* text outside a path,$(call worst_paths_tile,unknown))
	head -n -3 $(WORST_PATHS_TILE)/timing/func/SS/setup.rpt > $(WORST_PATHS_BAD)/cut/timing/func/SS/setup.rpt
	$(call expect_failure,worst_paths_cut,FAIL worst_paths tile: .* without a slack line,$(call worst_paths_tile,cut))
	sed '0,/ \^ /s// ? /' $(WORST_PATHS_TILE)/timing/func/SS/setup.rpt > $(WORST_PATHS_BAD)/garbled/timing/func/SS/setup.rpt
	$(call expect_failure,worst_paths_garbled,FAIL worst_paths tile: .* cannot parse,$(call worst_paths_tile,garbled))
	rm $(WORST_PATHS_BAD)/missing/timing/func/FF/hold.rpt
	$(call expect_failure,worst_paths_missing,FAIL worst_paths tile: no report,$(call worst_paths_tile,missing))
	echo "PASS setup func slow: WNS 19.5 ps, TNS 0.0 ps, worst path a -> b" > $(WORST_PATHS_BAD)/func-slow.log
	$(call expect_failure,worst_paths_flat,FAIL worst_paths flat: .* 0 sections,python3 scripts/worst_paths.py \
		--flat $(WORST_PATHS_BAD)/func-slow.log $(WORST_PATHS_BAD)/func-slow.log)
