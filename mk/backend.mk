include tools/backend.mk

BACKEND_CPUS ?= 8-11
PINNED = taskset -c $(BACKEND_CPUS)
FINAL = $(FLOW)/final/$(DESIGN_NAME)
CHECKS = $(FLOW)/checks
export REPORT_DIR = $(REPORTS)
BACKEND_INPUTS = flow/backend.tcl flow/stack_repeaters.tcl $(SETUP) $(LAYOUT_HOOKS) mk/backend.mk tools/backend.mk
KLAYOUT_TECH = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt
CELL_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
           $(foreach macro,$(MACRO_NAMES),$(SRAM_DIR)/gds/$(macro).gds)

.PHONY: cts route extract eco gds layout-picture backend-checks timing-report clock-trunk clock-skew \
        utilization power-ratio reset-x scan-shift spares spares-probe

# clock tree, routing, the ECO round and the three touch-up passes, each from the checkpoint before it
# $(1) name, $(2) script, $(3) input checkpoint, $(4) output prefix, $(5) more inputs
define backend_stage
$(STAMPS)/$(1).sum: $(3) $(2) $(BACKEND_INPUTS) $(5)
$(4).odb: $(STAMPS)/$(1).sum
	@mkdir -p $(LOGS) $(REPORTS) $$(@D)
	STAGE_INPUT=$(3) STAGE_OUTPUT=$(4) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	  $(PINNED) $(PNR) $(PNR_FLAGS) -log $(LOGS)/$(1).log $(2)
	@$(call chain_check,$(4),$(STAMPS)/$(1).sum)
STAMP_CHAIN += $(STAMPS)/$(1).sum
endef

# extraction at every corner, from a routed checkpoint
# The ECO and touch-up rounds decide on the extraction that the own checks and sign-off read, from the routed
# DEF in openroad: the layout tool's own put one SRAM clock 0.09 ns late and its capture registers were
# delayed past the 0.15 ns window.
# An extraction is redone when the digest of its DEF or scripts changes, as a stage is. It removes the old files
# first and, once done, writes the digests of the DEF and of its SPEF files, which the stages after it check.
# Judged by file times, the SPEF of an older layout, touched after a stopped run, passed for that of the next one,
# and the touch-up's second pass on it found other drivers than a clean build.
# $(1) checkpoint name
define extraction
$(STAMPS)/$(1)_extract.sum: $(FLOW)/$(1).def flow/handoff/parasitics.tcl flow/handoff/kit_lefs.tcl flow/corner_spef.tcl \
  $(BACKEND_INPUTS)
$(FLOW)/$(1).slow.spef $(FLOW)/$(1).typ.spef $(FLOW)/$(1).fast.spef &: $(STAMPS)/$(1)_extract.sum
	rm -f $(FLOW)/$(1).*.spef $(FLOW)/$(1).spef.sum
	FINAL_DEF=$(FLOW)/$(1).def CORNERS="slow typ fast" SPEF_PREFIX=$(FLOW)/$(1) \
	  $(PINNED) openroad -no_init -no_splash -exit -threads 4 -log $(LOGS)/$(1)_extract.log flow/handoff/parasitics.tcl
	sha256sum $(FLOW)/$(1).def $(FLOW)/$(1).*.spef > $(FLOW)/$(1).spef.sum
STAMP_CHAIN += $(STAMPS)/$(1)_extract.sum $(FLOW)/$(1).spef.sum
endef
$(FLOW)/%.def: $(FLOW)/%.odb ;

$(FLOW)/final/%.slow.spef: $(FLOW)/final/%.odb flow/extract.tcl flow/corner_spef.tcl $(BACKEND_INPUTS)
	STAGE_INPUT=$< LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(PINNED) $(PNR) $(PNR_FLAGS) -log $(LOGS)/final_extract.log flow/extract.tcl

# the corners that the ECO and touch-up rounds time
spefs = $(FLOW)/$(1).slow.spef $(FLOW)/$(1).fast.spef

