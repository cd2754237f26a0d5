# CONTINUOUS INTEGRATION
# Each step is a make target. scripts/ci_steps.sh runs each lane's steps in
# order and the lanes side by side, keeps each step's log under build/ci and
# ends with the count of passed and failed steps.
# Both levels are placed at the release flow's pinned thread counts, because
# the placement depends on the count. Around that lane's 8 threads the other
# two lanes take 4 and 3 of the machine's 15 cores. The top is placed on
# views of the placed tile, so ci-engine follows ci-tile in its lane. The
# simulator takes as many threads as there are cores, which no variable
# limits, so its short runs go ahead of tile-function in the lane of 3.
CI_LANES := \
    "SIGNOFF_CORES=4 engine-function" \
    "TOOL_THREADS=4 SIGNOFF_CORES=4 ci-tile ci-engine SIGNOFF_CORES=8 engine-function-1200" \
    "SIGNOFF_CORES=3 model-test tile-unit stuck-negation stuck-negation-fails xcheck xcheck-fails \
        crossing-check crossing-check-fails clear-bench clear-bench-fails tile-function"

.PHONY: ci
ci:
	bash scripts/ci_steps.sh --lanes $(CI_LANES)

# REFERENCE MODEL
.PHONY: model-test
model-test:
	python3 -m pytest -q model

# DESIGN BENCH ON RTL
# Every run of the locked bench in the simulator, at the default period.
BENCH_BUILD := build/bench

.PHONY: bench
bench:
	rm -rf $(BENCH_BUILD)
	BUILD_DIR=$(BENCH_BUILD) sh tb/run.sh tools

# TILE UNIT BENCH
# The tile alone against the unit bench's own model, every beat and cycle.
UNIT_BUILD := build/tile_unit

.PHONY: tile-unit
tile-unit:
	mkdir -p $(UNIT_BUILD)
	$(call simulate,tb/tile/mac_tile_unit.f,mac_tile_unit_tb,1,+seed=1) > $(UNIT_BUILD)/unit.log 2>&1; \
	status=$$?; tail -1 $(UNIT_BUILD)/unit.log; test $$status -eq 0 && grep -q " 0 failed$$" $(UNIT_BUILD)/unit.log

# STUCK INPUTS OF THE DRAIN'S NEGATION
# Each input of the prefix OR that negates the drained sum, held at 0 and at 1,
# against the tile's two arithmetic benches. Held at 0, bits 56 to 79 change
# only sums of magnitude 2^56 and more, which saturate FP16 either way, and the
# OR of bit 79 feeds no output: those 25 are listed as redundant. Every other
# fault must fail a bench. The drain bench alone must leave bits 0 to 14 held
# at 0 uncaught.
STUCK_BUILD := build/stuck
STUCK_SIMULATE = $(call simulate,{files},{top},1,)
STUCK_FILES := rtl/mac_pkg.sv sim/ICGx2_ASAP7_75t_L.v rtl/mac_clock_gate.sv rtl/mac_prefix_adder.sv rtl/mac_lane.sv \
    rtl/mac_tile.sv
STUCK_DRAIN_BENCH := mac_tile_drain_tb=tests/drain/mac_tile_drain_tb.sv
STUCK_OPERANDS_BENCH := mac_tile_operands_tb=tb/mac_tb_pkg.sv,tests/drain/mac_tile_operands_tb.sv

# $(call stuck_negation,BENCH_ARGUMENTS,FOLDER)
stuck_negation = python3 scripts/stuck_negation.py --drain rtl/mac_drain.sv --files $(STUCK_FILES) $(1) \
    --redundant 'sa0:56-79 sa1:79' --simulate "$(STUCK_SIMULATE)" --work $(2)

.PHONY: stuck-negation stuck-negation-fails
stuck-negation:
	rm -rf $(STUCK_BUILD)/both
	$(call stuck_negation,--bench $(STUCK_DRAIN_BENCH) --bench $(STUCK_OPERANDS_BENCH),$(STUCK_BUILD)/both)

stuck-negation-fails:
	rm -rf $(STUCK_BUILD)/drain_only
	$(call expect_failure,stuck_drain_only,FAIL stuck-negation: stuck at 0 on bits 0-14 caught by no bench,\
		$(call stuck_negation,--bench $(STUCK_DRAIN_BENCH),$(STUCK_BUILD)/drain_only))

