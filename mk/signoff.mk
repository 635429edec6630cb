# the whole sign-off, the project's own figures and the deliverable reports, from a clean checkout to GDS
# The own checks run first and in full, and a miss there fails the target after the sign-off has run. The
# sign-off's line has no make call in it, so make -n signoff only prints it.
.PHONY: signoff
signoff: $(FINAL).gds signoff/power_sources.toml
	@mkdir -p $(CHECKS) && rm -f $(CHECKS)/own_checks.failed
	$(MAKE) -k backend-checks || touch $(CHECKS)/own_checks.failed
	$(MAKE) reports || touch $(CHECKS)/own_checks.failed
	signoff run $(SIGNOFF_CONFIG) && test ! -e $(CHECKS)/own_checks.failed
