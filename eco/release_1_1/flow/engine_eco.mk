# ECO 1
# Revision 2 of the register interface as a change to the routed release 1.0
# top. The RTL and testbench of 1.0 stay as they are. The patches in eco/ are
# applied to a copy under build/, which is synthesized for the equivalence
# check and simulated, and eco/eco.tcl edits the routed 1.0 top.
ECO1_BUILD := build/eco1
ECO1_SOURCES := $(ECO1_BUILD)/src
ECO1_STAMPS := $(ECO1_BUILD)/stamps
ECO1_PATCHES := eco/rtl.patch eco/tb.patch

# PATCHED COPY
# rtl/ and tb/ are copied whole, so that the copy's file lists keep their
# names, and the patches must apply without offsets or fuzz.
.PHONY: eco1-sources
eco1-sources: $(ECO1_SOURCES)/applied

.PHONY: eco1-check-inputs
eco1-check-inputs:

$(ECO1_STAMPS)/sources: eco1-check-inputs
	mkdir -p $(ECO1_STAMPS)
	$(STAMP) $@ rtl tb $(wildcard $(ECO1_PATCHES)) flow/engine_eco.mk

$(ECO1_SOURCES)/applied: $(ECO1_STAMPS)/sources
	rm -rf $(ECO1_SOURCES)
	mkdir -p $(ECO1_SOURCES)
	cp -r rtl tb $(ECO1_SOURCES)/
	for patch in $(wildcard $(ECO1_PATCHES)); do \
		patch -d $(ECO1_SOURCES) -p1 -F0 --no-backup-if-mismatch < $$patch > $(ECO1_SOURCES)/$$(basename $$patch).log \
			|| { cat $(ECO1_SOURCES)/$$(basename $$patch).log; exit 1; }; \
		! grep -q "offset\|fuzz" $(ECO1_SOURCES)/$$(basename $$patch).log \
			|| { cat $(ECO1_SOURCES)/$$(basename $$patch).log; exit 1; }; \
	done
	sed -i -E 's,^(rtl|tb)/,$(ECO1_SOURCES)/\1/,' $(ECO1_SOURCES)/tb/files.f
	touch $@

# SYNTHESIS OF REVISION 2
# The patched RTL with the top's own synthesis settings. The layout is not
# built from it: it is the reference of the equivalence checks, and the
# sign-off command's files.synth.
ECO1_RTL = $(patsubst rtl/%,$(ECO1_SOURCES)/rtl/%,$(ENGINE_RTL))
ECO1_SYNTH := $(ECO1_BUILD)/synth
ECO1_NETLIST = $(ECO1_SYNTH)/$(ENGINE).v

.PHONY: eco1-synth
eco1-synth: $(ECO1_NETLIST)

$(ECO1_STAMPS)/synth: $(ECO1_SOURCES)/applied $(ENGINE_TILE_LIB_SLOW) eco1-check-inputs
	$(STAMP) $@ $(ECO1_RTL) $(ENGINE_SDC) tools/synth.tcl scripts/cell_report.py $(ENGINE_TILE_LIB_SLOW) \
		$(ENGINE_TILE_LEF) --text "$(ENGINE_SYNTH_DONT_USE)" --text "$(ASAP7_SS_LIBS) $(ENGINE_SRAM_LIBS)"

$(ECO1_NETLIST): $(ECO1_STAMPS)/synth
	rm -rf $(ECO1_SYNTH)
	mkdir -p $(ECO1_SYNTH)/reports
	SYNTH_TOP=$(ENGINE) SYNTH_FILES="$(ECO1_RTL)" SYNTH_RESET="rst_n presetn" \
	SYNTH_LIBS="$(ASAP7_SS_LIBS) $(ENGINE_SRAM_LIBS) $(ENGINE_TILE_LIB_SLOW)" \
	SYNTH_LEFS="$(ASAP7_LEFS) $(ENGINE_SRAM_LEFS) $(ENGINE_TILE_LEF)" SYNTH_RC=$(ASAP7)/setRC.tcl \
	SYNTH_DONT_USE="$(ENGINE_SYNTH_DONT_USE)" SYNTH_SDC=$(ENGINE_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_STAGES=$(ECO1_SYNTH)/stages SYNTH_REPORTS=$(ECO1_SYNTH)/reports \
	SYNTH_NETLIST=$(ECO1_NETLIST).tmp SYNTH_THREADS=$(ENGINE_THREADS) \
	$(SYNTHESIZE) > $(ECO1_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO1_SYNTH)/synth.log; exit 1; }
	mv $(ECO1_NETLIST).tmp $(ECO1_NETLIST)
	python3 scripts/cell_report.py $(ECO1_NETLIST) $(ASAP7_LEFS) | tee $(ECO1_SYNTH)/reports/cells.txt

