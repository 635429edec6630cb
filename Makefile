include flow/config.mk
include tools/tools.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DELETE_ON_ERROR:

FLOW = build/flow
STAMPS = $(FLOW)/stamps
LOGS = $(FLOW)/logs
REPORTS = $(FLOW)/reports
export RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SYNTH_THREADS PNR_THREADS EQUIV_THREADS
NETLIST = $(FLOW)/synth/$(DESIGN_NAME).v
SETUP = constraints/func.sdc constraints/scan_shift.sdc flow/setup.tcl flow/config.mk
STAGE_INPUTS = flow/open.tcl $(SETUP) tools/tools.mk

.PHONY: all synth lanes area outline floorplan place report picture equivalence check clean FORCE
all: report

# a stamp holds the digest of a step's inputs and is rewritten only when that changes
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A stage that ends checks its own stamp and those of every step before it against the files, and removes its
# outputs if one no longer holds. An input changed while make runs would otherwise leave a layout built on
# checkpoints of another version of the flow, as when the touch-up script changed between its two passes.
# $(call chain_check,OUTPUT_PREFIX,OWN_STAMP)
STAMP_CHAIN := $(STAMPS)/synth.sum
chain_check = sha256sum --check --quiet --ignore-missing $(STAMP_CHAIN) $(2) || \
  { echo "$(notdir $(1)): files of its chain differ from their stamps, so its outputs are removed" >&2; \
    rm -f $(1).*; exit 1; }

# synthesis
synth: $(NETLIST)
$(STAMPS)/synth.sum: $(RTL_FILES) $(SETUP) $(SYNTH_SCRIPT) tools/tools.mk design.json
$(NETLIST): $(STAMPS)/synth.sum
	@mkdir -p $(@D) $(LOGS)
	$(SYNTH) $(SYNTH_SCRIPT) $(@D) $(LANES) 2>&1 | tee $(LOGS)/1_synth.log

# cell counts at each accepted lane count, for choosing LANES
lanes: $(foreach count,3 4 5,$(FLOW)/lanes/$(count)/$(DESIGN_NAME).v)
$(FLOW)/lanes/%/$(DESIGN_NAME).v: $(STAMPS)/synth.sum
	@mkdir -p $(@D) $(LOGS)
	$(SYNTH) $(SYNTH_SCRIPT) $(@D) $* > $(LOGS)/lanes_$*.log 2>&1

# every module kept, for the area of each unit
area: $(FLOW)/area/$(DESIGN_NAME).v
$(FLOW)/area/$(DESIGN_NAME).v: $(STAMPS)/synth.sum
	@mkdir -p $(@D) $(LOGS)
	SYNTH_KEEP_ALL=1 $(SYNTH) $(SYNTH_SCRIPT) $(@D) $(LANES) > $(LOGS)/area.log 2>&1

# the outline that the synthesized netlist asks for, as the flow settings DIE_AREA and CORE_AREA
outline: $(NETLIST)
	python3 scripts/outline.py $(FLOW)/synth/cells.txt $(firstword $(SLOW_LIB_FILES)) --scan-map $(SCAN_FLOP_MAP) \
	  --utilization $(CORE_UTILIZATION)

# layout stages, each from the checkpoint before it
# $(1) number and name, $(2) script, $(3) input checkpoint
define layout_stage
$(STAMPS)/$(1).sum: $(3) $(2) $(STAGE_INPUTS) $(LOG_CHECK) $(4)
$(FLOW)/$(1).odb: $(STAMPS)/$(1).sum
	@mkdir -p $(LOGS)
	STAGE_INPUT=$(3) STAGE_OUTPUT=$(FLOW)/$(1) $(PNR) $(PNR_FLAGS) -log $(LOGS)/$(1).log $(2)
	$(LOG_CHECK) $(LOGS)/$(1).log
	@$(call chain_check,$(FLOW)/$(1),$(STAMPS)/$(1).sum)
STAMP_CHAIN += $(STAMPS)/$(1).sum
endef

$(eval $(call layout_stage,2_floorplan,flow/floorplan.tcl,$(NETLIST)))
$(eval $(call layout_stage,3_macros,flow/macro_place.tcl,$(FLOW)/2_floorplan.odb))
$(eval $(call layout_stage,4_pins,flow/pin_place.tcl,$(FLOW)/3_macros.odb))
$(eval $(call layout_stage,5_scan,flow/scan_swap.tcl,$(FLOW)/4_pins.odb))
$(eval $(call layout_stage,6_grid,flow/power_grid.tcl,$(FLOW)/5_scan.odb))
$(eval $(call layout_stage,7_regions,flow/regions.tcl,$(FLOW)/6_grid.odb))
$(eval $(call layout_stage,8_global,flow/global_place.tcl,$(FLOW)/7_regions.odb))
$(eval $(call layout_stage,9_stitch,flow/scan_stitch.tcl,$(FLOW)/8_global.odb,flow/stitch.tcl))
$(eval $(call layout_stage,10_detail,flow/detail_place.tcl,$(FLOW)/9_stitch.odb,flow/stack_repeaters.tcl flow/reset_tree.tcl flow/spares.tcl flow/port_registers.tcl))

