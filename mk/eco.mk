# Revision 1.3, a metal-only change on the release 1.2 base (specification, section Revision 1.3).
# The base's RTL, bench, constraints and flow stay as they are; the change is kept in eco/: patches that make
# applies to a copy of the sources in the build folder, and the layout patch that runs on the rebuilt base.
ECO = build/eco
ECO_SRC = $(ECO)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED = rtl tb model tests
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_NETLIST = $(ECO)/synth/$(DESIGN_NAME).v

.PHONY: eco-sources eco-synth

# the patched copy, made afresh whenever a source or a patch changes
eco-sources: $(ECO)/design.json
$(STAMPS)/eco_sources.sum: $(RTL_FILES) $(wildcard tb/* model/*.py) $(ECO_PATCHES) design.json scripts/eco_design.py
$(ECO)/design.json: $(STAMPS)/eco_sources.sum
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p0 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch; done
	python3 scripts/eco_design.py design.json $(ECO_SRC) $@

# the patched RTL synthesized, which the equivalence check proves the patched layout against
eco-synth: $(ECO_NETLIST)
$(STAMPS)/eco_synth.sum: $(ECO)/design.json $(SETUP) $(SYNTH_SCRIPT) tools/tools.mk
$(ECO_NETLIST): $(STAMPS)/eco_synth.sum
	@mkdir -p $(@D) $(LOGS)
	RTL_FILES="$(ECO_RTL_FILES)" $(SYNTH) $(SYNTH_SCRIPT) $(@D) $(LANES) 2>&1 | tee $(LOGS)/eco_synth.log
