# ECO 2 ON THE ROUTED TOP
# Read after the top's rules, whose variables name its targets.
# RELEASE 2.1 REBUILT
# The change starts from release 2.1's routed tile and top as make rebuilds
# them, which must be byte for byte the released layouts.
ECO2_DIGESTS := eco/release_2_1.md5

.PHONY: eco2-start-check
eco2-start-check: $(ENGINE_FINAL_DEF)
	md5sum --check $(ECO2_DIGESTS)

# SYNTHESIS OF REVISION 3
# The patched RTL with the top's own synthesis settings. The layout is not
# built from it: it is the reference of the equivalence checks and the
# sign-off command's files.synth.
ECO2_RTL = $(patsubst rtl/%,$(ECO2_SOURCES)/rtl/%,$(ENGINE_RTL))
ECO2_SYNTH := $(ECO2_BUILD)/synth
ECO2_NETLIST = $(ECO2_SYNTH)/$(ENGINE).v
ECO2_SDC := $(ECO2_SOURCES)/constraints/$(ENGINE).sdc

.PHONY: eco2-synth
eco2-synth: $(ECO2_NETLIST)

$(ECO2_STAMPS)/synth: $(ECO2_SOURCES)/applied $(ENGINE_TILE_LIB_SLOW) eco2-check-inputs
	$(STAMP) $@ $(ECO2_RTL) $(ECO2_SDC) tools/synth.tcl scripts/cell_report.py $(ENGINE_TILE_LIB_SLOW) \
		$(ENGINE_TILE_LEF) --text "$(ENGINE_SYNTH_DONT_USE)" --text "$(ASAP7_SS_LIBS) $(ENGINE_SRAM_LIBS)"

$(ECO2_NETLIST): $(ECO2_STAMPS)/synth
	rm -rf $(ECO2_SYNTH)
	mkdir -p $(ECO2_SYNTH)/reports
	SYNTH_TOP=$(ENGINE) SYNTH_FILES="$(ECO2_RTL)" SYNTH_RESET="rst_n presetn" \
	SYNTH_LIBS="$(ASAP7_SS_LIBS) $(ENGINE_SRAM_LIBS) $(ENGINE_TILE_LIB_SLOW)" \
	SYNTH_LEFS="$(ASAP7_LEFS) $(ENGINE_SRAM_LEFS) $(ENGINE_TILE_LEF)" SYNTH_RC=$(ASAP7)/setRC.tcl \
	SYNTH_DONT_USE="$(ENGINE_SYNTH_DONT_USE)" SYNTH_SDC=$(ECO2_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_STAGES=$(ECO2_SYNTH)/stages SYNTH_REPORTS=$(ECO2_SYNTH)/reports \
	SYNTH_NETLIST=$(ECO2_NETLIST).tmp SYNTH_THREADS=$(ENGINE_THREADS) \
	$(SYNTHESIZE) > $(ECO2_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO2_SYNTH)/synth.log; exit 1; }
	mv $(ECO2_NETLIST).tmp $(ECO2_NETLIST)
	python3 scripts/cell_report.py $(ECO2_NETLIST) $(ASAP7_LEFS) | tee $(ECO2_SYNTH)/reports/cells.txt

# METAL-ONLY CHANGE
# eco/metal.tcl connects spare cells of release 2.1's routed top, routes the
# changed nets incrementally and fails if a cell was added, removed, moved or
# resized. It runs in a flow variant of its own, and the stock GDS merge
# streams its DEF. The results are copied under fixed names.
ECO2_START = $(ENGINE_FINAL)
ECO2_FINAL := $(ECO2_BUILD)/final
ECO2_FINAL_DEF := $(ECO2_FINAL)/$(ENGINE).def
ECO2_RESULTS = $(ENGINE_WORK)/results/asap7/$(ENGINE)/eco2
ECO2_REPORTS = $(ENGINE_WORK)/reports/asap7/$(ENGINE)/eco2
ECO2_LOGS := $(ECO2_BUILD)/logs
ECO2_FLOW = $(ENGINE_FLOW) FLOW_VARIANT=eco2

.PHONY: eco2-layout
eco2-layout: $(ECO2_FINAL_DEF)
	cat $(ECO2_FINAL)/eco.txt

$(ECO2_STAMPS)/layout: $(ENGINE_FINAL_DEF) $(ECO2_SOURCES)/applied eco2-check-inputs
	md5sum --check --quiet $(ECO2_DIGESTS)
	$(STAMP) $@ $(ECO2_START)/$(ENGINE).def eco/metal.tcl $(ECO2_SDC) flow/$(ENGINE)/layer_rc.tcl \
		flow/$(ENGINE)/config.mk $(ENGINE_TILE_GDS)

