# deliverable reports on the routed design, each naming the layout, commit and inputs that it rests on
RELEASE = build/reports
RELEASE_DETAIL = $(RELEASE)/detail
RELEASE_ENV = FINAL_DEF=$(FINAL).def CHECK_DIR=$(RELEASE_DETAIL)
RELEASE_TOOL = $(PINNED) openroad -no_init -exit -threads 4
WRITE_REPORT = python3 scripts/write_report.py --design $(DESIGN_NAME) --layout $(FINAL).def

.PHONY: reports reset-timing
reports: $(RELEASE)/timing.rpt $(RELEASE)/reset_timing.rpt $(RELEASE)/clock_trunk.rpt $(RELEASE)/power_ratio.rpt \
         $(RELEASE)/spares.rpt
reset-timing: $(RELEASE)/reset_timing.rpt

# A run that misses its limit still exits non-zero, so each run's status is left to the report writer, which
# fails only when a figure is missing.
$(RELEASE)/timing.rpt: $(FINAL).odb checks/timing_report.tcl checks/load_routed.tcl scripts/write_report.py $(SETUP)
	@mkdir -p $(RELEASE_DETAIL)
	rm -f $(RELEASE_DETAIL)/timing_*
	for mode in func scan_shift; do for corner in slow fast; do \
	  $(RELEASE_ENV) MODE=$$mode MODE_SDC=constraints/$$mode.sdc CORNER=$$corner $(RELEASE_TOOL) checks/timing_report.tcl \
	    > $(RELEASE_DETAIL)/timing_$${mode}_$$corner.log 2>&1 || true; \
	done; done
	$(WRITE_REPORT) timing --runs $(RELEASE_DETAIL) --out $@

# The reset runs extract into a folder of their own, so that they can run beside the timing runs.
$(RELEASE)/reset_timing.rpt: $(FINAL).odb checks/reset_timing.tcl checks/load_routed.tcl scripts/write_report.py $(SETUP)
	@mkdir -p $(RELEASE_DETAIL)/reset
	rm -f $(RELEASE_DETAIL)/reset/reset_*
	for mode in func scan_shift; do for corner in slow fast; do \
	  FINAL_DEF=$(FINAL).def CHECK_DIR=$(RELEASE_DETAIL)/reset MODE=$$mode MODE_SDC=constraints/$$mode.sdc CORNER=$$corner \
	    $(RELEASE_TOOL) checks/reset_timing.tcl > $(RELEASE_DETAIL)/reset/reset_$${mode}_$$corner.log 2>&1 || true; \
	done; done
	$(WRITE_REPORT) reset --runs $(RELEASE_DETAIL)/reset --out $@

$(RELEASE)/clock_trunk.rpt: $(FINAL).odb checks/clock_trunk.py scripts/write_report.py
	@mkdir -p $(RELEASE_DETAIL)
	python3 checks/clock_trunk.py $(FINAL).def $(TECH_LEF) > $(RELEASE_DETAIL)/clock_trunk.log 2>&1 || true
	$(WRITE_REPORT) clock-trunk --lef $(TECH_LEF) --log $(RELEASE_DETAIL)/clock_trunk.log --out $@

$(RELEASE)/spares.rpt: $(FINAL).odb checks/spares.tcl checks/spares.py scripts/write_report.py
	@mkdir -p $(RELEASE_DETAIL)
	FINAL_ODB=$(FINAL).odb SPARE_TABLE=$(RELEASE_DETAIL)/spares.txt $(PINNED) $(PNR) $(PNR_FLAGS) \
	  -log $(RELEASE_DETAIL)/spares_table.log checks/spares.tcl > /dev/null
	python3 checks/spares.py $(RELEASE_DETAIL)/spares.txt $(SPARE_PLAN) > $(RELEASE_DETAIL)/spares.log 2>&1 || true
	$(WRITE_REPORT) spares --log $(RELEASE_DETAIL)/spares.log --database $(FINAL).odb --plan $(SPARE_PLAN) --out $@

$(RELEASE)/power_ratio.rpt: $(CHECKS)/idle.vcd $(CHECKS)/workload.vcd checks/power_ratio.tcl checks/load_routed.tcl \
                            scripts/write_report.py
	@mkdir -p $(RELEASE_DETAIL)
	$(RELEASE_ENV) CORNER=typ MODE_SDC=constraints/func.sdc IDLE_VCD=$(CHECKS)/idle.vcd FULL_VCD=$(CHECKS)/workload.vcd \
	  $(RELEASE_TOOL) checks/power_ratio.tcl > $(RELEASE_DETAIL)/power_ratio.log 2>&1 || true
	$(WRITE_REPORT) power-ratio --log $(RELEASE_DETAIL)/power_ratio.log --netlist $(FINAL).v --activity $(CHECKS) \
	  --cases tests/cases --constraints constraints/func.sdc --libraries $(TYP_LIB_FILES) --out $@
