# ECO 2 FUNCTION
# The patched model, bench and crossing check on the copy under build/eco2/src.
# The bench and the crossing check run from the project's root, as their file
# lists name the copy from there. Variables stay recursive, because this file
# may be read before flow/eco2.mk.
ECO2_BENCH_BUILD = $(ECO2_BUILD)/bench
ECO2_CROSSING_BUILD = $(ECO2_BUILD)/crossing

.PHONY: eco2-model-test eco2-bench eco2-bench-fails eco2-crossing-check

eco2-model-test: eco2-sources
	cd $(ECO2_SOURCES) && python3 -m pytest -q model

# The copy's run script with the simulation call of the tools, every run at
# the default period.
# $(call eco2_bench,FILE_LIST,FOLDER)
eco2_bench = ROOT_DIR=. FILE_LIST=$(1) BUILD_DIR=$(2) sh $(ECO2_SOURCES)/tb/run.sh tools

eco2-bench: eco2-sources
	rm -rf $(ECO2_BENCH_BUILD)/revision3
	$(call eco2_bench,$(ECO2_SOURCES)/tb/files.f,$(ECO2_BENCH_BUILD)/revision3)

# The patched bench on release 2.1's RTL must fail, and among its failures
# there must be the ID's version and PASS_DONE.
ECO2_BENCH_RELEASE = $(ECO2_BENCH_BUILD)/release_2_1
ECO2_BENCH_EXPECTED = 'edge [0-9]*: ID 4d430702, expected 4d430703' 'edge [0-9]*: .*PASS_DONE'

eco2-bench-fails: eco2-sources
	@rm -rf $(ECO2_BENCH_RELEASE)
	@mkdir -p $(ECO2_BENCH_RELEASE)
	@sed -E 's,^$(ECO2_SOURCES)/rtl/,rtl/,' $(ECO2_SOURCES)/tb/files.f > $(ECO2_BENCH_RELEASE)/files.f
	@if $(call eco2_bench,$(ECO2_BENCH_RELEASE)/files.f,$(ECO2_BENCH_RELEASE)) > $(ECO2_BENCH_RELEASE)/runs.log 2>&1; then \
		cat $(ECO2_BENCH_RELEASE)/runs.log; echo "$@: the bench passed on release 2.1's RTL"; exit 1; fi
	@for line in $(ECO2_BENCH_EXPECTED); do \
		grep -q "$$line" $(ECO2_BENCH_RELEASE)/tools/*.log \
			|| { cat $(ECO2_BENCH_RELEASE)/runs.log; echo "$@: no '$$line' line"; exit 1; }; \
	done
	@echo "$@: failed as it should:"; tail -1 $(ECO2_BENCH_RELEASE)/runs.log | sed 's/^/    /'; \
	for line in $(ECO2_BENCH_EXPECTED); do \
		grep -h -m 1 "$$line" $(ECO2_BENCH_RELEASE)/tools/*.log | head -1 | sed 's/^/    /'; \
	done

# Revision 3 with the late first stage, FLAGS.PASS_DONE cleared and read back
# as well, at the grade's period.
eco2-crossing-check: eco2-sources
	mkdir -p $(ECO2_CROSSING_BUILD)
	sed -E 's,^(rtl|tests)/,$(ECO2_SOURCES)/\1/,' $(ECO2_SOURCES)/tests/crossing/files.f > $(ECO2_CROSSING_BUILD)/files.f
	$(call crossing_pass,$(ECO2_CROSSING_BUILD)/files.f,3,$(ECO2_CROSSING_BUILD)/revision3.log)

# Revision 3's bench on the routed netlists: the ECO'd top with the routed
# tile must pass the register runs (apb, pass_done), and release 2.1's routed
# top must fail them on the ID's version and on PASS_DONE. The kit's cell
# models, renamed for the flavours that the netlists use, come from the
# gate-level latency check (make check-latency-gates), which must run first.
ECO2_GATES_BUILD = $(ECO2_BENCH_BUILD)/gates
ECO2_GATES_RUNS := apb pass_done
ECO2_GATES_CELLS = $(LATENCY_BUILD)/cells_L.v $(LATENCY_BUILD)/cells_SL.v

# $(call eco2_gates_list,TOP_NETLIST,FILE)
define eco2_gates_list
	@for file in $(ECO2_GATES_CELLS) $(1); do test -s $$file || { echo "missing $$file"; exit 1; }; done
	@mkdir -p $(dir $(2))
	@printf '%s\n' $(ECO2_SOURCES)/rtl/mac_pkg.sv $(ECO2_GATES_CELLS) $(LATENCY_SRAM_MODELS) $(1) \
		$(TILE_FINAL)/$(TILE).v $(ECO2_SOURCES)/tb/mac_tb_pkg.sv $(ECO2_SOURCES)/tb/mac_engine_tb.sv > $(2)
endef

.PHONY: eco2-bench-gates eco2-bench-gates-fails
eco2-bench-gates: eco2-sources
	rm -rf $(ECO2_GATES_BUILD)/eco2
	$(call eco2_gates_list,$(ECO2_FINAL)/$(ENGINE).v,$(ECO2_GATES_BUILD)/eco2/files.f)
	$(call eco2_bench,$(ECO2_GATES_BUILD)/eco2/files.f,$(ECO2_GATES_BUILD)/eco2) $(ECO2_GATES_RUNS)

eco2-bench-gates-fails: eco2-sources
	@rm -rf $(ECO2_GATES_BUILD)/release_2_1
	$(call eco2_gates_list,$(ENGINE_FINAL)/$(ENGINE).v,$(ECO2_GATES_BUILD)/release_2_1/files.f)
	@if $(call eco2_bench,$(ECO2_GATES_BUILD)/release_2_1/files.f,$(ECO2_GATES_BUILD)/release_2_1) $(ECO2_GATES_RUNS) \
		> $(ECO2_GATES_BUILD)/release_2_1/runs.log 2>&1; then \
		cat $(ECO2_GATES_BUILD)/release_2_1/runs.log; echo "$@: the bench passed on release 2.1's routed top"; exit 1; fi
	@for line in $(ECO2_BENCH_EXPECTED); do \
		grep -q "$$line" $(ECO2_GATES_BUILD)/release_2_1/tools/*.log \
			|| { cat $(ECO2_GATES_BUILD)/release_2_1/runs.log; echo "$@: no '$$line' line"; exit 1; }; \
	done
	@echo "$@: failed as it should:"; tail -1 $(ECO2_GATES_BUILD)/release_2_1/runs.log | sed 's/^/    /'; \
	for line in $(ECO2_BENCH_EXPECTED); do \
		grep -h -m 1 "$$line" $(ECO2_GATES_BUILD)/release_2_1/tools/*.log | head -1 | sed 's/^/    /'; \
	done
