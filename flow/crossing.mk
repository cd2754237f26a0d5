# STATUS CLOCK CROSSING
# STATUS is read back to back while the command queue count steps between 0,
# 1 and 2, and the first stage of each status synchronizer takes a changing
# bit one pclk cycle late at random. Every QUEUE_COUNT read must be a count
# that the queue held in the clk cycles around its sample. Short rst_n pulses
# now and then empty a full queue, and from revision 2 the code at the
# synchronizer input must change by one bit per clk cycle through them too.
# FLAGS.PASS_DONE is set by passes that end and cleared through the late
# first stage as well. Revision 3 must pass, and release 1.0, which crossed
# the count in binary, must fail. The clk period, and with it the window in which a bit resolves
# late, is the speed grade's.
CROSSING_BUILD := $(CHECKS_BUILD)/crossing
CROSSING_BENCH := mac_engine_crossing_tb
CROSSING_READS ?= 4000
CROSSING_SEED ?= 1

# $(call crossing_run,FILE_LIST,REVISION,LOG)
CROSSING_PERIOD_NS = $(shell awk 'BEGIN { printf "%.4f", $(CLOCK_PERIOD_PS) / 1000 }')
crossing_run = $(call simulate,$(1),$(CROSSING_BENCH),$(CROSSING_SEED),+revision=$(2) +reads=$(CROSSING_READS) \
    +period_ns=$(CROSSING_PERIOD_NS)) > $(3) 2>&1

# A pass needs a clean exit and the summary line with no failed read.
# $(call crossing_pass,FILE_LIST,REVISION,LOG)
define crossing_pass
	@mkdir -p $(dir $(3))
	@$(call crossing_run,$(1),$(2),$(3)); status=$$?; \
	grep '^crossing:' $(3) || tail -20 $(3); \
	test $$status -eq 0 && grep -q '^crossing: [1-9][0-9]* reads, 0 failed$$' $(3)
endef

# A bad input must end with an error and print its own FAIL crossing line.
# $(call crossing_failure,FILE_LIST,REVISION,LOG)
define crossing_failure
	@mkdir -p $(dir $(3))
	@if $(call crossing_run,$(1),$(2),$(3)); then \
		tail -5 $(3); echo "$@: the bad input passed"; exit 1; fi
	@grep -q '^FAIL crossing' $(3) || { tail -20 $(3); echo "$@: no 'FAIL crossing' line"; exit 1; }
	@echo "$@: failed as it should:"; grep -m 1 '^FAIL crossing' $(3) | sed 's/^/    /'; \
	grep '^crossing: [0-9]* reads' $(3) | sed 's/^/    /'
endef

# RELEASE 1.0
# The bad input is release 1.0's encoding, a binary count, which a patch in
# tests/crossing brings back into a copy of rtl/. The patch must apply without
# offsets or fuzz. The copy is also synthesized, for the gate-level run
# (flow/release_1_0.mk, read after the top's variables).
CROSSING_RELEASE := $(CROSSING_BUILD)/release_1_0
CROSSING_RELEASE_PATCH := tests/crossing/release_1_0.patch
CROSSING_RELEASE_RTL = $(addprefix $(CROSSING_RELEASE)/,$(ENGINE_RTL))
CROSSING_RELEASE_SYNTH := $(CROSSING_RELEASE)/synth
CROSSING_RELEASE_NETLIST := $(CROSSING_RELEASE_SYNTH)/$(ENGINE).v

.PHONY: crossing-release-sources crossing-release-synth
crossing-release-sources: $(CROSSING_RELEASE)/applied
crossing-release-synth: $(CROSSING_RELEASE_NETLIST)

$(CROSSING_RELEASE)/stamps/sources: engine-check-inputs
	mkdir -p $(dir $@)
	$(STAMP) $@ rtl $(CROSSING_RELEASE_PATCH) flow/crossing.mk

