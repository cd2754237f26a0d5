# TILE
TILE := mac_tile
TILE_JSON := designs/$(TILE).json
TILE_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(TILE_JSON)'))['files']))")
TILE_SDC := constraints/$(TILE).sdc
TILE_THREADS ?= $(TOOL_THREADS)

TILE_BUILD := build/$(TILE)
TILE_SYNTH := $(TILE_BUILD)/synth
TILE_WORK := $(CURDIR)/$(TILE_BUILD)/flow
TILE_RESULTS := $(TILE_WORK)/results/asap7/$(TILE)/base
TILE_REPORTS := $(TILE_WORK)/reports/asap7/$(TILE)/base
TILE_NETLIST := $(TILE_SYNTH)/$(TILE).v
TILE_PLACED_DEF := $(TILE_RESULTS)/3_place.def
TILE_PLACED_NETLIST := $(TILE_RESULTS)/3_place.v

# KIT
ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7)/lib/NLDM
ASAP7_SS_LIBS := $(ASAP7_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $(foreach vt,LVT SLVT,$(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
        $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
        $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
        $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
ASAP7_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
    $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Flops are mapped to the plain flop with QN, which the floorplan swaps for its
# scan twin. The flop with Q only has no scan twin.
# The full-adder cell is barred because synthesis built the multiplier's final
# carry-propagate add as a ripple of them, which left 5 ps at placement. The
# gate-level adder costs 11% more area and leaves about 50 ps.
TILE_SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* DHL* DLL* FAx1*

# SYNTHESIS
.PHONY: tile-synth
tile-synth: $(TILE_NETLIST)

$(TILE_NETLIST): $(TILE_RTL) $(TILE_SDC) $(TILE_JSON) tools/synth.tcl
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
# results are up to date, and every later stage is rebuilt on each call.
TILE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/$(TILE)/config.mk WORK_HOME=$(TILE_WORK) \
    TILE_RTL="$(TILE_RTL)" NUM_CORES=$(TILE_THREADS) $(LAYOUT_FLOW_VARS) \
    -o $(TILE_RESULTS)/1_2_yosys.v -o $(TILE_RESULTS)/1_2_yosys.sdc

.PHONY: tile-place
tile-place: $(TILE_NETLIST)
	rm -rf $(TILE_WORK)
	mkdir -p $(TILE_RESULTS)
	cp $(TILE_NETLIST) $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_FLOW) place > $(TILE_BUILD)/place.log 2>&1 || { tail -40 $(TILE_BUILD)/place.log; exit 1; }
	cat $(TILE_REPORTS)/3_place_timing.txt | head -20

# EQUIVALENCE
.PHONY: tile-equivalence
tile-equivalence:
	$(call equivalence,$(TILE),$(TILE_RTL),$(TILE_PLACED_NETLIST),$(ASAP7_SS_LIBS),$(TILE_BUILD)/equivalence,$(TILE_SYNTH)/stages,scan_out,scan_en=0)

# SIGN-OFF BEFORE ROUTING
.PHONY: tile-early
tile-early:
	signoff run signoff/$(TILE).toml --early $(TILE_PLACED_DEF)

# FLOORPLAN AND SCAN TARGETS
.PHONY: tile-floorplan-check tile-floorplan-check-fails
tile-floorplan-check:
	python3 scripts/check_floorplan.py tile --def $(TILE_PLACED_DEF) --config flow/$(TILE)/config.mk \
		--lef $(ASAP7_LEFS)

# A copy of the settings with one layer too many must fail the check.
tile-floorplan-check-fails:
	mkdir -p $(TILE_BUILD)/bad
	sed 's/^export MAX_ROUTING_LAYER = M6/export MAX_ROUTING_LAYER = M7/' flow/$(TILE)/config.mk > $(TILE_BUILD)/bad/config.mk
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
