# IR DROP ACROSS THE LEVELS
# The top's drop at each tile's terminal plus the tile's own worst drop, per
# rail, against the specification's 3% for both levels together.
IR_TOP ?= $(ENGINE_SIGNOFF)
IR_TILE ?= $(TILE_SIGNOFF)
IR_BAD := build/ir/bad

.PHONY: ir-hierarchy ir-hierarchy-fails
ir-hierarchy:
	python3 scripts/ir_hierarchy.py --top $(IR_TOP) --tile $(IR_TILE)

# A top without tile 4's ground terminal and a tile with a cut line must each
# fail. The self-test logs go with the bad inputs.
ir-hierarchy-fails: SELFTEST = $(IR_BAD)
ir-hierarchy-fails:
	rm -rf $(IR_BAD)
	mkdir -p $(IR_BAD)/top/ir $(IR_BAD)/tile/ir
	cp $(IR_TOP)/report.json $(IR_BAD)/top/
	cp $(IR_TOP)/ir/VDD.voltage.csv $(IR_BAD)/top/ir/
	grep -v '^u_tile_4,VSS,' $(IR_TOP)/ir/VSS.voltage.csv > $(IR_BAD)/top/ir/VSS.voltage.csv
	$(call expect_failure,ir_no_terminal,FAIL ir_hierarchy: .* no terminal for u_tile_4,\
		python3 scripts/ir_hierarchy.py --top $(IR_BAD)/top --tile $(IR_TILE))
	cp $(IR_TILE)/report.json $(IR_BAD)/tile/
	cp $(IR_TILE)/ir/VSS.voltage.csv $(IR_BAD)/tile/ir/
	sed '100s/,[^,]*$$//' $(IR_TILE)/ir/VDD.voltage.csv > $(IR_BAD)/tile/ir/VDD.voltage.csv
	$(call expect_failure,ir_cut_line,FAIL ir_hierarchy: .* line 100: cannot parse,\
		python3 scripts/ir_hierarchy.py --top $(IR_TOP) --tile $(IR_BAD)/tile)