$(CROSSING_RELEASE)/applied: $(CROSSING_RELEASE)/stamps/sources
	rm -rf $(CROSSING_RELEASE)/rtl
	cp -r rtl $(CROSSING_RELEASE)/
	patch -d $(CROSSING_RELEASE) -p1 -F0 --no-backup-if-mismatch < $(CROSSING_RELEASE_PATCH) > $(CROSSING_RELEASE)/patch.log \
		|| { cat $(CROSSING_RELEASE)/patch.log; exit 1; }
	! grep -q "offset\|fuzz" $(CROSSING_RELEASE)/patch.log || { cat $(CROSSING_RELEASE)/patch.log; exit 1; }
	sed 's,^rtl/,$(CROSSING_RELEASE)/rtl/,' tests/crossing/files.f > $(CROSSING_RELEASE)/files.f
	touch $@

.PHONY: crossing-check crossing-check-fails
crossing-check:
	$(call crossing_pass,tests/crossing/files.f,3,$(CROSSING_BUILD)/revision3.log)

crossing-check-fails: crossing-release-sources
	$(call crossing_failure,$(CROSSING_RELEASE)/files.f,1,$(CROSSING_BUILD)/release.log)

# GATE LEVEL
# The routed top with the routed tile, the kit's cell models and our SRAM
# models. The netlist has no synchronizer module to replace, so the bench
# forces the output of each first-stage flop instead. The bad input is the
# synthesized release 1.0 copy.
CROSSING_TOP_NETLIST ?= $(ENGINE_FINAL)/$(ENGINE).v
CROSSING_TILE_NETLIST ?= $(TILE_FINAL)/$(TILE).v
CROSSING_GATES_REVISION ?= 3

# $(call crossing_gates,TOP_NETLIST,FOLDER,REVISION)
crossing_gates = python3 tests/crossing/gate_probes.py --netlist $(1) $(CROSSING_TILE_NETLIST) --top $(ENGINE) --revision $(3) \
    --cells $(LATENCY_CELLS) --models $(LATENCY_SRAM_MODELS) --work $(2)

.PHONY: crossing-check-gates crossing-check-gates-fails crossing-check-gates-pass-done-fails
crossing-check-gates:
	$(call crossing_gates,$(CROSSING_TOP_NETLIST),$(CROSSING_BUILD)/gates,$(CROSSING_GATES_REVISION))
	$(call crossing_pass,$(CROSSING_BUILD)/gates/files.f,$(CROSSING_GATES_REVISION),$(CROSSING_BUILD)/gates/crossing.log)

crossing-check-gates-fails: $(CROSSING_RELEASE_NETLIST)
	$(call crossing_gates,$(CROSSING_RELEASE_NETLIST),$(CROSSING_BUILD)/gates_release,1)
	$(call crossing_failure,$(CROSSING_BUILD)/gates_release/files.f,1,$(CROSSING_BUILD)/gates_release/crossing.log)

# Without PASS_DONE's first stage under its own name, as in release 2.2's
# metal-only change, the check must refuse the netlist rather than leave the
# stage unforced.
crossing-check-gates-pass-done-fails:
	@mkdir -p $(CROSSING_BUILD)/gates_renamed
	sed 's/\\u_regs\.u_flags_sync\.stage1\[6\]\$$_DFF_P_ /spare_registers_12_flop_0 /' $(CROSSING_TOP_NETLIST) \
		> $(CROSSING_BUILD)/gates_renamed/$(ENGINE).v
	@! grep -q 'u_flags_sync\.stage1\[6\]' $(CROSSING_BUILD)/gates_renamed/$(ENGINE).v
	$(call expect_failure,crossing_pass_done_renamed,FAIL crossing: no first-stage flop for FLAGS bit 6,\
		$(call crossing_gates,$(CROSSING_BUILD)/gates_renamed/$(ENGINE).v,$(CROSSING_BUILD)/gates_renamed,3))
