# the whole sign-off, the project's own figures and the deliverable reports, from a clean checkout to GDS, of the
# base and of revision 1.3 on it
# The own checks run first and in full, and a miss there fails the target after both sign-offs have run. The
# sign-offs run one after the other, never side by side, since each needs most of the memory. The sign-off
# lines have no make call in them, so make -n signoff only prints them.
ECO_SIGNOFF_CONFIG = signoff/baobab_rake_frame_slip.toml
.PHONY: signoff
signoff: $(FINAL).gds signoff/power_sources.toml $(ECO_FINAL).gds $(ECO_NETLIST)
	@mkdir -p $(CHECKS) && rm -f $(CHECKS)/own_checks.failed
	$(MAKE) -k backend-checks || touch $(CHECKS)/own_checks.failed
	$(MAKE) reports || touch $(CHECKS)/own_checks.failed
	$(MAKE) -k base-check eco-checks || touch $(CHECKS)/own_checks.failed
	$(MAKE) eco-reports || touch $(CHECKS)/own_checks.failed
	status=0; signoff run $(SIGNOFF_CONFIG) || status=1; signoff run $(ECO_SIGNOFF_CONFIG) || status=1; \
	  test $$status = 0 && test ! -e $(CHECKS)/own_checks.failed
