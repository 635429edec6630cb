include tools/handoff.mk

HANDOFF_LAYOUT ?= $(FINAL)
HANDOFF = build/handoff
HANDOFF_WORK = $(FLOW)/handoff
HANDOFF_VIEW = $(HANDOFF)/$(DESIGN_NAME)
HANDOFF_MODES = func scan_shift
HANDOFF_CORNERS = slow typ fast
HANDOFF_SESSION = FINAL_ODB=$(HANDOFF_LAYOUT).odb VIEW_HOOKS=$(VIEW_HOOKS) $(PINNED) $(PNR) $(PNR_FLAGS)
HANDOFF_VIEWS = $(HANDOFF_VIEW).gds $(HANDOFF_VIEW).lef $(HANDOFF_VIEW).v $(HANDOFF_VIEW).pg.v \
                $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(corner))) \
                $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                  $(HANDOFF_VIEW).$(mode).$(corner).sdc $(HANDOFF_VIEW).$(mode).$(corner).lib))

handoff_spef = $(HANDOFF_VIEW).$(1).spef

.PHONY: handoff
handoff: $(HANDOFF)/MANIFEST

# layout as the flow wrote it
$(HANDOFF_VIEW).gds: $(HANDOFF_LAYOUT).gds
	@mkdir -p $(@D)
	cp $< $@

# Parasitics are extracted again in openroad from the routed DEF, because the layout tool's own extraction reads
# the worst setup path 0.12 ns more optimistic than sign-off's at slow. One extraction gives every corner.
$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(corner))) &: $(HANDOFF_LAYOUT).odb flow/handoff/parasitics.tcl \
    flow/handoff/kit_lefs.tcl flow/corner_spef.tcl flow/config.mk
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	FINAL_DEF=$(HANDOFF_LAYOUT).def CORNERS="$(HANDOFF_CORNERS)" SPEF_PREFIX=$(HANDOFF_VIEW) \
	  $(PINNED) openroad -no_init -no_splash -exit -threads 4 -log $(HANDOFF_WORK)/logs/parasitics.log flow/handoff/parasitics.tcl

# abstract
$(HANDOFF_WORK)/abstract.lef: $(HANDOFF_LAYOUT).odb flow/handoff/abstract.tcl
	@mkdir -p $(@D)/logs
	ABSTRACT_OUTPUT=$@ $(HANDOFF_SESSION) -log $(HANDOFF_WORK)/logs/abstract.log flow/handoff/abstract.tcl

$(HANDOFF_VIEW).lef: $(HANDOFF_WORK)/abstract.lef flow/handoff/obstruct.py flow/handoff/spacing.py
	@mkdir -p $(@D)
	python3 flow/handoff/obstruct.py --tech $(TECH_LEF) $< $@

# netlists, without filler cells
$(HANDOFF_VIEW).v $(HANDOFF_VIEW).pg.v &: $(HANDOFF_LAYOUT).odb flow/handoff/netlist.tcl flow/handoff/corner.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	CORNER=slow NETLIST_OUTPUT=$(HANDOFF_VIEW).v SUPPLY_NETLIST_OUTPUT=$(HANDOFF_VIEW).pg.v \
	  $(HANDOFF_SESSION) -log $(HANDOFF_WORK)/logs/netlist.log flow/handoff/netlist.tcl

# constraints and timing model of one mode at one corner, each in a session of its own
# $(1) mode, $(2) corner
define handoff_timing
$(HANDOFF_VIEW).$(1).$(2).sdc: $(HANDOFF_LAYOUT).odb $(call handoff_spef,$(2)) $(SETUP) \
    flow/handoff/constraints.tcl flow/handoff/figures.tcl flow/handoff/corner.tcl $(VIEW_HOOKS)
	@mkdir -p $$(@D) $(HANDOFF_WORK)/logs
	MODE=$(1) CORNER=$(2) MODE_SDC=constraints/$(1).sdc SPEF=$(call handoff_spef,$(2)) SDC_OUTPUT=$$@ \
	  FIGURES=$(HANDOFF_WORK)/flow.$(1).$(2).txt \
	  $(HANDOFF_SESSION) -log $(HANDOFF_WORK)/logs/sdc.$(1).$(2).log flow/handoff/constraints.tcl
	$(LOG_CHECK) $(HANDOFF_WORK)/logs/sdc.$(1).$(2).log

