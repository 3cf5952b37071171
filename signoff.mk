# SIGN-OFF
# Both levels from the RTL to GDS with their hand-off views, the sign-off
# command on each level in turn, and the project's own checks. Every part
# runs, and the target fails at the end if any part failed. SIGNOFF_ARGS
# passes options to both sign-off runs, such as --record.
SIGNOFF_ARGS ?=
SIGNOFF_PARTS := flat-timing flat-timing-case flat-clock-case xor-hold xor-hold-case layout-targets \
    layout-targets-case scan-shift gls-tap-bist xprop-check bump-sources bump-sources-case gds-case \
    handoff-check handoff-check-case

# The parts are made through a variable of their own: a recipe line that
# names the make variable itself runs even under make -n, which started both
# sign-off runs on a dry run.
PART_MAKE = $(MAKE) --no-print-directory

signoff: macro-views layout handoff
	@failed=""; \
	signoff run signoff/swq_slice.toml $(SIGNOFF_ARGS) || failed="$$failed swq_slice"; \
	signoff run signoff/swq_top.toml $(SIGNOFF_ARGS) || failed="$$failed swq_top"; \
	for part in $(SIGNOFF_PARTS); do \
	    $(PART_MAKE) $$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "SIGN-OFF PARTS FAILED:$$failed"; exit 1; fi; \
	echo "SIGN-OFF PARTS RAN: swq_slice swq_top $(SIGNOFF_PARTS); each sign-off verdict is its run's last line"