$(ECO2_FINAL_DEF): $(ECO2_STAMPS)/layout
	rm -rf $(ECO2_FINAL) $(ECO2_RESULTS) $(ECO2_REPORTS)
	mkdir -p $(ECO2_FINAL) $(ECO2_RESULTS) $(ECO2_REPORTS) $(ECO2_LOGS)
	$(ECO2_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/metal.tcl RUN_LOG_NAME_STEM=eco2 \
		ECO_DB=$(CURDIR)/$(ECO2_START)/$(ENGINE).odb ECO_SDC=$(CURDIR)/$(ECO2_SDC) \
		ECO_REPORT=$(CURDIR)/$(ECO2_FINAL)/eco.txt > $(ECO2_LOGS)/eco.log 2>&1 || { tail -40 $(ECO2_LOGS)/eco.log; exit 1; }
	grep -q "^eco2: done" $(ECO2_LOGS)/eco.log || { tail -40 $(ECO2_LOGS)/eco.log; exit 1; }
	grep -h "DRT-0199" $(ECO2_LOGS)/eco.log | tail -1 | grep -q "violations = 0\.$$" || \
		{ echo "detailed route ends with violations"; exit 1; }
	$(ECO2_FLOW) do-gds > $(ECO2_LOGS)/gds.log 2>&1 || { tail -20 $(ECO2_LOGS)/gds.log; exit 1; }
	for corner in slow fast; do cp $(ECO2_RESULTS)/6_final_$$corner.spef $(ECO2_FINAL)/$(ENGINE)_$$corner.spef; done
	for kind in odb v sdc gds; do cp $(ECO2_RESULTS)/6_final.$$kind $(ECO2_FINAL)/$(ENGINE).$$kind; done
	cp $(ECO2_REPORTS)/eco2_paths.txt $(ECO2_FINAL)/paths.txt
	cp $(ECO2_RESULTS)/6_final.def $@

# EQUIVALENCE
# The spare flops keep their names, and two of them hold their register's
# complement, which leaves the search for a relation between the registers
# undecided within its budget (R71). The proof therefore takes a middle step:
# a copy of the ECO'd netlist with the four flops renamed to their registers
# of revision 3 (eco/registers.map), each inverted one between two new
# inverters. The copy is proved equal to revision 3's RTL as the top's netlist
# is, and the ECO'd netlist equal to the copy, netlist against netlist.
ECO2_EQUIVALENCE := $(ECO2_BUILD)/equivalence
ECO2_RENAMED := $(ECO2_BUILD)/renamed/$(ENGINE).v

$(ECO2_RENAMED): $(ECO2_FINAL_DEF) eco/registers.map scripts/rename_registers.py
	mkdir -p $(dir $@)
	python3 scripts/rename_registers.py eco/registers.map $(ECO2_FINAL)/$(ENGINE).v $@

.PHONY: eco2-equivalence eco2-equivalence-fails
eco2-equivalence: $(ECO2_NETLIST) $(ECO2_RENAMED)
	$(call equivalence,$(ENGINE),$(ECO2_RTL),$(ECO2_RENAMED),$(ENGINE_EQUIVALENCE_LIBS) \
		$(CURDIR)/$(ENGINE_TILE_LIB_SLOW),$(ECO2_EQUIVALENCE)/renamed,$(ECO2_SYNTH)/stages,scan_out,scan_en=0 scan_mode=0,\
		clk pclk,rst_n=0 presetn=0)
	$(MAKE) --no-print-directory eco2-equivalence-netlist

ECO2_GOLDEN ?= $(ECO2_RENAMED)
ECO2_NETLIST_EQUIVALENCE ?= $(ECO2_EQUIVALENCE)/netlist

.PHONY: eco2-equivalence-netlist
eco2-equivalence-netlist:
	$(call netlist_equivalence,$(ENGINE),$(ECO2_GOLDEN),$(ECO2_FINAL)/$(ENGINE).v,\
		$(ECO2_EQUIVALENCE)/renamed/in/reference.v.boxes,$(ENGINE_EQUIVALENCE_LIBS) $(CURDIR)/$(ENGINE_TILE_LIB_SLOW),\
		$(ECO2_NETLIST_EQUIVALENCE),scan_out,scan_en=0 scan_mode=0,clk pclk,rst_n=0 presetn=0)


# The renamed copy against release 2.1's RTL must fail at the read data. The
# renaming itself changes no function, whatever the map says, so the second
# step has no bad input of its own: a wrong map could only make the first
# step's search harder.
ECO2_BAD := $(ECO2_BUILD)/bad

eco2-equivalence-fails: $(ECO2_RENAMED)
	mkdir -p $(ECO2_BAD)
	! $(MAKE) --no-print-directory engine-equivalence ENGINE_EQUIVALENCE_NETLIST=$(ECO2_RENAMED) \
		ENGINE_EQUIVALENCE=$(ECO2_BAD)/release_2_1 > $(ECO2_BAD)/release_2_1.log 2>&1
	grep "Found difference for PO: apb_prdata" $(ECO2_BAD)/release_2_1/equivalence.log

# WIRING CHANGED
# The ECO'd DEF against release 2.1's: no cell, pin or supply shape may
# differ, nor any shape on M8, M9 and their vias. The report gives the nets
# routed again and the wire and vias on each layer.
ECO2_HELD_LAYERS := V7 M8 V8 M9

.PHONY: eco2-wiring eco2-wiring-fails
eco2-wiring: $(ECO2_FINAL_DEF)
	python3 scripts/def_compare.py $(ECO2_START)/$(ENGINE).def $< --lef $(firstword $(ASAP7_LEFS)) \
		--held $(ECO2_HELD_LAYERS) | tee $(ECO2_BUILD)/wiring.txt

# The start DEF against a copy with one filler moved must fail, and so must
# the ECO'd DEF with M7 among the held layers, since the set path runs there.
eco2-wiring-fails: $(ECO2_FINAL_DEF)
	mkdir -p $(SELFTEST)/wiring
	awk '!done && /^ *- FILLER/ { sub(/\( [0-9]+ /, "( 0 "); done = 1 } { print }' $(ECO2_START)/$(ENGINE).def \
		> $(SELFTEST)/wiring/moved.def
	$(call expect_failure,wiring_moved,FAIL def_compare: cells added,python3 scripts/def_compare.py \
		$(ECO2_START)/$(ENGINE).def $(SELFTEST)/wiring/moved.def --lef $(firstword $(ASAP7_LEFS)) --held $(ECO2_HELD_LAYERS))
	$(call expect_failure,wiring_held_m7,FAIL def_compare: held layers changed: M7,python3 scripts/def_compare.py \
		$(ECO2_START)/$(ENGINE).def $< --lef $(firstword $(ASAP7_LEFS)) --held M7 $(ECO2_HELD_LAYERS))

# SIGN-OFF
# Both grades' configurations of the ECO'd top, side by side. The tile's whole
# runs come first, as for the top.
ECO2_SIGNOFF := build/signoff/$(ENGINE)-eco2-1200
ECO2_SIGNOFF_SPEC := build/signoff/$(ENGINE)-eco2
ECO2_SIGNOFF_ARGS ?=

.PHONY: eco2-signoff eco2-closed eco2-function
eco2-signoff: $(ECO2_FINAL_DEF) $(ECO2_NETLIST)
	mkdir -p build/signoff
	signoff run signoff/$(ENGINE)_eco2_1200.toml -j $(ENGINE_SIGNOFF_CORES) $(ECO2_SIGNOFF_ARGS) > $(ECO2_SIGNOFF).log 2>&1 & \
	grade=$$!; \
	signoff run signoff/$(ENGINE)_eco2.toml -j $(ENGINE_SIGNOFF_CORES) $(ECO2_SIGNOFF_ARGS) > $(ECO2_SIGNOFF_SPEC).log 2>&1; \
	spec=$$?; wait $$grade; grade=$$?; \
	grep -h -E "^(FAIL|SIGNOFF)|^ +fail " $(ECO2_SIGNOFF).log $(ECO2_SIGNOFF_SPEC).log; \
	test $$grade -eq 0 -a $$spec -eq 0

# The ECO'd top has no repair round: its goals allow no other change.
eco2-closed:
	-$(MAKE) eco2-signoff ECO2_SIGNOFF_ARGS="$(SIGNOFF_RUN_ARGS)"
	$(call verdict,$(ECO2_SIGNOFF) $(ECO2_SIGNOFF_SPEC))

# CI: the patched copy's lock, design, bench, coverage and mutants.
eco2-function: eco2-sources
	signoff run signoff/$(ENGINE)_eco2.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
		--out build/signoff/ci_eco2_function

# RELEASE 2.2
# From here on the checks, pictures and hand-off read the ECO'd top once it
# is built, with the ECO's constraints.
ECO2_BUILT = $(wildcard $(ECO2_FINAL_DEF))
CHECK_TOP_FINAL = $(if $(ECO2_BUILT),$(ECO2_FINAL),$(ENGINE_FINAL))
CHECK_FLOORPLAN_TOP_ARGS = $(if $(ECO2_BUILT),--changed)
FLAT_SDC_func = $(if $(ECO2_BUILT),$(ECO2_SDC),constraints/$(ENGINE).sdc)
FLAT_SDC_shift = $(if $(ECO2_BUILT),$(ECO2_SOURCES)/constraints/$(ENGINE)_shift.sdc,constraints/$(ENGINE)_shift.sdc)
WORST_PATHS_TOP = $(if $(ECO2_BUILT),$(ECO2_SIGNOFF),$(ENGINE_SIGNOFF))
IR_TOP = $(if $(ECO2_BUILT),$(ECO2_SIGNOFF),$(ENGINE_SIGNOFF))
HANDOFF_ENGINE_LAYOUT = $(if $(ECO2_BUILT),$(ECO2_FINAL)/$(ENGINE),$(ENGINE_FINAL)/$(ENGINE))
HANDOFF_ENGINE_SDC = $(if $(ECO2_BUILT),$(ECO2_SDC),constraints/$(ENGINE).sdc)
HANDOFF_ENGINE_SHIFT_SDC = $(if $(ECO2_BUILT),$(ECO2_SOURCES)/constraints/$(ENGINE)_shift.sdc,constraints/$(ENGINE)_shift.sdc)
HANDOFF_ENGINE_WHAT = $(if $(ECO2_BUILT),routed top after ECO 2,routed top)
ENGINE_VIEWS = $(if $(ECO2_BUILT),$(ECO2_BUILD)/views,$(ENGINE_BUILD)/views)
CROSSING_TOP_NETLIST = $(if $(ECO2_BUILT),$(ECO2_FINAL),$(ENGINE_FINAL))/$(ENGINE).v
CROSSING_GATES_REVISION = $(if $(ECO2_BUILT),3,2)

# The ECO'd top's LEF against an abstract of release 2.1's routed top: every
# pin must be the same. A LEF with one pin moved must fail.
ECO2_LEF_2_1 := $(ECO2_BUILD)/views_2.1/$(ENGINE).lef

.PHONY: eco2-lef-compare eco2-lef-compare-fails
$(ECO2_LEF_2_1): $(ENGINE_FINAL_DEF) flow/mac_engine/abstract.tcl
	mkdir -p $(dir $@)
	VIEW_DB=$(ENGINE_FINAL)/$(ENGINE).odb VIEW_LEF=$@.tmp $(LAYOUT_RUN) flow/mac_engine/abstract.tcl \
		> $(dir $@)/lef.log 2>&1 || { tail -20 $(dir $@)/lef.log; exit 1; }
	mv $@.tmp $@

eco2-lef-compare: $(ECO2_LEF_2_1) $(ECO2_BUILD)/views/$(ENGINE).lef
	python3 scripts/lef_pins.py $^

eco2-lef-compare-fails: $(ECO2_LEF_2_1) $(SELFTEST)/views/blocked.lef
	mkdir -p $(SELFTEST)/views
	awk '/PIN res_tdata\[0\]/ { inside = 1 } inside && /^ *RECT/ { sub(/RECT +[0-9.]+/, "RECT 0"); inside = 0 } { print }' \
		$< > $(SELFTEST)/views/moved_2.1.lef
	$(call expect_failure,lef_pins_moved,FAIL lef_pins: res_tdata\[0\],python3 scripts/lef_pins.py $< $(SELFTEST)/views/moved_2.1.lef)

# FLOORPLAN CHECK AFTER THE CHANGE
# The ECO'd DEF with one input of a used spare left open must fail.
.PHONY: eco2-floorplan-fails
eco2-floorplan-fails: $(ECO2_FINAL_DEF)
	mkdir -p $(SELFTEST)
	sed 's/ ( spare_registers_9_mux_0 B2 )//' $< > $(SELFTEST)/eco2_open_input.def
	$(call expect_failure,eco2_open_input,FAIL spares: input B2 of used spare_registers_9_mux_0 is open,\
		python3 scripts/check_floorplan.py top --def $(SELFTEST)/eco2_open_input.def --config $(ENGINE_CONFIG) \
		--lef $(ENGINE_CHECK_LEFS) --changed)