$(HANDOFF_WORK)/model.$(1).$(2).sdc: $(HANDOFF_VIEW).$(1).$(2).sdc flow/handoff/sdc_filter.py
	python3 flow/handoff/sdc_filter.py --drop set_driving_cell $$< $$@

$(HANDOFF_WORK)/model.$(1).$(2).lib: $(HANDOFF_WORK)/model.$(1).$(2).sdc $(HANDOFF_LAYOUT).odb $(call handoff_spef,$(2)) \
    flow/handoff/model.tcl flow/handoff/corner.tcl $(VIEW_HOOKS)
	MODE=$(1) CORNER=$(2) MODEL_SDC=$$< SPEF=$(call handoff_spef,$(2)) MODEL_OUTPUT=$$@ \
	  $(HANDOFF_SESSION) -log $(HANDOFF_WORK)/logs/model.$(1).$(2).log flow/handoff/model.tcl
	$(LOG_CHECK) $(HANDOFF_WORK)/logs/model.$(1).$(2).log

# The model writer leaves the clock-to-output arcs underated, so the timer times them again with the derates
# at every table point, and those times replace the tables.
$(HANDOFF_WORK)/grid.$(1).$(2).txt: $(HANDOFF_WORK)/model.$(1).$(2).lib flow/handoff/output_arcs.py flow/handoff/liberty.py
	python3 flow/handoff/output_arcs.py grid $$< $$@

$(HANDOFF_WORK)/timed.$(1).$(2).txt: $(HANDOFF_WORK)/grid.$(1).$(2).txt $(HANDOFF_WORK)/model.$(1).$(2).sdc $(HANDOFF_LAYOUT).odb \
    $(call handoff_spef,$(2)) flow/handoff/output_arcs.tcl flow/handoff/corner.tcl $(VIEW_HOOKS)
	MODE=$(1) CORNER=$(2) MODEL_SDC=$(HANDOFF_WORK)/model.$(1).$(2).sdc SPEF=$(call handoff_spef,$(2)) GRID=$$< TIMED_OUTPUT=$$@ \
	  $(HANDOFF_SESSION) -log $(HANDOFF_WORK)/logs/outputs.$(1).$(2).log flow/handoff/output_arcs.tcl
	$(LOG_CHECK) $(HANDOFF_WORK)/logs/outputs.$(1).$(2).log

$(HANDOFF_VIEW).$(1).$(2).lib: $(HANDOFF_WORK)/model.$(1).$(2).lib $(HANDOFF_WORK)/timed.$(1).$(2).txt \
    flow/handoff/output_arcs.py flow/handoff/liberty.py
	python3 flow/handoff/output_arcs.py patch $$< $(HANDOFF_WORK)/timed.$(1).$(2).txt $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_timing,$(mode),$(corner)))))

# each view read back by its consumer
$(HANDOFF_WORK)/readback.pass: $(HANDOFF_VIEWS) $(HANDOFF_LAYOUT).def $(wildcard flow/handoff/*.tcl flow/handoff/*.py flow/handoff/*.sh) $(LOG_CHECK) \
    $(VIEW_HOOKS)
	@rm -f $@
	HANDOFF=$(HANDOFF) WORK=$(HANDOFF_WORK) MODES="$(HANDOFF_MODES)" CORNERS="$(HANDOFF_CORNERS)" FINAL_DEF=$(HANDOFF_LAYOUT).def \
	  LAYER_MAP=$(dir $(KLAYOUT_TECH))sg13g2.map PNR="VIEW_HOOKS=$(VIEW_HOOKS) $(PINNED) $(PNR) $(PNR_FLAGS)" KLAYOUT="$(PINNED) klayout" LOG_CHECK=$(LOG_CHECK) \
	  flow/handoff/readback.sh
	touch $@

# the manifest names the commit, so it is written on every call
$(HANDOFF)/MANIFEST: $(HANDOFF_WORK)/readback.pass flow/handoff/manifest.py FORCE
	python3 flow/handoff/manifest.py $(HANDOFF) --design $(DESIGN_NAME) --output $@ \
	  --expect $(notdir $(HANDOFF_VIEWS)) READBACK

# every port arc of every view against standalone sta on the hand-off files alone
.PHONY: handoff-check
handoff-check: $(HANDOFF_VIEWS)
	$(PINNED) python3 flow/handoff/check_views.py $(HANDOFF) $(HANDOFF_WORK)/check --design $(DESIGN_NAME) \
	  --modes "$(HANDOFF_MODES)" --corners "$(HANDOFF_CORNERS)" --report $(HANDOFF_WORK)/check/views.txt