$(eval $(call backend_stage,11_cts,flow/cts.tcl,$(FLOW)/10_detail.odb,$(FLOW)/11_cts,flow/stitch.tcl flow/trunk_rule.tcl flow/spare_branches.tcl))
$(eval $(call backend_stage,12_route,flow/route.tcl,$(FLOW)/11_cts.odb,$(FLOW)/12_route,flow/trunk_stacks.tcl flow/trunk_clearance.tcl))
$(eval $(call extraction,12_route))
$(eval $(call backend_stage,13_eco,flow/eco.tcl,$(FLOW)/12_route.odb,$(FLOW)/13_eco,$(call spefs,12_route) flow/clock_balance.tcl flow/trunk_rule.tcl flow/trunk_stacks.tcl))
$(eval $(call extraction,13_eco))
$(eval $(call backend_stage,14_touchup,flow/touchup.tcl,$(FLOW)/13_eco.odb,$(FLOW)/14_touchup,$(call spefs,13_eco) flow/clock_balance.tcl flow/trunk_rule.tcl flow/trunk_stacks.tcl))
$(eval $(call extraction,14_touchup))
$(eval $(call backend_stage,15_retouch,flow/touchup.tcl,$(FLOW)/14_touchup.odb,$(FLOW)/15_retouch,$(call spefs,14_touchup) flow/clock_balance.tcl flow/trunk_rule.tcl flow/trunk_stacks.tcl))
$(eval $(call extraction,15_retouch))
$(eval $(call backend_stage,16_finish,flow/touchup.tcl,$(FLOW)/15_retouch.odb,$(FINAL),$(call spefs,15_retouch) flow/clock_balance.tcl flow/trunk_rule.tcl flow/trunk_stacks.tcl flow/trunk_tapers.tcl flow/trunk_clearance.tcl))

cts: $(FLOW)/11_cts.odb
route: $(FLOW)/12_route.odb
extract: $(FLOW)/12_route.slow.spef
eco: $(FINAL).odb $(FINAL).slow.spef

# the layout with the kit's cell and SRAM views
gds: $(FINAL).gds
$(FINAL).gds: $(FINAL).odb flow/gds.py
	klayout -zz -r flow/gds.py -rd def=$(FINAL).def -rd out=$@ -rd top=$(DESIGN_NAME) -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd gds="$(CELL_GDS)"

layout-picture: doc/layout.png
doc/layout.png: $(FINAL).odb flow/layout_picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen FINAL_DEF=$(FINAL).def PICTURE=$@ $(PINNED) openroad -no_init -exit flow/layout_picture.tcl

# figures that the sign-off command does not measure, on the routed design
CHECK_ENV = FINAL_DEF=$(FINAL).def CHECK_DIR=$(CHECKS)
backend-checks: timing-report clock-trunk clock-skew utilization power-ratio reset-x scan-shift spares

timing-report: $(FINAL).odb
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/timing_summary.txt
	status=0; \
	for mode in func scan_shift; do for corner in slow fast; do \
	  $(CHECK_ENV) MODE=$$mode MODE_SDC=constraints/$$mode.sdc CORNER=$$corner $(PINNED) \
	    openroad -no_init -exit checks/timing_report.tcl > $(CHECKS)/timing_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -h "^timing \|^FAIL\|Error" $(CHECKS)/timing_$${mode}_$$corner.log || status=1; \
	done; done; exit $$status

clock-trunk: $(FINAL).odb
	python3 checks/clock_trunk.py $(FINAL).def $(TECH_LEF)

clock-skew: $(FINAL).odb
	@mkdir -p $(CHECKS)
	status=0; \
	for corner in slow fast; do \
	  $(CHECK_ENV) MODE_SDC=constraints/func.sdc CORNER=$$corner $(PINNED) \
	    openroad -no_init -exit checks/clock_skew.tcl > $(CHECKS)/skew_$$corner.log 2>&1 || status=1; \
	  grep -h "skew\|sram \|port registers\|spare\|FAIL\|Error" $(CHECKS)/skew_$$corner.log || status=1; \
	done; exit $$status

# the spare cells against their plan, read from the database, which alone keeps their dont_touch marks
SPARE_PLAN = $(FLOW)/10_detail.spares
spares: $(FINAL).odb checks/spares.tcl checks/spares.py
	@mkdir -p $(CHECKS)
	FINAL_ODB=$(FINAL).odb SPARE_TABLE=$(CHECKS)/spares.txt $(PINNED) $(PNR) $(PNR_FLAGS) -log $(CHECKS)/spares_table.log \
	  checks/spares.tcl > /dev/null
	python3 checks/spares.py $(CHECKS)/spares.txt $(SPARE_PLAN) | tee $(CHECKS)/spares.log