# FOUR-STATE RESET CHECK
# The simulator runs four-state: no control output may be unknown once the
# resets have acted. The second target holds the resets off and must fail.
.PHONY: xcheck xcheck-fails
XCHECK_BUILD := build/xcheck

xcheck:
	mkdir -p $(XCHECK_BUILD)
	$(call simulate,tests/xcheck/files.f,mac_engine_xcheck_tb,1,) > $(XCHECK_BUILD)/xcheck.log 2>&1; \
	status=$$?; tail -2 $(XCHECK_BUILD)/xcheck.log; exit $$status

xcheck-fails:
	mkdir -p $(XCHECK_BUILD)
	$(call simulate,tests/xcheck/files.f,mac_engine_xcheck_tb,1,+no_reset) > $(XCHECK_BUILD)/no_reset.log 2>&1; \
	status=$$?; tail -2 $(XCHECK_BUILD)/no_reset.log; test $$status -ne 0 && grep -q "0 passed, 1 failed" $(XCHECK_BUILD)/no_reset.log

# FLAGS CLEAR HANDSHAKE
# The top's clear bench in the simulator, on the RTL, and on a copy whose
# handshake returns to idle without waiting for the acknowledge's fall, a
# fault that the design's bench does not catch. The copy must fail on
# apb_pready.
CLEAR_BUILD := build/clear
CLEAR_BENCH := tests/engine/mac_engine_clear_tb.sv

# $(call clear_files,REGS_FILE,LIST)
clear_files = sed -e 's,^rtl/mac_regs.sv$$,$(1),' -e '/^tb\//d' tb/files.f > $(2) && echo $(CLEAR_BENCH) >> $(2)

.PHONY: clear-bench clear-bench-fails
clear-bench:
	mkdir -p $(CLEAR_BUILD)
	$(call clear_files,rtl/mac_regs.sv,$(CLEAR_BUILD)/files.f)
	for period in 0.9375 0.8333; do \
		$(call simulate,$(CLEAR_BUILD)/files.f,mac_engine_clear_tb,1,+period_ns=$$period) \
			> $(CLEAR_BUILD)/clear_$$period.log 2>&1; status=$$?; \
		echo "$$period ns: $$(grep "^clear:" $(CLEAR_BUILD)/clear_$$period.log | cut -c8- | tr "\n" " ") $$(tail -1 $(CLEAR_BUILD)/clear_$$period.log)"; \
		test $$status -eq 0 && grep -q '^BENCH PASS' $(CLEAR_BUILD)/clear_$$period.log || exit 1; \
	done

clear-bench-fails:
	rm -rf $(CLEAR_BUILD)/return_early
	mkdir -p $(CLEAR_BUILD)/return_early
	sed '/CLEAR_RETURN: begin/,/end/ s/if (!ack_sync) begin/if (!(!ack_sync)) begin/' rtl/mac_regs.sv \
		> $(CLEAR_BUILD)/return_early/mac_regs.sv
	test "$$(diff rtl/mac_regs.sv $(CLEAR_BUILD)/return_early/mac_regs.sv | grep -c '^>')" -eq 1 \
		|| { echo "clear-bench-fails: the fault's line was not found once"; exit 1; }
	$(call clear_files,$(CLEAR_BUILD)/return_early/mac_regs.sv,$(CLEAR_BUILD)/return_early/files.f)
	$(call expect_failure,clear_return_early,acknowledge not yet fallen,\
		$(call simulate,$(CLEAR_BUILD)/return_early/files.f,mac_engine_clear_tb,1,))

# FUNCTION CHECKS OF THE SIGN-OFF COMMAND
# The tile is tested where it stands, by the top's bench, and its mutants are
# drawn from the tile's own RTL. The grade's bench runs every run at 833.3 ps.
SIGNOFF_CORES ?= 8

.PHONY: engine-function engine-function-1200 tile-function
engine-function:
	signoff run signoff/mac_engine.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
		--out build/signoff/ci_engine_function

engine-function-1200:
	signoff run signoff/mac_engine_1200.toml --only lock,design,bench -j $(SIGNOFF_CORES) \
		--out build/signoff/ci_engine_function_1200

tile-function:
	signoff run signoff/mac_tile.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
		--out build/signoff/ci_tile_function
