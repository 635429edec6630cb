# The base of revision 1.3 is the rebuilt release 1.2 layout, held to the record taken from the release 1.2 build
# (specification, section Revision 1.3). The record was written once from the release 1.2 files, by the
# script's record mode.
BASE_RECORD = eco/base-1.2.record
BASE_PYTHON = $(or $(PYTHON_EXE),python3)
BASE_IDENTITY = $(PINNED) $(BASE_PYTHON) checks/base_identity.py --layer-properties $(dir $(KLAYOUT_TECH))sg13g2.lyp
BASE_PROBE = $(CHECKS)/probe
PROBE_INSTANCE ?=

.PHONY: base-check base-check-probe

base-check: $(FINAL).gds $(BASE_RECORD) checks/base_identity.py
	@mkdir -p $(CHECKS)
	$(BASE_IDENTITY) compare $(FINAL).def $(FINAL).gds $(BASE_RECORD) | tee $(CHECKS)/base_identity.log

# the same compare on a copy of the layout with one instance moved by one site: it must fail and name the
# instance's group, and the base layers of the GDS must differ too
base-check-probe: $(FINAL).gds $(BASE_RECORD) checks/base_identity.py
	@mkdir -p $(BASE_PROBE)
	$(BASE_IDENTITY) probe $(FINAL).def $(FINAL).gds $(BASE_RECORD) $(BASE_PROBE) $(PROBE_INSTANCE) \
	  | tee $(BASE_PROBE)/base_moved.log
	group=$$(sed -n 's/^probe: group //p' $(BASE_PROBE)/base_moved.log); \
	if $(BASE_IDENTITY) compare $(BASE_PROBE)/$(DESIGN_NAME).def $(BASE_PROBE)/$(DESIGN_NAME).gds $(BASE_RECORD) \
	    > $(BASE_PROBE)/base_identity.log 2>&1; then \
	  echo "base check passed a layout with one instance moved" >&2; exit 1; fi; \
	grep "^FAIL: " $(BASE_PROBE)/base_identity.log; \
	if ! grep -q "^FAIL: instances group $$group of " $(BASE_PROBE)/base_identity.log; then \
	  echo "base check did not name group $$group of the moved instance" >&2; exit 1; fi; \
	if ! grep -q "^FAIL: layer " $(BASE_PROBE)/base_identity.log; then \
	  echo "base check found no base layer of the moved instance changed" >&2; exit 1; fi