floorplan: $(FLOW)/7_regions.odb
place: $(FLOW)/10_detail.odb

# placed timing at the slow corner
report: $(REPORTS)/placed_timing.rpt
$(STAMPS)/report.sum: $(FLOW)/10_detail.odb flow/report_placed.tcl $(STAGE_INPUTS)
$(REPORTS)/placed_timing.rpt: $(STAMPS)/report.sum
	@mkdir -p $(@D) $(LOGS)
	STAGE_INPUT=$(FLOW)/10_detail.odb REPORT_DIR=$(REPORTS) $(PNR) $(PNR_FLAGS) -log $(LOGS)/report.log flow/report_placed.tcl

# picture of the placed design
picture: doc/layout_placed.png
doc/layout_placed.png: $(FLOW)/10_detail.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE_INPUT=$(FLOW)/10_detail.def PICTURE=$@ openroad -no_init -exit flow/picture.tcl | tail -3

# placed netlist against the RTL
equivalence: $(FLOW)/equivalence/pass
$(STAMPS)/equivalence.sum: $(FLOW)/10_detail.odb $(RTL_FILES) $(EQUIV_HOOK)
$(FLOW)/equivalence/pass: $(STAMPS)/equivalence.sum
	$(EQUIV_HOOK) $(FLOW)/10_detail.v $(FLOW)/equivalence $(FLOW)/synth/stages
	touch $@

# floorplan and scan targets
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --netlist $(NETLIST) --config flow/config.mk \
  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --sdc constraints/func.sdc constraints/scan_shift.sdc
check: $(FLOW)/10_detail.odb
	$(FLOORPLAN_CHECK) --def $(FLOW)/10_detail.def

# the test command of CI; run it as make -k test so that every step reports
SIGNOFF_CONFIG = signoff/baobab_rake.toml
.PHONY: test test-bench test-line test-early
test: test-bench test-directed test-line issue-grid issue-grid-probe reset-cone reset-cone-probe place equivalence test-early check
test-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# the combiner's event line at each accepted lane count, across the frame wrap, which the locked bench does not reach,
# and around a frame mark off the boundary. Each probe plays one fault past the mark's exempt periods, and its run
# must fail with the line's own message for it.
LINE_PROBES = field:left tick:within renumber:replaced
test-line:
	@mkdir -p $(LOGS)
	for count in 3 4 5; do \
	  $(call unit_sim,rake_comb_delay_tb,LANES=$$count,tb/rake_comb_delay_tb.v rtl/rake_comb_delay.v) > $(LOGS)/line_$$count.log 2>&1 || exit 1; \
	  tail -n 2 $(LOGS)/line_$$count.log; \
	  for probe in $(LINE_PROBES); do \
	    log=$(LOGS)/line_$${count}_$${probe%:*}.log; \
	    if $(call unit_sim,rake_comb_delay_tb,LANES=$$count,tb/rake_comb_delay_tb.v rtl/rake_comb_delay.v +probe=$${probe%:*}) > $$log 2>&1; then \
	      echo "probe $${probe%:*} at $$count lanes was not caught"; exit 1; \
	    fi; \
	    grep -q "rake_comb_delay: .*$${probe#*:}" $$log || { echo "probe $${probe%:*} at $$count lanes failed otherwise"; exit 1; }; \
	    echo "probe $${probe%:*} caught"; \
	  done; \
	done

