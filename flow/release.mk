# SIGN-OFF OF EVERY LEVEL
# From a clean checkout: the tile to GDS and its sign-off, an ECO round and a
# second sign-off when the first leaves violations, the tile's views, the top
# to GDS on those views and its sign-off, then the project's own checks. Each
# step runs even when an earlier one failed, and the last line counts them.
SIGNOFF_STEPS := tile-final tile-closed tile-views engine-final engine-closed checks handoff

.PHONY: signoff
signoff:
	bash scripts/ci_steps.sh $(SIGNOFF_STEPS)

# The ECO stage reads the last sign-off run's parasitics, and a round that
# changed the layout is judged again.
.PHONY: tile-closed engine-closed
tile-closed:
	-$(MAKE) tile-signoff TILE_SIGNOFF_ARGS=--record
	$(MAKE) tile-eco
	if grep -q "^eco: after:" $(TILE_LOGS)/eco.log 2>/dev/null; then \
		$(MAKE) tile-signoff TILE_SIGNOFF_ARGS=--record; \
	else \
		python3 -c "import json, sys; sys.exit(json.load(open('$(TILE_SIGNOFF)/report.json')).get('verdict') != 'PASS')"; \
	fi

engine-closed:
	$(MAKE) engine-signoff ENGINE_SIGNOFF_ARGS=--record

# HAND-OFF VIEWS
# GDS, LEF, Liberty by corner, netlist, SPEF by corner and SDC by mode of both
# levels, gathered under fixed names.
HANDOFF := build/handoff

.PHONY: handoff
handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/$(TILE) $(HANDOFF)/$(ENGINE)
	cp $(TILE_FINAL)/$(TILE).gds $(TILE_FINAL)/$(TILE).v $(TILE_FINAL)/$(TILE)_slow.spef \
		$(TILE_FINAL)/$(TILE)_fast.spef $(TILE_VIEW_FILES) constraints/$(TILE).sdc \
		constraints/$(TILE)_shift.sdc $(HANDOFF)/$(TILE)
	cp $(ENGINE_RESULTS)/6_final.gds $(HANDOFF)/$(ENGINE)/$(ENGINE).gds
	cp $(ENGINE_RESULTS)/6_final.v $(HANDOFF)/$(ENGINE)/$(ENGINE).v
	for corner in slow fast; do cp $(ENGINE_RESULTS)/6_final_$$corner.spef $(HANDOFF)/$(ENGINE)/$(ENGINE)_$$corner.spef; done
	cp constraints/$(ENGINE).sdc constraints/$(ENGINE)_shift.sdc $(HANDOFF)/$(ENGINE)
	ls -l $(HANDOFF)/*
