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

# the patched copy, made afresh whenever a source or a patch changes, with the model's cases written again by the
# patched model
eco-sources: $(ECO)/design.json
$(STAMPS)/eco_sources.sum: $(RTL_FILES) $(wildcard tb/* model/*.py) $(ECO_PATCHES) design.json scripts/eco_design.py
$(ECO)/design.json: $(STAMPS)/eco_sources.sum
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p0 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch; done
	cd $(ECO_SRC) && python3 model/cases.py --out tests/cases $(LANES_OPTION) $(CASE_NAMES) > /dev/null
	python3 scripts/eco_design.py design.json $(ECO_SRC) $@

# the patched RTL synthesized, which the equivalence check proves the patched layout against
eco-synth: $(ECO_NETLIST)
$(STAMPS)/eco_synth.sum: $(ECO)/design.json $(SETUP) $(SYNTH_SCRIPT) tools/tools.mk
$(ECO_NETLIST): $(STAMPS)/eco_synth.sum
	@mkdir -p $(@D) $(LOGS)
	RTL_FILES="$(ECO_RTL_FILES)" $(SYNTH) $(SYNTH_SCRIPT) $(@D) $(LANES) 2>&1 | tee $(LOGS)/eco_synth.log

# the layout patch on the rebuilt base, then its GDS
# The base is named apart from FINAL, which the revision's checks set to the revised layout.
BASE_FINAL := $(FLOW)/final/$(DESIGN_NAME)
ECO_FINAL = $(ECO)/final/$(DESIGN_NAME)
ECO_REPORTS = $(ECO)/layout
.PHONY: eco-layout eco-gds
eco-layout: $(ECO_FINAL).odb
$(STAMPS)/eco_layout.sum: $(BASE_FINAL).odb eco/frame_slip.tcl $(BACKEND_INPUTS)
$(ECO_FINAL).odb: $(STAMPS)/eco_layout.sum
	@mkdir -p $(@D) $(ECO_REPORTS) $(LOGS)
	STAGE_INPUT=$(BASE_FINAL).odb STAGE_OUTPUT=$(ECO_FINAL) REPORT_DIR=$(ECO_REPORTS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	  $(PINNED) $(PNR) $(PNR_FLAGS) -log $(LOGS)/eco_layout.log eco/frame_slip.tcl

eco-gds: $(ECO_FINAL).gds
$(ECO_FINAL).gds: $(ECO_FINAL).odb flow/gds.py
	klayout -zz -r flow/gds.py -rd def=$(ECO_FINAL).def -rd out=$@ -rd top=$(DESIGN_NAME) -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd gds="$(CELL_GDS)"

# figures that the sign-off does not measure, on the revised layout
ECO_CHECKS = $(ECO)/checks
ECO_ENV = FINAL_DEF=$(ECO_FINAL).def CHECK_DIR=$(ECO_CHECKS)
.PHONY: eco-paths

# the new paths at both corners: setup at slow, hold at fast, and transition on every patch net
eco-paths: $(ECO_FINAL).odb checks/eco_paths.tcl checks/load_routed.tcl
	@mkdir -p $(ECO_CHECKS)
	status=0; \
	for corner in slow fast; do \
	  $(ECO_ENV) MODE_SDC=constraints/func.sdc CORNER=$$corner PATCH_NETS=$(ECO_FINAL).nets $(PINNED) \
	    openroad -no_init -exit checks/eco_paths.tcl > $(ECO_CHECKS)/eco_paths_$$corner.log 2>&1 || status=1; \
	  grep -h "^eco paths\|^ECO PATHS\|^FAIL\|Error" $(ECO_CHECKS)/eco_paths_$$corner.log || status=1; \
	  grep -q "^ECO PATHS PASS" $(ECO_CHECKS)/eco_paths_$$corner.log || status=1; \
	done; exit $$status

# the base's own checks and reports, run again on the revised layout with its figures kept apart
ECO_AS_FINAL = FINAL=$(ECO_FINAL) CHECKS=$(ECO_CHECKS) RELEASE=$(ECO)/reports
.PHONY: eco-checks eco-reports eco-spares eco-power-ratio eco-rerouted
eco-checks: $(ECO_FINAL).odb
	status=0; \
	$(MAKE) -k timing-report clock-trunk clock-skew reset-x scan-shift $(ECO_AS_FINAL) || status=1; \
	$(MAKE) -k eco-paths eco-rerouted eco-spares eco-power-ratio || status=1; \
	exit $$status

eco-reports: $(ECO_FINAL).odb
	$(MAKE) $(addprefix $(ECO)/reports/,timing.rpt reset_timing.rpt clock_trunk.rpt) $(ECO_AS_FINAL)

# The spares that the patch took are checked as used, and the figures of distance are those of the spares left.
eco-spares: $(ECO_FINAL).odb checks/spares.tcl checks/spares.py
	@mkdir -p $(ECO_CHECKS)
	FINAL_ODB=$(ECO_FINAL).odb SPARE_TABLE=$(ECO_CHECKS)/spares.txt $(PINNED) $(PNR) $(PNR_FLAGS) -log $(ECO_CHECKS)/spares_table.log \
	  checks/spares.tcl > /dev/null
	python3 checks/spares.py $(ECO_CHECKS)/spares.txt $(SPARE_PLAN) $(ECO_FINAL).spares_used | tee $(ECO_CHECKS)/spares.log

# idle and full-load activity of the revised netlist under the revision's bench
eco-power-ratio: $(ECO_CHECKS)/idle.vcd $(ECO_CHECKS)/workload.vcd
	$(ECO_ENV) CORNER=typ MODE_SDC=constraints/func.sdc IDLE_VCD=$(ECO_CHECKS)/idle.vcd FULL_VCD=$(ECO_CHECKS)/workload.vcd \
	  $(PINNED) openroad -no_init -exit checks/power_ratio.tcl | tee $(ECO_CHECKS)/power_ratio.log
	grep -q "^power: " $(ECO_CHECKS)/power_ratio.log

$(ECO_CHECKS)/%.vcd: $(ECO_FINAL).odb checks/activity_dump.sv $(ECO)/design.json
	@mkdir -p $(@D)
	$(PINNED) $(call netlist_sim,baobab_rake_tb activity_dump,$(ECO_FINAL).v $(ECO_SRC)/tb/baobab_rake_tb.sv \
	  checks/activity_dump.sv,+test=$* +activity_vcd=$@) > $(ECO_CHECKS)/$*_activity.log 2>&1
	grep -q "^ACTIVITY $* " $(ECO_CHECKS)/$*_activity.log

# the nets whose wiring changed, against the list committed with the patch, which the sign-off's goal counts
ECO_REROUTED = eco/rerouted.txt
eco-rerouted: $(ECO_FINAL).odb scripts/eco_rerouted.py
	@mkdir -p $(ECO_CHECKS)
	python3 scripts/eco_rerouted.py $(BASE_FINAL).def $(ECO_FINAL).def $(ECO_FINAL).nets $(ECO_CHECKS)/rerouted.txt \
	  --expect $(ECO_REROUTED) | tee $(ECO_CHECKS)/rerouted.log

# the used-spare check on a list that names one spare the patch left alone: it must fail
.PHONY: eco-spares-probe
eco-spares-probe: eco-spares
	@mkdir -p $(ECO_CHECKS)/probe
	cp $(ECO_FINAL).spares_used $(ECO_CHECKS)/probe/spares_used
	echo "spare_000_nand2_1_0 sg13g2_nand2_1" >> $(ECO_CHECKS)/probe/spares_used
	if python3 checks/spares.py $(ECO_CHECKS)/spares.txt $(SPARE_PLAN) $(ECO_CHECKS)/probe/spares_used \
	    > $(ECO_CHECKS)/probe/spares_used.check 2>&1; then \
	  echo "spare check passed a used spare that drives nothing" >&2; exit 1; fi
	grep "^FAIL: used spare spare_000_nand2_1_0" $(ECO_CHECKS)/probe/spares_used.check
