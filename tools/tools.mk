# SYNTHESIS, LAYOUT, SIMULATION AND EQUIVALENCE TOOLS
SYNTH_TOOL := gatesyn
LAYOUT_TOOL := /usr/local/bin/laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck
TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

TOOL_THREADS ?= 4

# SYNTHESIS
# The script takes its inputs from SYNTH_* variables in the environment.
SYNTHESIZE = $(SYNTH_TOOL) $(TOOLS_DIR)synth.tcl

# LAYOUT
# The stock flow runs on the router through OPENROAD_EXE. A script of our own
# runs in a session of its own with LAYOUT_RUN.
LAYOUT_FLOW_VARS = OPENROAD_EXE=$(LAYOUT_TOOL) YOSYS_EXE=/bin/false
LAYOUT_RUN = $(LAYOUT_TOOL) -no_init -threads $(TOOL_THREADS) -exit

# SIMULATION
# $(call simulate,FILE_LIST,TOP,SEED,PLUSARGS)
simulate = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) $(4)

# EQUIVALENCE
# $(call equivalence,TOP,RTL,NETLIST,LIBERTY,FOLDER,STAGES,DROPPED_OUTPUTS,HELD_INPUTS,CLOCKS,RESETS)
# CLOCKS defaults to clk; with two or more the control rule is off. RESETS are
# words such as rst_n=0, held for four cycles at the start.
# HELD_INPUTS are words such as scan_en=0.
# The reference and the netlist lose the outputs that scan adds, the held
# inputs are tied, and the check runs in the real folder with its inputs one
# folder below, as the checker asks.
define equivalence
	rm -rf $(5)
	mkdir -p $(5)/in
	$(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(4)) $(addprefix --remove-port ,$(7)) \
		-o $(5)/in/reference.v $(2) > $(5)/reference.log 2>&1
	python3 scripts/drop_ports.py $(3) $(5)/in/netlist.v $(7)
	cp -r $(6) $(5)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(4),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(or $(9),clk),'$(clock)'))]"; \
	  $(if $(word 2,$(or $(9),clk)),echo "control_rule: off";) \
	  $(if $(10),echo "reset: {$(subst =,: ,$(subst $(space),$(comma)$(space),$(strip $(10))))}"; echo "reset_cycles: 4";) \
	  echo "constants: {$(subst =,: ,$(subst $(space),$(comma)$(space),$(strip $(8))))}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: 540"; \
	  echo "report_json: 'report.json'"; } > $(5)/job.yaml
	cd $$(realpath $(5)) && $(EQUIV_TOOL) --config job.yaml > equivalence.log 2>&1 \
		|| { tail -30 equivalence.log; exit 1; }
	tail -5 $(5)/equivalence.log
endef
empty :=
space := $(empty) $(empty)
comma := ,

# SCAN SHIFT SIMULATION
# scripts/scan_shift.py fills in {files} and {top}.
SCAN_SIMULATE = $(SIM_TOOL) sim -f {files} --top {top} --seed 1
