# ECO 2
# Revision 3 of the register interface (FLAGS.PASS_DONE, ID version 3) made in
# metal and via layers alone on release 2.1's routed top, with its spare
# cells. rtl/, tb/ and tests/cases stay release 2.1's. The patches in eco/
# are applied to a copy under build/eco2/src, which is simulated, synthesized
# as the reference of the equivalence checks, and read by the ECO's sign-off
# configurations.
ECO2_BUILD := build/eco2
ECO2_SOURCES := $(ECO2_BUILD)/src
ECO2_STAMPS := $(ECO2_BUILD)/stamps
ECO2_PATCHES := $(sort $(wildcard eco/*.patch))
ECO2_COPIED := rtl tb model tests constraints

.PHONY: eco2-check-inputs
eco2-check-inputs:

# PATCHED COPY
# The copied folders keep their names, so that file lists inside them only
# need the prefix, and every patch must apply without offsets or fuzz.
.PHONY: eco2-sources
eco2-sources: $(ECO2_SOURCES)/applied

$(ECO2_STAMPS)/sources: eco2-check-inputs
	mkdir -p $(ECO2_STAMPS)
	$(STAMP) $@ $(ECO2_COPIED) sim $(ECO2_PATCHES) flow/eco2.mk

$(ECO2_SOURCES)/applied: $(ECO2_STAMPS)/sources
	rm -rf $(ECO2_SOURCES)
	mkdir -p $(ECO2_SOURCES)
	cp -r $(ECO2_COPIED) $(ECO2_SOURCES)/
	for patch in $(ECO2_PATCHES); do \
		log=$(ECO2_SOURCES)/$$(basename $$patch).log; \
		patch -d $(ECO2_SOURCES) -p1 -F0 --no-backup-if-mismatch < $$patch > $$log || { cat $$log; exit 1; }; \
		! grep -q "offset\|fuzz" $$log || { cat $$log; exit 1; }; \
	done
	sed -i -E 's,^(rtl|tb)/,$(ECO2_SOURCES)/\1/,' $(ECO2_SOURCES)/tb/files.f
	touch $@
