MODEL_DIR := model
CASE_DIR := tests/cases
CASE_STAMP := build/model/cases.stamp
CASE_LANES := build/model/cases.lanes
CASE_NAMES := workload idle newfinger allfingers backpressure reconfig limits zeroweak reset_core reset_bus reset_both restart copies longrun framewrap drain
MODEL_SOURCES := $(wildcard $(MODEL_DIR)/*.py)

# LANES left unset gives the model's own default
LANES_OPTION := $(if $(LANES),--lanes $(LANES))

.PHONY: cases model-check seed-table FORCE

cases: $(CASE_STAMP)

# rewritten only when the lane count changes, so that a new count regenerates the cases
$(CASE_LANES): FORCE
	@mkdir -p $(dir $@)
	@echo "$(LANES_OPTION)" | cmp -s - $@ || echo "$(LANES_OPTION)" > $@

$(CASE_STAMP): $(MODEL_SOURCES) $(CASE_LANES)
	python3 $(MODEL_DIR)/cases.py --out $(CASE_DIR) $(LANES_OPTION) $(CASE_NAMES)
	touch $@

model-check:
	python3 $(MODEL_DIR)/rake.py check
	python3 $(MODEL_DIR)/rake.py replay $(LANES_OPTION) $(addprefix $(CASE_DIR)/,$(CASE_NAMES))

seed-table:
	python3 $(MODEL_DIR)/rake.py seeds