# LAYOUT
# eco/eco.tcl edits the routed 1.0 top in a flow variant of its own and
# writes the final files there, and the stock GDS merge streams them. The
# results are copied under fixed names, as for the top.
ECO1_START = $(ENGINE_FINAL)
ECO1_FINAL := $(ECO1_BUILD)/final
ECO1_FINAL_DEF = $(ECO1_FINAL)/$(ENGINE).def
ECO1_RESULTS = $(ENGINE_WORK)/results/asap7/$(ENGINE)/eco1
ECO1_LOGS := $(ECO1_BUILD)/logs
ECO1_FLOW = $(ENGINE_FLOW) FLOW_VARIANT=eco1

.PHONY: eco1-layout
eco1-layout: $(ECO1_FINAL_DEF)
	cat $(ECO1_FINAL)/eco.txt

$(ECO1_STAMPS)/layout: $(ENGINE_FINAL_DEF) eco1-check-inputs
	$(STAMP) $@ $(addprefix $(ECO1_START)/$(ENGINE),.odb .def) eco/eco.tcl flow/$(ENGINE)/layer_rc.tcl \
		flow/$(ENGINE)/config.mk $(ENGINE_TILE_GDS)

$(ECO1_FINAL_DEF): $(ECO1_STAMPS)/layout
	rm -rf $(ECO1_FINAL) $(ECO1_RESULTS)
	mkdir -p $(ECO1_FINAL) $(ECO1_RESULTS) $(ECO1_LOGS)
	$(ECO1_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=eco1 \
		ECO_DB=$(CURDIR)/$(ECO1_START)/$(ENGINE).odb ECO_REPORT=$(CURDIR)/$(ECO1_FINAL)/eco.txt \
		> $(ECO1_LOGS)/eco.log 2>&1 || { tail -40 $(ECO1_LOGS)/eco.log; exit 1; }
	grep -q "^eco1: done" $(ECO1_LOGS)/eco.log || { tail -40 $(ECO1_LOGS)/eco.log; exit 1; }
	grep -h "DRT-0199" $(ECO1_LOGS)/eco.log | tail -1 | grep -q "violations = 0\.$$" || \
		{ echo "detailed route ends with violations"; exit 1; }
	$(ECO1_FLOW) do-gds > $(ECO1_LOGS)/gds.log 2>&1 || { tail -20 $(ECO1_LOGS)/gds.log; exit 1; }
	for corner in slow fast; do cp $(ECO1_RESULTS)/6_final_$$corner.spef $(ECO1_FINAL)/$(ENGINE)_$$corner.spef; done
	for kind in odb v sdc gds; do cp $(ECO1_RESULTS)/6_final.$$kind $(ECO1_FINAL)/$(ENGINE).$$kind; done
	cp $(ECO1_RESULTS)/6_final.def $@

# EQUIVALENCE
# The ECO'd netlist against the patched RTL, set up as for the top.
ECO1_EQUIVALENCE := $(ECO1_BUILD)/equivalence

.PHONY: eco1-equivalence
eco1-equivalence: $(ECO1_NETLIST)
	$(call equivalence,$(ENGINE),$(ECO1_RTL),$(ECO1_FINAL)/$(ENGINE).v,$(ENGINE_EQUIVALENCE_LIBS) \
		$(CURDIR)/$(ENGINE_TILE_LIB_SLOW),$(ECO1_EQUIVALENCE),$(ECO1_SYNTH)/stages,scan_out,scan_en=0 scan_mode=0,\
		clk pclk,rst_n=0 presetn=0)

# The ECO'd netlist against the 1.0 RTL must fail, at the read data.
.PHONY: eco1-equivalence-fails
eco1-equivalence-fails:
	! $(MAKE) --no-print-directory engine-equivalence ENGINE_EQUIVALENCE_NETLIST=$(ECO1_FINAL)/$(ENGINE).v \
		ENGINE_EQUIVALENCE=$(ECO1_BUILD)/equivalence_1.0 > $(ECO1_BUILD)/equivalence_1.0.log 2>&1
	grep "Found difference for PO: apb_prdata" $(ECO1_BUILD)/equivalence_1.0/equivalence.log

# SIGN-OFF
# A whole run of the ECO'd top needs the tile's whole run, as the top's does.
ECO1_SIGNOFF := build/signoff/$(ENGINE)-eco
ECO1_SIGNOFF_ARGS ?=

.PHONY: eco1-signoff eco1-function
eco1-signoff: $(ECO1_FINAL_DEF) $(ECO1_NETLIST)
	signoff run signoff/$(ENGINE)_eco.toml $(ECO1_SIGNOFF_ARGS)

# CI: the patched copy's lock, design and bench.
eco1-function: eco1-sources
	signoff run signoff/$(ENGINE)_eco.toml --only lock,design,bench -j $(SIGNOFF_CORES) \
		--out build/signoff/ci_eco1_function
