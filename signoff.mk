# Full sign-off (make signoff): both levels from the sources to GDS, the sign-off
# command at each level, then the project's own scripts. Every step runs even
# when an earlier one fails, and the target fails if any did.

SIGNOFF_JOBS ?= 4
# SIGNOFF_RECORD=--record renews runs/signoff.csv, which is then committed
SIGNOFF_RECORD ?=
OWN_CHECKS := check-four-state check-sample-latency check-scan-shift check-clock \
	check-scan-paths check-utilisation check-channel-widths check-partition-placement \
	check-partition-boundary check-idle-power check-flat-timing trunk-report
OWN_CHECKS_BAD := $(addsuffix -bad,$(OWN_CHECKS))

.PHONY: signoff signoff-channel signoff-top own-checks

signoff-channel: channel-final channel-views
	signoff run signoff/corr_channel.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/corr_channel

signoff-top: top-final
	signoff run signoff/neman_corr.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/neman_corr

# Each own check, then its run on a bad input, which must fail
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS) $(OWN_CHECKS_BAD); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: all passed"

# The partition is routed first; its sign-off then runs beside the top's flow,
# which reads only its views. The partition's sign-off is called directly, so
# that only the top's make judges the partition's stages (two makes renewing the
# same stage hash at once broke a run). Each step is named when it fails.
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory channel-final channel-views || failed="$$failed channel-flow"; \
	mkdir -p build/signoff; \
	signoff run signoff/corr_channel.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/corr_channel \
		> build/signoff/corr_channel.log 2>&1 & channel=$$!; \
	$(MAKE) --no-print-directory signoff-top || failed="$$failed signoff-top"; \
	wait $$channel || failed="$$failed signoff-channel"; \
	cat build/signoff/corr_channel.log; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every level and own check passed"
