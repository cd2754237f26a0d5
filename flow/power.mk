# IDLE POWER
# The engine idle after reset, both clocks running and no transfer on any
# port, at 833.3 ps: each tile from the tile's own idle run, the SRAMs by
# their views alone. IDLE_BUILD names the build folder of the layout, so
# that release 2.2's rebuild can be measured the same way, with IDLE_TOP
# for its ECO'd top. The figure must stay at half of release 2.2's idle
# figure or below (46.33 mW in R73).
IDLE_BUILD ?= build
IDLE_TOP ?= $(IDLE_BUILD)/engine/final
IDLE_MAX_MW ?= 23.16
IDLE_CORES ?= 6

.PHONY: idle-power idle-power-fails
idle-power:
	signoff run signoff/mac_tile_idle.toml --only power -j $(IDLE_CORES) -D build=$(IDLE_BUILD) \
		--out $(IDLE_BUILD)/signoff/mac_tile-idle > $(IDLE_BUILD)/signoff/mac_tile-idle.log 2>&1; \
		tail -1 $(IDLE_BUILD)/signoff/mac_tile-idle.log
	signoff run signoff/mac_engine_idle.toml --only power -j $(IDLE_CORES) -D build=$(IDLE_BUILD) -D top=$(IDLE_TOP) \
		--out $(IDLE_BUILD)/signoff/mac_engine-idle > $(IDLE_BUILD)/signoff/mac_engine-idle.log 2>&1; \
		tail -1 $(IDLE_BUILD)/signoff/mac_engine-idle.log
	python3 scripts/idle_power.py --engine $(IDLE_BUILD)/signoff/mac_engine-idle \
		--tile $(IDLE_BUILD)/signoff/mac_tile-idle --limits signoff/mac_engine.limits.toml --max-mw $(IDLE_MAX_MW)

# The busy workload's engine run read with the idle tile cannot add up.
idle-power-fails:
	$(call expect_failure,idle_power_busy,FAIL idle_power: the run reads,\
		python3 scripts/idle_power.py --engine $(IDLE_BUILD)/signoff/mac_engine-1200 \
		--tile $(IDLE_BUILD)/signoff/mac_tile-idle --limits signoff/mac_engine.limits.toml)
