MODEL_DIR := model
CASE_DIR := tests/cases
CASE_STAMP := build/model/cases.stamp
CASE_NAMES := workload idle newfinger allfingers backpressure reconfig limits zeroweak reset_core reset_bus reset_both
MODEL_SOURCES := $(wildcard $(MODEL_DIR)/*.py)

.PHONY: cases model-check seed-table

cases: $(CASE_STAMP)

$(CASE_STAMP): $(MODEL_SOURCES)
	python3 $(MODEL_DIR)/cases.py --out $(CASE_DIR) $(CASE_NAMES)
	mkdir -p $(dir $@)
	touch $@

model-check:
	python3 $(MODEL_DIR)/rake.py check
	python3 $(MODEL_DIR)/rake.py replay $(addprefix $(CASE_DIR)/,$(CASE_NAMES))

seed-table:
	python3 $(MODEL_DIR)/rake.py seeds