# the directed runs: a lane clock stopped while a finger waits for its slot or as it takes it, frame marks off the
# boundary with users running or converging, and core resets under the lanes' state write-back with a watcher on
# the finger table macro. Each probe of markconv spoils one step of a convergence after its marks, which no mark
# disturbs, and the run must fail with that step's check's own message.
DIRECTED_RUNS = rewrite toggle release offmark reset_write markconv
MARKCONV_PROBES = handover:sixteenth.step.y fetch:sixteenth.step.fetch pilot:pilot.read.bound
.PHONY: test-directed
test-directed:
	@mkdir -p $(LOGS)
	for run in $(DIRECTED_RUNS); do \
	  log=$(LOGS)/directed_$$run.log; \
	  $(call netlist_sim,rake_directed_tb,$(RTL_FILES) tb/rake_directed_tb.sv tb/ftab_pin_watch.sv tb/acc_write_watch.sv,+test=$$run) \
	    > $$log 2>&1 || { tail -n 5 $$log; exit 1; }; \
	  grep -q "^BENCH PASS" $$log || { tail -n 5 $$log; exit 1; }; \
	  echo "directed $$run: BENCH PASS"; \
	done
	for probe in $(MARKCONV_PROBES); do \
	  log=$(LOGS)/directed_markconv_$${probe%:*}.log; \
	  if $(call netlist_sim,rake_directed_tb markconv_probe,$(RTL_FILES) tb/rake_directed_tb.sv tb/ftab_pin_watch.sv \
	    tb/acc_write_watch.sv tb/markconv_probe.sv,+test=markconv +probe=$${probe%:*}) \
	    > $$log 2>&1; then echo "probe $${probe%:*} of markconv was not caught"; exit 1; fi; \
	  grep -q "$${probe#*:}" $$log || { echo "probe $${probe%:*} of markconv failed otherwise"; exit 1; }; \
	  echo "probe $${probe%:*} caught"; \
	done

# a pending tracking step always finds the issue grid in its tracking phase, proved from reset for any input
PROOF = $(FLOW)/proof
.PHONY: issue-grid issue-grid-probe
issue-grid:
	sby -f -d $(PROOF)/issue_grid checks/issue_grid.sby | tail -n 3

# the same proof on a copy whose hand-over sets phase 6, which it must refuse with a trace from reset. The copy
# also leaves reset with every weight-valid flag set, so that a tracking hand-over can come in the first cycles
# instead of after a whole convergence.
issue-grid-probe:
	rm -rf $(PROOF)/probe
	mkdir -p $(PROOF)/probe/rtl $(PROOF)/probe/checks
	cp rtl/rake_bit_length.v rtl/rake_power_iter.v $(PROOF)/probe/rtl
	cp checks/issue_grid.sby checks/issue_grid_check.sv $(PROOF)/probe/checks
	sed -i "s/phase <= 3'd7;/phase <= 3'd6;/" $(PROOF)/probe/rtl/rake_power_iter.v
	sed -i "s/valid_flags <= {NF{1'b0}};/valid_flags <= {NF{1'b1}};/" $(PROOF)/probe/rtl/rake_power_iter.v
	grep -q "phase <= 3'd6;" $(PROOF)/probe/rtl/rake_power_iter.v
	grep -q "valid_flags <= {NF{1'b1}};" $(PROOF)/probe/rtl/rake_power_iter.v
	if (cd $(PROOF)/probe && sby -f -d run checks/issue_grid.sby > sby.log 2>&1); then \
	  echo "the proof passed a grid that a hand-over sets to phase 6" >&2; exit 1; fi
	grep "basecase.*Assert failed" $(PROOF)/probe/sby.log
	grep "DONE (FAIL" $(PROOF)/probe/sby.log

# every register that drives the finger table's pins through logic takes the core reset only at a clock edge
.PHONY: reset-cone reset-cone-probe
RESET_CONE = python3 scripts/check_reset_cone.py --lib $(SLOW_LIB_FILES) --lanes $(LANES) --macro u_ftab --reset ft_rst_n
reset-cone:
	$(RESET_CONE)

# the same check on a copy whose lanes clear their table request with the core reset, which it must refuse
reset-cone-probe:
	rm -rf $(FLOW)/cone_probe
	mkdir -p $(FLOW)/cone_probe/rtl
	cp design.json $(FLOW)/cone_probe
	cp $(RTL_FILES) $(FLOW)/cone_probe/rtl
	sed -i 's/negedge ft_rst_n)/negedge rst_n)/; s/(!ft_rst_n)/(!rst_n)/' $(FLOW)/cone_probe/rtl/rake_lane.v
	grep -q "negedge rst_n) begin" $(FLOW)/cone_probe/rtl/rake_lane.v
	if $(RESET_CONE) --root $(FLOW)/cone_probe > $(FLOW)/cone_probe/check.log; then \
	  echo "the check passed lanes whose table request the core reset clears" >&2; exit 1; fi
	grep "FAIL u_ftab: gen_lane\[0\].u_lane.ft_req" $(FLOW)/cone_probe/check.log

test-early: $(FLOW)/10_detail.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/10_detail.def --out build/signoff/early

clean:
	rm -rf $(FLOW)

# model cases, clock tree, routing, the checks on the routed design, the reports, the sign-off and the hand-off
-include mk/model.mk mk/backend.mk mk/reports.mk mk/signoff.mk mk/handoff.mk

# the floorplan check's port buffers again on the routed layout, which the own checks of make signoff include
.PHONY: check-routed
check-routed: $(FINAL).odb
	$(FLOORPLAN_CHECK) --routed --def $(FINAL).def
backend-checks: check-routed
