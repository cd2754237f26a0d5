# GATE-LEVEL LATENCY
# The routed top with the routed tile in all eight places, the kit's cell
# models and our SRAM models, one directed pass in each mode. Every tile and
# lane must update its accumulator exactly LATENCY_CYCLES edges after the
# read address of each marked word is registered.
LATENCY_BUILD ?= $(CHECKS_BUILD)/latency
LATENCY_TOP_NETLIST ?= $(call check_newest,$(CHECK_TOP_FINAL)/$(ENGINE).v,$(ENGINE_RESULTS)/6_final.v)
LATENCY_TILE_NETLIST ?= $(TILE_FINAL)/$(TILE).v
LATENCY_CYCLES := 9
LATENCY_CELLS = $(wildcard $(ASAP7)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
LATENCY_SRAM_MODELS := sim/fakeram_256x128.v sim/fakeram7_256x32.v
LATENCY_SIMULATE = $(call simulate,{files},{top},1,)

# $(call latency_gates,NETLISTS,CYCLES,FOLDER)
latency_gates = python3 scripts/latency_gates.py --netlist $(1) --top $(ENGINE) --tile $(TILE) \
    --cells $(LATENCY_CELLS) --models $(LATENCY_SRAM_MODELS) --expect $(2) --work $(3) \
    --simulate "$(LATENCY_SIMULATE)"

.PHONY: check-latency-gates check-latency-gates-broken
check-latency-gates:
	$(call latency_gates,$(LATENCY_TOP_NETLIST) $(LATENCY_TILE_NETLIST),$(LATENCY_CYCLES),$(LATENCY_BUILD))

# Tile 3 with its input registers and their tags bypassed is a cycle early,
# and no other tile may fail. A tile netlist whose accumulator flops lost
# their names gives no probes.
LATENCY_BYPASSED = $(SELFTEST)/latency_bypassed

check-latency-gates-broken:
	mkdir -p $(LATENCY_BYPASSED)
	python3 scripts/bypass_flops.py --tile-netlist $(LATENCY_TILE_NETLIST) --top-netlist $(LATENCY_TOP_NETLIST) \
		--module $(TILE) --instance u_tile_3 --flops '(act_in|wgt_in)\[\d+\]\$$\S*|stage_\w+\[3\]\$$\S*' \
		--out-tile $(LATENCY_BYPASSED)/tile.v --out-top $(LATENCY_BYPASSED)/top.v
	$(call expect_failure,latency_bypassed,FAIL latency tile 3 INT16: 8 cycles,$(call latency_gates,\
		$(LATENCY_BYPASSED)/top.v $(LATENCY_BYPASSED)/tile.v $(LATENCY_TILE_NETLIST),$(LATENCY_CYCLES),$(LATENCY_BYPASSED)))
	@if grep -E '^FAIL latency tile [^3] ' $(SELFTEST)/latency_bypassed.log; then \
		echo "self-test latency_bypassed: a tile that was not bypassed failed"; exit 1; fi
	sed 's/u_lane\.acc\[/u_lane.sum[/' $(LATENCY_TILE_NETLIST) > $(SELFTEST)/latency_renamed.v
	$(call expect_failure,latency_renamed,FAIL latency: accumulator flops found in lanes \[\],$(call latency_gates,\
		$(LATENCY_TOP_NETLIST) $(SELFTEST)/latency_renamed.v,$(LATENCY_CYCLES),$(SELFTEST)/latency_renamed))

# BROADCAST RECORD
# Figures of the weight broadcast and of the mode and clear fan-out: register
# copies in the RTL and both netlists, the buffer trees of the routed
# layouts, and flat slack at both corners.
BROADCAST_BUILD ?= $(CHECKS_BUILD)/broadcast
BROADCAST_TOP_REFERENCE ?= $(ENGINE_BUILD)/equivalence/in/reference.v
BROADCAST_TILE_REFERENCE ?= $(TILE_BUILD)/equivalence/in/reference.v
BROADCAST_TOP_SYNTH ?= $(ENGINE_NETLIST)
BROADCAST_TILE_SYNTH ?= $(TILE_NETLIST)
BROADCAST_TOP_NETLIST ?= $(LATENCY_TOP_NETLIST)
BROADCAST_TILE_NETLIST ?= $(LATENCY_TILE_NETLIST)
BROADCAST_TOP_DB ?= $(call check_newest,$(CHECK_TOP_FINAL)/$(ENGINE).odb,$(ENGINE_RESULTS)/6_final.odb)
BROADCAST_TILE_DB ?= $(TILE_FINAL)/$(TILE).odb
BROADCAST_TOP_SPEF_slow ?= $(call check_newest,$(CHECK_TOP_FINAL)/$(ENGINE)_slow.spef,$(ENGINE_RESULTS)/6_final_slow.spef)
BROADCAST_TOP_SPEF_fast ?= $(call check_newest,$(CHECK_TOP_FINAL)/$(ENGINE)_fast.spef,$(ENGINE_RESULTS)/6_final_fast.spef)
BROADCAST_TILE_SPEF_slow ?= $(TILE_FINAL)/$(TILE)_slow.spef
BROADCAST_TILE_SPEF_fast ?= $(TILE_FINAL)/$(TILE)_fast.spef
BROADCAST_TILE_LIB ?= $(ENGINE_TILE_LIB_SLOW)

# Repair may pick SLVT flops, so their library is read too.
BROADCAST_LIBS_slow = $(ASAP7_SS_LIBS) $(subst _LVT_,_SLVT_,$(firstword $(ASAP7_SS_LIBS))) $(ENGINE_SRAM_LIBS)
BROADCAST_LIBS_fast = $(subst _SS_,_FF_,$(ASAP7_SS_LIBS) $(subst _LVT_,_SLVT_,$(firstword $(ASAP7_SS_LIBS)))) \
    $(ENGINE_SRAM_LIBS)
BROADCAST_STEPS := registers-top registers-tile tree-top tree-tile timing-slow timing-fast

# $(call broadcast_log,STEP,COMMAND)
broadcast_log = mkdir -p $(BROADCAST_BUILD); $(2) > $(BROADCAST_BUILD)/$(1).log 2>&1; status=$$?; \
    grep -E '^(REGISTERS|TREE|GATE|BRANCH|SLACK|PASS|FAIL)' $(BROADCAST_BUILD)/$(1).log \
    || tail -20 $(BROADCAST_BUILD)/$(1).log; exit $$status

.PHONY: broadcast-report broadcast-registers-top broadcast-registers-tile broadcast-tree-top broadcast-tree-tile
broadcast-report:
	@$(MAKE) --no-print-directory -k $(addprefix broadcast-,$(BROADCAST_STEPS)) > /dev/null; status=$$?; \
	grep -h -E '^(REGISTERS|TREE|GATE|BRANCH|SLACK|PASS|FAIL)' \
		$(addprefix $(BROADCAST_BUILD)/,$(addsuffix .log,$(BROADCAST_STEPS))) | tee $(BROADCAST_BUILD)/figures.txt; \
	exit $$status

broadcast-registers-top:
	@$(call broadcast_log,registers-top,python3 scripts/broadcast_registers.py --level $(ENGINE) \
		--reference $(BROADCAST_TOP_REFERENCE) --synthesized $(BROADCAST_TOP_SYNTH) --routed $(BROADCAST_TOP_NETLIST))

broadcast-registers-tile:
	@$(call broadcast_log,registers-tile,python3 scripts/broadcast_registers.py --level $(TILE) \
		--reference $(BROADCAST_TILE_REFERENCE) --synthesized $(BROADCAST_TILE_SYNTH) --routed $(BROADCAST_TILE_NETLIST))

broadcast-tree-top:
	@$(call broadcast_log,tree-top,BROADCAST_DB=$(BROADCAST_TOP_DB) BROADCAST_SPEF=$(BROADCAST_TOP_SPEF_slow) \
		BROADCAST_LIBS="$(BROADCAST_LIBS_slow) $(BROADCAST_TILE_LIB)" $(LAYOUT_RUN) scripts/broadcast_tree.tcl)

broadcast-tree-tile:
	@$(call broadcast_log,tree-tile,BROADCAST_DB=$(BROADCAST_TILE_DB) BROADCAST_SPEF=$(BROADCAST_TILE_SPEF_slow) \
		BROADCAST_LIBS="$(BROADCAST_LIBS_slow)" $(LAYOUT_RUN) scripts/broadcast_tree.tcl)

broadcast-timing-%:
	@$(call broadcast_log,timing-$*,BROADCAST_CORNER=$* BROADCAST_LIBS="$(BROADCAST_LIBS_$*)" \
		BROADCAST_NETLISTS="$(BROADCAST_TILE_NETLIST) $(BROADCAST_TOP_NETLIST)" BROADCAST_TOP=$(ENGINE) \
		BROADCAST_TILE=$(TILE) BROADCAST_TOP_SPEF=$(BROADCAST_TOP_SPEF_$*) BROADCAST_TILE_SPEF=$(BROADCAST_TILE_SPEF_$*) \
		BROADCAST_SDC=constraints/$(ENGINE).sdc $(CHECK_TIMER) scripts/broadcast_timing.tcl)

# A netlist whose weight broadcast register lost its name must fail, not
# report no copies.
.PHONY: broadcast-report-broken
broadcast-report-broken:
	mkdir -p $(SELFTEST)
	sed 's/u_feeder\.feed_wgt\[/u_feeder.feed_weight[/' $(BROADCAST_TOP_NETLIST) > $(SELFTEST)/broadcast_renamed.v
	$(call expect_failure,broadcast_renamed,FAIL broadcast registers,python3 scripts/broadcast_registers.py \
		--level $(ENGINE) --reference $(BROADCAST_TOP_REFERENCE) --synthesized $(BROADCAST_TOP_SYNTH) \
		--routed $(SELFTEST)/broadcast_renamed.v)
	sed 's/\.Q(wgt_in\[15:0\])/.Q(wgt_in[14:0])/' $(BROADCAST_TILE_REFERENCE) > $(SELFTEST)/broadcast_part.v
	$(call expect_failure,broadcast_part,part select of another width,python3 scripts/broadcast_registers.py \
		--level $(TILE) --reference $(SELFTEST)/broadcast_part.v --synthesized $(BROADCAST_TILE_SYNTH) \
		--routed $(BROADCAST_TILE_NETLIST))