# the spare check on two faulty copies of the database, one spare input left open and one spare removed: it must
# fail on both
spares-probe: $(FINAL).odb checks/spares.tcl checks/spares.py checks/spares_probe.tcl
	@mkdir -p $(CHECKS)/probe
	for probe in open removed; do \
	  FINAL_ODB=$(FINAL).odb PROBE=$$probe PROBE_ODB=$(CHECKS)/probe/$$probe.odb $(PINNED) $(PNR) $(PNR_FLAGS) \
	    -log $(CHECKS)/probe/$$probe.log checks/spares_probe.tcl | grep "^probe:"; \
	  FINAL_ODB=$(CHECKS)/probe/$$probe.odb SPARE_TABLE=$(CHECKS)/probe/$$probe.txt $(PINNED) $(PNR) $(PNR_FLAGS) \
	    -log $(CHECKS)/probe/$${probe}_table.log checks/spares.tcl > /dev/null; \
	  if python3 checks/spares.py $(CHECKS)/probe/$$probe.txt $(SPARE_PLAN) > $(CHECKS)/probe/$$probe.check 2>&1; then \
	    echo "spare check passed a database with a spare $$probe" >&2; exit 1; fi; \
	  expect=$$(if [ $$probe = open ]; then echo "is not tied by"; else echo "planned spares missing"; fi); \
	  grep "^FAIL: .*$$expect" $(CHECKS)/probe/$$probe.check; \
	done

utilization: $(FINAL).odb
	python3 checks/utilization.py $(FINAL).def $(FLOW)/5_scan.def $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

# idle and full-load activity of the final netlist, over one window of eight segments each
power-ratio: $(CHECKS)/idle.vcd $(CHECKS)/workload.vcd
	$(CHECK_ENV) CORNER=typ MODE_SDC=constraints/func.sdc IDLE_VCD=$(CHECKS)/idle.vcd FULL_VCD=$(CHECKS)/workload.vcd \
	  $(PINNED) openroad -no_init -exit checks/power_ratio.tcl | tee $(CHECKS)/power_ratio.log
	grep -q "^power: " $(CHECKS)/power_ratio.log

$(CHECKS)/%.vcd: $(FINAL).odb checks/activity_dump.sv tb/baobab_rake_tb.sv
	@mkdir -p $(@D)
	$(PINNED) $(call netlist_sim,baobab_rake_tb activity_dump,$(FINAL).v tb/baobab_rake_tb.sv checks/activity_dump.sv,+test=$* +activity_vcd=$@) \
	  > $(CHECKS)/$*_activity.log 2>&1
	grep -q "^ACTIVITY $* " $(CHECKS)/$*_activity.log

reset-x: $(FINAL).odb checks/reset_x_tb.sv
	@mkdir -p $(CHECKS)
	$(PINNED) $(call netlist_sim,reset_x_tb,$(FINAL).v checks/reset_x_tb.sv,) | tee $(CHECKS)/reset_x.log
	grep -q "^RESET X PASS" $(CHECKS)/reset_x.log

scan-shift: $(FINAL).odb checks/scan_chains.tcl checks/scan_shift_tb.sv
	@mkdir -p $(CHECKS)
	$(CHECK_ENV) CHAIN_FILE=$(CHECKS)/scan_chains.txt $(PINNED) openroad -no_init -exit checks/scan_chains.tcl
	$(PINNED) $(call netlist_sim,scan_shift_tb,$(FINAL).v checks/scan_shift_tb.sv,+chains=$(CHECKS)/scan_chains.txt) \
	  | tee $(CHECKS)/scan_shift.log
	grep -q "^SCAN SHIFT PASS" $(CHECKS)/scan_shift.log

# the power sources of the sign-off, at the crossings of the block's TopMetal1 straps with the chip's rails
signoff/power_sources.toml: $(FINAL).odb flow/power_sources.py
	python3 flow/power_sources.py $(FINAL).def $@
